#!/usr/bin/env python3
"""Gate-level checks of mcr netlists: scan shift through every chain, and the reset from an unknown state."""

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import break_netlist
import cell_models
import scan_chains
from netlist import Netlist

TESTS = os.path.dirname(os.path.abspath(__file__))
SIMULATION_TIMEOUT_S = 300


class Run:
    """A copy of one netlist in a folder of its own, with the cell models that it needs."""

    def __init__(self, arguments, folder, netlist):
        self.arguments = arguments
        self.folder = os.path.abspath(folder)
        self.source = netlist
        if os.path.isdir(self.folder):
            shutil.rmtree(self.folder)
        os.makedirs(self.folder)
        self.netlist = os.path.join(self.folder, 'mcr.v')
        if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
            raise SystemExit('no netlist %s' % netlist)
        shutil.copyfile(netlist, self.netlist)
        self.cells = os.path.join(self.folder, 'cells.json')
        self.models = os.path.join(self.folder, 'cells.v')

    def digest(self):
        return hashlib.sha256(open(self.netlist, 'rb').read()).hexdigest()[:12]

    def make_models(self):
        generated, own = cell_models.generate(self.arguments.liberty, [self.netlist], self.arguments.models,
                                              self.models, self.cells)
        return '%d generated cell models and %d own' % (generated, own)

    def simulate(self, name, bench, plusargs=()):
        files = [self.models] + [os.path.abspath(path) for path in self.arguments.models]
        command = shlex.split(self.arguments.simulate) + files + [self.netlist, os.path.join(TESTS, bench)]
        command += list(plusargs)
        log = os.path.join(self.folder, name + '.log')
        start = time.time()
        try:
            with open(log, 'w') as out:
                status = subprocess.run(command, cwd=self.folder, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=SIMULATION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = 'timeout'
        return status, open(log).read(), time.time() - start, log


def commit():
    try:
        return subprocess.run(['git', 'log', '-1', '--format=%h'], capture_output=True, text=True).stdout.strip()
    except OSError:
        return 'unknown'


def chain_map(run, netlist_path=None):
    return scan_chains.trace_chains(Netlist(netlist_path or run.netlist, run.cells), run.arguments.chains)


def write_chain_map(run, result):
    scan_chains.write_map(result, run.source, os.path.join(run.folder, 'chains.json'),
                          os.path.join(run.folder, 'chains.svh'))
    with open(os.path.join(run.folder, 'chains.txt'), 'w') as out:
        out.write('\n'.join(scan_chains.report(result)) + '\n')


def chain_verdicts(log):
    return {int(index): verdict for index, verdict in re.findall(r'CHAIN (\d+) .* (PASS|FAIL)\s*$', log, re.M)}


def describe_chains(result):
    by_clock = {}
    for chain in result['chains']:
        by_clock.setdefault(chain['clock'], []).append(chain['length'])
    parts = []
    for clock, lengths in sorted(by_clock.items(), key=lambda item: -len(item[1])):
        span = '%d' % lengths[0] if min(lengths) == max(lengths) else '%d to %d' % (min(lengths), max(lengths))
        parts.append('%d on %s of %s' % (len(lengths), clock, span))
    inverting = sum(chain['inverts'] for chain in result['chains'])
    return '%s, %d of them inverting' % (', '.join(parts), inverting)


def scan_shift(arguments):
    run = Run(arguments, arguments.folder, arguments.netlist)
    models = run.make_models()
    result = chain_map(run)
    write_chain_map(run, result)
    print('\n'.join(line for line in scan_chains.report(result) if not line.startswith('chain')))
    status, log, seconds, log_path = run.simulate('shift', 'scan_shift_tb.sv')
    verdicts = chain_verdicts(log)
    for line in log.splitlines():
        if line.startswith('CHAIN') or 'FAIL' in line:
            print(line)
    failed = sorted(index for index, verdict in verdicts.items() if verdict != 'PASS')
    missing = sorted(set(range(arguments.chains)) - set(verdicts))
    good = (status == 0 and not result['faults'] and not failed and not missing
            and 'SCAN SHIFT PASS' in log)
    reasons = result['faults'][:3]
    if failed:
        reasons.append('chains %s failed' % failed)
    if missing:
        reasons.append('no verdict for chains %s' % missing)
    if status != 0:
        reasons.append('simulator exited %s' % status)
    print('scan-shift %s: %s (%s, commit %s), %d chains, %d scan flops (%s), %s, simulation %.0f s%s' %
          ('PASS' if good else 'FAIL', run.source, run.digest(), commit(), len(result['chains']),
           result['scan_flops'], describe_chains(result), models, seconds,
           '' if good else '; ' + '; '.join(reasons) + '; see ' + log_path))
    return 0 if good else 1


def scan_shift_fails(arguments):
    run = Run(arguments, arguments.folder, arguments.netlist)
    run.make_models()
    intact = chain_map(run)
    if intact['faults']:
        print('scan-shift-fails FAIL: the intact netlist already has faults: ' + '; '.join(intact['faults'][:3]))
        return 1
    chain = intact['chains'][arguments.chain]
    position = chain['length'] // 2
    flop = chain['flops'][position]
    text = break_netlist.rewire(open(run.netlist).read(), flop, 'SI', "1'b0")
    broken = os.path.join(run.folder, 'broken.v')
    open(broken, 'w').write(text)
    print('damage: chain %d, scan input of flop %d of %d (%s) tied low' %
          (arguments.chain, position + 1, chain['length'], flop))

    # The bench is held to the chain map of the intact netlist, which the damaged copy no longer meets
    write_chain_map(run, intact)
    traced = chain_map(run, broken)
    tracer = [fault for fault in traced['faults'] if fault.startswith('chain %d:' % arguments.chain)]
    print('tracer on the damaged copy: ' + ('; '.join(traced['faults']) or 'no fault'))
    run.netlist = broken
    status, log, seconds, log_path = run.simulate('shift_broken', 'scan_shift_tb.sv')
    verdicts = chain_verdicts(log)
    for line in log.splitlines():
        if 'FAIL' in line:
            print(line)
    failed = sorted(index for index, verdict in verdicts.items() if verdict != 'PASS')
    passed = sorted(index for index, verdict in verdicts.items() if verdict == 'PASS')
    good = (status not in (0, 'timeout') and failed == [arguments.chain] and len(passed) == arguments.chains - 1
            and 'SCAN SHIFT FAIL' in log and tracer)
    print('scan-shift-fails %s: chain %d tied low at flop %d of %d; simulation exited %s with chains %s failing '
          'and %d passing, %.0f s; tracer %s' %
          ('PASS' if good else 'FAIL', arguments.chain, position + 1, chain['length'], status, failed or 'none',
           len(passed), seconds, 'found it' if tracer else 'missed it'))
    return 0 if good else 1


def first_errors(log, count=3):
    return '\n'.join([line for line in log.splitlines() if line.startswith('ERROR')][:count])


def reset_figures(log):
    return ', '.join('%s %s' % (name, value) for name, value in re.findall(r'^FIGURE (\S+) (.*)$', log, re.M))


def reset_x(arguments):
    good = True
    for netlist in arguments.netlist:
        stem = os.path.splitext(os.path.basename(netlist))[0]
        run = Run(arguments, os.path.join(arguments.folder, stem), netlist)
        models = run.make_models()
        status, log, seconds, log_path = run.simulate('reset', 'reset_x_tb.sv')
        for line in log.splitlines():
            if line.startswith(('ERROR', 'FIGURE')):
                print(line)
        passed = status == 0 and 'RESET X PASS' in log
        good &= passed
        print('reset-x %s: %s (%s, commit %s), %s, simulation %.0f s; %s%s' %
              ('PASS' if passed else 'FAIL', netlist, run.digest(), commit(), models, seconds, reset_figures(log),
               '' if passed else '; simulator exited %s, see %s' % (status, log_path)))
    return 0 if good else 1


def reset_x_fails(arguments):
    run = Run(arguments, arguments.folder, arguments.netlist)
    run.make_models()
    outcomes = []

    status, log, seconds, _ = run.simulate('reset_intact', 'reset_x_tb.sv')
    intact = status == 0 and 'RESET X PASS' in log
    print('intact netlist: %s, %.0f s' % ('passes' if intact else 'fails', seconds))

    netlist = Netlist(run.netlist, run.cells)
    flop, pin = break_netlist.register_behind(netlist, arguments.port)
    own_output = netlist.instances[flop][1][pin]
    broken = os.path.join(run.folder, 'broken.v')
    open(broken, 'w').write(break_netlist.rewire(open(run.netlist).read(), flop, 'D', own_output))
    print('damage: %s comes from %s, whose D now takes its own %s' % (arguments.port, flop, pin))
    original, run.netlist = run.netlist, broken
    status, log, seconds, _ = run.simulate('reset_broken', 'reset_x_tb.sv')
    caught = status not in (0, 'timeout') and 'RESET X FAIL' in log
    outcomes.append('register without reset %s (exit %s, %.0f s)' % ('failed' if caught else 'passed', status, seconds))
    print(first_errors(log))

    run.netlist = original
    status, log, seconds, _ = run.simulate('reset_x_input', 'reset_x_tb.sv', ['+x_in_valid'])
    caught_input = status not in (0, 'timeout') and 'RESET X FAIL' in log
    outcomes.append('in_valid left X %s (exit %s, %.0f s)' % ('failed' if caught_input else 'passed', status, seconds))
    print(first_errors(log))

    good = intact and caught and caught_input
    print('reset-x-fails %s: %s; intact netlist %s; %s' %
          ('PASS' if good else 'FAIL', run.source, 'passed' if intact else 'failed', '; '.join(outcomes)))
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('check', choices=('scan-shift', 'scan-shift-fails', 'reset-x', 'reset-x-fails'))
    parser.add_argument('netlist', nargs='+')
    parser.add_argument('--folder', required=True)
    parser.add_argument('--simulate', required=True, help='simulator command, to which files and plusargs are added')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--models', nargs='*', default=[], help='own models of macros and cells')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--chain', type=int, default=5, help='chain that scan-shift-fails breaks')
    parser.add_argument('--port', default='eg3_valid', help='output whose register reset-x-fails frees')
    arguments = parser.parse_args()
    if arguments.check != 'reset-x':
        arguments.netlist = arguments.netlist[0]

    check = {'scan-shift': scan_shift, 'scan-shift-fails': scan_shift_fails,
             'reset-x': reset_x, 'reset-x-fails': reset_x_fails}[arguments.check]
    try:
        return check(arguments)
    except SystemExit as error:
        if isinstance(error.code, str):
            print('%s FAIL: %s' % (arguments.check, error.code))
            return 1
        raise
    except Exception as error:
        print('%s FAIL: %s: %s' % (arguments.check, type(error).__name__, error))
        return 1


if __name__ == '__main__':
    sys.exit(main())
