"""What the ECO changed in the released layout, held to the ECO's own targets.

Compares the released routed DEF with the ECO's final DEF, component by component and net by net:
- no released cell moved;
- every released cell that was removed or resized lies in the released fan-in cone of an endpoint that the RTL
  change names (eco/scope.txt), so the patch touched only that logic;
- every net whose wiring changed is a net of the patch (it reaches a cell that was added, removed or resized, or
  an endpoint of the change) or a neighbour, whose new wiring lies within --reach um of a cell of the patch.
Fill, tap and decap cells are left out, since fill is placed again after every change. Prints one PASS or FAIL
line per target and the counts that the run record quotes.
"""

import argparse
import re
import sys

from eco_patch import Netlist, OUTPUT_PINS, is_flop, MACROS

FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)')


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    """Components with master and place, and nets with their pins and a signature and box of their wiring."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        components[unescape(name)] = (master, place.groups()[1:] if place else None)
    nets = {}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for entry in section.split(';\n'):
        match = re.search(r'-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head, _, wiring = rest.partition('+ ROUTED')
        pins = frozenset((unescape(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                         if inst != 'PIN')
        wiring = ' '.join(wiring.split())
        xs = []
        ys = []
        last = (0, 0)
        for x, y in POINT.findall(wiring):
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            xs.append(point[0])
            ys.append(point[1])
            last = point
        box = (min(xs), min(ys), max(xs), max(ys)) if xs else None
        nets[unescape(name)] = (pins, hash(wiring), box)
    return units, components, nets


def alter_move(source, target):
    """A copy of a DEF in which the first placed cell that is not fill stands one site further east."""
    text = open(source).read()
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text, re.M):
        if not FILL.match(match.group(2)) and not match.group(1).startswith('eco_'):
            moved = match.group(0).replace('( %s %s )' % (match.group(3), match.group(4)),
                                           '( %d %s )' % (int(match.group(3)) + 54, match.group(4)))
            open(target, 'w').write(text[:match.start()] + moved + text[match.end():])
            print('altered: %s moved one site east' % match.group(1))
            return 0
    sys.exit('eco_check: no placed cell to move in %s' % source)


def patch_places(start, final):
    """Places of the cells that the ECO added, resized or removed, with the three sets."""
    kept = {name for name, (master, _) in start.items() if not FILL.match(master)}
    added = {name for name, (master, _) in final.items() if name not in start and not FILL.match(master)}
    removed = {name for name in kept if name not in final}
    resized = {name for name in kept if name in final and final[name][0] != start[name][0]}
    places = [tuple(int(value) for value in final[name][1][:2]) for name in added | resized if final[name][1]]
    places += [tuple(int(value) for value in start[name][1][:2]) for name in removed if start[name][1]]
    return places, kept, added, removed, resized


def alter_reroute(start_path, source, target):
    """A copy of the ECO's DEF in which one wire moves of a released net that lies over 20 um from the patch."""
    units, start, start_nets = read_def(start_path)
    text = open(source).read()
    _, final, final_nets = read_def(source)
    places, _, _, _, _ = patch_places(start, final)
    far = 20 * units
    for name, (pins, wiring, box) in final_nets.items():
        before = start_nets.get(name)
        if box is None or before is None or before[1] != wiring or name.startswith('eco_'):
            continue
        x0, y0, x1, y1 = box
        if any(x0 - far <= x <= x1 + far and y0 - far <= y <= y1 + far for x, y in places):
            continue
        if not re.match(r'^_\d+_$', name):
            continue
        match = re.search(r'^\s*-\s+%s\s[^;]*?\+ ROUTED \w+ \(\s*(-?\d+)\s+(-?\d+)' % name, text, re.M)
        if not match:
            continue
        altered = text[:match.start(1)] + str(int(match.group(1)) + 54) + text[match.end(1):]
        open(target, 'w').write(altered)
        print('altered: the first wire of %s moved one site east' % name)
        return 0
    sys.exit('eco_check: no released net far from the patch in %s' % source)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == '--alter-move':
        return alter_move(sys.argv[2], sys.argv[3])
    if len(sys.argv) == 5 and sys.argv[1] == '--alter-reroute':
        return alter_reroute(sys.argv[2], sys.argv[3], sys.argv[4])
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True, help='released routed DEF')
    parser.add_argument('--final', required=True, help="the ECO's final DEF")
    parser.add_argument('--netlist', required=True, help='netlist of the released routed database')
    parser.add_argument('--scope', required=True, help='eco/scope.txt')
    parser.add_argument('--reach', type=float, default=10.0, help='um from a patch cell for a rerouted neighbour')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    units, start, start_nets = read_def(arguments.start)
    _, final, final_nets = read_def(arguments.final)
    lines = [line.strip() for line in open(arguments.scope) if line.strip() and not line.startswith('#')]
    scope = re.compile(lines[0])

    # Released fan-in cones of the scope's endpoints, through every cell that is not a register or a macro
    released = Netlist(arguments.netlist)
    cone = set()
    for name, (cell, pins) in released.instances.items():
        owner = name.split('$')[0] if is_flop(cell) else name
        for pin, net in pins.items():
            if pin.split('[')[0] in OUTPUT_PINS or not scope.search('%s %s' % (unescape(owner), pin)):
                continue
            stack = [net]
            while stack:
                current = stack.pop()
                if current not in released.driver:
                    continue
                driver = released.driver[current][0]
                if driver in cone or driver not in released.instances:
                    continue
                driver_cell = released.instances[driver][0]
                if is_flop(driver_cell) or driver_cell in MACROS:
                    continue
                cone.add(driver)
                for driver_pin, driver_net in released.instances[driver][1].items():
                    if driver_pin.split('[')[0] not in OUTPUT_PINS:
                        stack.append(driver_net)
    cone = {unescape(name) for name in cone}

    places, kept, added, removed, resized = patch_places(start, final)
    moved = {name for name in kept if name in final and final[name][1] != start[name][1]}

    faults = []
    outside = sorted((removed | resized) - cone)
    if moved:
        faults.append('FAIL moved: %d released cells moved, first %s' % (len(moved), sorted(moved)[:3]))
    else:
        print('PASS moved: no released cell moved')
    if outside:
        faults.append('FAIL scope: %d removed or resized cells lie outside the cones of the change, first %s'
                      % (len(outside), outside[:3]))
    else:
        print('PASS scope: all %d removed and %d resized cells lie in the released cones of the change'
              % (len(removed), len(resized)))

    # Rerouted nets: a changed pin list or changed wiring
    patch_cells = added | removed | resized
    reach = arguments.reach * units
    grid = {}
    cell = max(1, int(reach))
    for x, y in places:
        grid.setdefault((x // cell, y // cell), []).append((x, y))

    def near_patch(box):
        x0, y0, x1, y1 = box
        for gx in range((x0 - cell) // cell, (x1 + cell) // cell + 1):
            for gy in range((y0 - cell) // cell, (y1 + cell) // cell + 1):
                for x, y in grid.get((gx, gy), []):
                    if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach:
                        return True
        return False

    patch_nets = 0
    neighbours = 0
    far = []
    rerouted = 0
    for name, (pins, wiring, box) in final_nets.items():
        before = start_nets.get(name)
        if before is not None and before[0] == pins and before[1] == wiring:
            continue
        if before is None and not pins:
            continue
        rerouted += 1
        cells = {inst for inst, _ in pins} | ({inst for inst, _ in before[0]} if before else set())
        if cells & patch_cells or before is None or before[0] != pins \
                or any(scope.search('%s %s' % (inst.split('$')[0], pin)) for inst, pin in pins):
            patch_nets += 1
        elif box is not None and near_patch(box):
            neighbours += 1
        else:
            far.append(name)
    gone_nets = [name for name in start_nets if name not in final_nets]
    if far:
        faults.append('FAIL rerouted: %d rerouted nets are neither patch nets nor within %.0f um of a patch cell, '
                      'first %s' % (len(far), arguments.reach, far[:3]))
    else:
        print('PASS rerouted: %d rerouted nets, %d of the patch and %d neighbours within %.0f um of a patch cell'
              % (rerouted, patch_nets, neighbours, arguments.reach))

    with open(arguments.report, 'w') as report:
        report.write('cells_added %d\ncells_removed %d\ncells_resized %d\ncells_moved %d\n'
                     % (len(added), len(removed), len(resized), len(moved)))
        report.write('nets_rerouted %d\nnets_of_patch %d\nnets_neighbours %d\nnets_far %d\nnets_removed %d\n'
                     % (rerouted, patch_nets, neighbours, len(far), len(gone_nets)))
        report.write('released_cone_cells %d\n' % len(cone))
        for name in sorted(removed):
            report.write('removed %s\n' % name)
        for name in sorted(resized):
            report.write('resized %s\n' % name)
        for name in sorted(moved):
            report.write('moved %s\n' % name)
        for name in far:
            report.write('far %s\n' % name)
    print('eco check: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted (%d of the patch, '
          '%d neighbours, %d farther), %d nets gone' % (len(added), len(removed), len(resized), len(moved),
                                                        rerouted, patch_nets, neighbours, len(far), len(gone_nets)))
    for fault in faults:
        print(fault)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
