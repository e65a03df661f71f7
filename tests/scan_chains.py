#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_out back to scan_in and writes the chain map for the shift bench."""

import argparse
import json
import re
import sys

from netlist import Netlist

SHIFT = {'SE': 1, 'SI': None}


def clock_root(netlist, net, memo):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    start, seen = net, []
    while net not in memo:
        seen.append(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance == 'port':
            memo[net] = net
            break
        if instance is None:
            memo[net] = 'undriven ' + net
            break
        if instance == 'assign':
            net = pin
            continue
        entry = netlist.cell_of(instance)
        if entry and 'clock_gate' in entry:
            net = netlist.instances[instance][1][entry['clock_gate']['clock_gate_clock_pin']]
            continue
        single = netlist.through(instance, pin)
        if single is None:
            memo[net] = 'logic at ' + instance
            break
        net = single[0]
    for name in seen:
        memo[name] = memo[net]
    return memo[start]


def trace(netlist, index, clock_memo):
    """Flops from scan_in to scan_out, the inverting cells between, and the first fault found."""
    net = 'scan_out[%d]' % index
    flops, inversions, buffers, visited = [], 0, 0, set()
    while True:
        if net == 'scan_in[%d]' % index:
            break
        if net in visited:
            return flops[::-1], inversions, buffers, 'loop at net %s' % net
        visited.add(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            kind = 'is tied to' if re.match(r"^\d*'[bh][0-9a-fA-F]+$", net) else 'has no driver'
            return flops[::-1], inversions, buffers, 'the scan input of %s %s %s' % (
                flops[-1]['name'] if flops else 'scan_out[%d]' % index, kind, net)
        if instance == 'port':
            return flops[::-1], inversions, buffers, 'reaches port %s' % net
        if instance == 'assign':
            net = pin
            continue
        if netlist.is_scan_flop(instance):
            pins = netlist.instances[instance][1]
            inverts = netlist.flop_polarity(instance, pin, SHIFT)
            flops.append({'name': instance, 'inverts': inverts,
                          'clock': clock_root(netlist, pins.get('CLK', ''), clock_memo)})
            inversions += inverts
            net = pins.get('SI', '')
            continue
        single = netlist.through(instance, pin)
        if single is None:
            return flops[::-1], inversions, buffers, 'passes %s (%s)' % (instance, netlist.instances[instance][0])
        net, inverts = single
        inversions += inverts
        buffers += 1
    return flops[::-1], inversions, buffers, None


def enable_root(netlist, net, memo):
    """The port behind a scan enable net, and whether the buffers between invert it."""
    start, path = net, []
    while net not in memo:
        instance, pin = netlist.driver.get(net, (None, None))
        if instance == 'port':
            memo[net] = (net, False)
            break
        single = netlist.through(instance, pin) if instance not in (None, 'assign') else None
        if single is None:
            memo[net] = ('logic at %s' % instance, False)
            break
        path.append((net, single[1]))
        net = single[0]
    root, inverted = memo[net]
    for name, step in reversed(path):
        inverted ^= step
        memo[name] = (root, inverted)
    return memo[start]


def trace_chains(netlist, count):
    """Every chain's flops, length and parity, and the faults found on the way."""
    faults, chains, clock_memo, enable_memo = [], [], {}, {}
    for index in range(count):
        flops, inversions, buffers, fault = trace(netlist, index, clock_memo)
        clocks = sorted({flop['clock'] for flop in flops})
        if fault:
            faults.append('chain %d: %s' % (index, fault))
        if len(clocks) > 1:
            faults.append('chain %d mixes clocks %s' % (index, ', '.join(clocks)))
        chains.append({'index': index, 'length': len(flops), 'inverts': inversions % 2, 'inversions': inversions,
                       'buffers': buffers, 'clock': clocks[0] if clocks else 'none', 'traced': fault is None,
                       'flops': [flop['name'] for flop in flops]})

    on_chain = {name for chain in chains for name in chain['flops']}
    scan_flops = {name for name in netlist.instances if netlist.is_scan_flop(name)}
    other_flops = sorted(name for name in netlist.instances if netlist.is_flop(name) and name not in scan_flops)
    off_chain = sorted(scan_flops - on_chain)
    if off_chain:
        faults.append('%d scan flops on no chain, the first %s' % (len(off_chain), off_chain[0]))
    repeated = sum(len(chain['flops']) for chain in chains) - len(on_chain)
    if repeated:
        faults.append('%d flops on more than one chain' % repeated)

    enables = {}
    for name in sorted(scan_flops):
        root = enable_root(netlist, netlist.instances[name][1].get('SE', ''), enable_memo)
        enables.setdefault('%s%s' % ('inverted ' if root[1] else '', root[0]), []).append(name)
    for root, names in enables.items():
        if root != 'scan_en':
            faults.append('%d scan enables come from %s, the first at %s' % (len(names), root, names[0]))
    return {'chains': chains, 'scan_flops': len(scan_flops), 'other_flops': other_flops, 'faults': faults}


def report(result):
    lines = ['chain %2d  %-5s  %4d flops  %3d inverting cells  %3d buffers and inverters  %s' %
             (chain['index'], chain['clock'], chain['length'], chain['inversions'], chain['buffers'],
              'inverts' if chain['inverts'] else 'true') for chain in result['chains']]
    lines.append('scan flops %d, on chains %d, other flops %d (%s)' %
                 (result['scan_flops'], sum(chain['length'] for chain in result['chains']),
                  len(result['other_flops']), ', '.join(result['other_flops']) or 'none'))
    return lines + ['fault: ' + fault for fault in result['faults']]


def write_map(result, source, json_path, include_path):
    json.dump(dict(result, netlist=source), open(json_path, 'w'), indent=1)
    chains = result['chains']
    with open(include_path, 'w') as out:
        out.write('// Chain map of %s, written by tests/scan_chains.py\n' % source)
        out.write('localparam int CHAINS = %d;\n' % len(chains))
        for key in ('length', 'inverts'):
            values = ', '.join(str(int(chain[key])) for chain in chains)
            out.write("localparam int CHAIN_%s [CHAINS] = '{%s};\n" % (key.upper(), values))
        out.write("localparam string CHAIN_CLOCK [CHAINS] = '{%s};\n" %
                  ', '.join('"%s"' % chain['clock'] for chain in chains))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--cells', required=True)
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--json', required=True)
    parser.add_argument('--include', required=True, help='SystemVerilog include with the chain map')
    arguments = parser.parse_args()

    result = trace_chains(Netlist(arguments.netlist, arguments.cells), arguments.chains)
    print('\n'.join(report(result)))
    write_map(result, arguments.netlist, arguments.json, arguments.include)
    return 1 if result['faults'] else 0


if __name__ == '__main__':
    sys.exit(main())
