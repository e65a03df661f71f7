"""The cells that the release 1.1 ECO added, by threshold voltage, and the logic that its SLVT cells sit in.

Compares release 1.0's and release 1.1's routed DEF for the added cells and reads release 1.1's netlist for where
they lead: each added SLVT cell is followed forward through combinational cells to the registers, macros and ports
that it reaches, and counted under the block instances that hold those, with the slice index dropped
(bank_slice[*].u_arbiter, for example). A cell that reaches more than three top-level instances is counted as
block-wide fan-out. The SLVT share is by cell count, as the hand-off figure is.
"""

import argparse
import collections
import re
import sys

from cell_share import read_sizes, read_components, logic_cells, slvt_share, NOT_LOGIC
from eco_patch import Netlist, OUTPUT_PINS, is_flop, MACROS


def vt(master):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', master)
    return {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[match.group(1)] if match else 'other'


def owner(name):
    name = name.split('$')[0]
    parts = re.split(r'\.(?![^\[]*\])', name)
    return '.'.join(parts[:-1]) if len(parts) > 1 else '(top)'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True, help="release 1.0's routed DEF")
    parser.add_argument('--final', required=True, help="release 1.1's routed DEF")
    parser.add_argument('--netlist', required=True, help="release 1.1's routed netlist")
    parser.add_argument('--lef-dir', required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_dir)
    start = dict(read_components(arguments.start))
    final = dict(read_components(arguments.final))
    logic = {name.replace('\\', ''): master for name, master in final.items()
             if not NOT_LOGIC.match(master) and not master.startswith('fake')}
    kept = {name.replace('\\', '') for name, master in start.items() if not NOT_LOGIC.match(master)}
    added = {name: master for name, master in logic.items() if name not in kept}
    if not added:
        sys.exit('eco_added_cells: no added cells between the two DEFs')

    by_vt = collections.Counter(vt(master) for master in added.values())
    print('added cells: %d, %s' % (len(added), ', '.join('%s %d' % item for item in sorted(by_vt.items()))))
    for label, components in (('release 1.0', start), ('release 1.1', final)):
        share, detail = slvt_share(logic_cells(list(components.items()), sizes), sizes)
        print('SLVT share, %s: %.2f%%, %s' % (label, share, detail))

    netlist = Netlist(arguments.netlist)
    missing = [name for name in added if name not in netlist.instances]
    if missing:
        sys.exit('eco_added_cells: %d added cells are not in the netlist, first %s' % (len(missing), missing[:3]))
    places = collections.Counter()
    kinds = collections.Counter()
    for name, master in added.items():
        if vt(master) != 'SLVT':
            continue
        kinds[re.sub(r'_ASAP7.*', '', master)] += 1
        reached = set()
        stack = [net for pin, net in netlist.instances[name][1].items() if pin.split('[')[0] in OUTPUT_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.ports:
                reached.add('(ports)')
            for load, _ in netlist.loads.get(net, []):
                cell = netlist.instances[load][0]
                if is_flop(cell) or cell in MACROS:
                    reached.add(owner(load))
                else:
                    stack.extend(net for pin, net in netlist.instances[load][1].items()
                                 if pin.split('[')[0] in OUTPUT_PINS)
        tops = {place.split('.')[0] for place in reached}
        if len(tops) > 3:
            places['block-wide fan-out (%d top-level instances or more)' % 4] += 1
        else:
            places[' + '.join(sorted({re.sub(r'\[\d+\]', '[*]', place) for place in reached})) or '(nothing)'] += 1
    print('added SLVT cells by kind: %s' % ', '.join('%s %d' % item for item in kinds.most_common()))
    print('added SLVT cells by the block instances whose registers, macros or ports they reach:')
    for place, count in places.most_common():
        print('  %5d  %s' % (count, place))
    return 0


if __name__ == '__main__':
    sys.exit(main())
