"""Signal pins of two routed DEFs side by side, edge by edge, as reStructuredText tables.

Exits 1 when the two layouts do not have the same signal pins.

usage: pin_table.py BEFORE.def AFTER.def [--names "Release 1.2" "Derivative"]
"""

import argparse
import hashlib
import re
import sys

# Groups in the order the tables give them; a pin takes the first group whose pattern matches its whole name
GROUPS = [
    ('in_*', r'in_.*'),
    ('ahb_*', r'ahb_.*'),
    ('hclk', r'hclk'),
    ('hresetn', r'hresetn'),
    ('rst_n', r'rst_n'),
    ('clk', r'clk'),
] + [('eg%d_*' % branch, r'eg%d_.*' % branch) for branch in range(8)] + [
    ('scan_in, scan_out', r'scan_(in|out)\[\d+\]'),
    ('scan_mode', r'scan_mode'),
    ('scan_en', r'scan_en'),
]
EDGES = ('west', 'north', 'south', 'east')


def read_def(path):
    """(die width, die height, {pin: (edge, layer, position along the edge)}, sha256) of a DEF, in um."""
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
    if not (units and die and section):
        sys.exit('pin_table: %s has no UNITS, DIEAREA or PINS section' % path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        sys.exit('pin_table: the die of %s does not start at 0 0' % path)
    pins = {}
    for entry in re.split(r'\n\s*- ', '\n' + section.group(1))[1:]:
        name = entry.split()[0]
        if re.search(r'\+ USE (POWER|GROUND)', entry):
            continue
        layer = re.search(r'\+ LAYER (\S+)', entry)
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        if not (layer and placed):
            sys.exit('pin_table: pin %s of %s has no layer or placed point' % (name, path))
        x, y = int(placed.group(1)), int(placed.group(2))
        # The placed point lies inside the die, within a pin's half length of its edge
        near = {'west': x - x0, 'east': x1 - x, 'south': y - y0, 'north': y1 - y}
        edge = min(near, key=near.get)
        if near[edge] > 1000:
            sys.exit('pin_table: pin %s of %s lies %.3f um inside the die' % (name, path, near[edge] / scale))
        along = y if edge in ('west', 'east') else x
        pins[name] = (edge, layer.group(1), along / scale)
    if not pins:
        sys.exit('pin_table: %s has no signal pins' % path)
    return x1 / scale, y1 / scale, pins, digest.hexdigest()


def group_of(name):
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return label
    return 'other'


def span(positions):
    low, high = min(positions), max(positions)
    return '%.1f' % low if len(positions) == 1 else '%.1f to %.1f' % (low, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--names', nargs=2, default=['Release 1.2', 'Derivative'])
    options = parser.parse_args()
    layouts = [read_def(options.before), read_def(options.after)]
    for (width, height, pins, digest), path, name in zip(layouts, (options.before, options.after), options.names):
        print('%s: %s (sha256 %s...), die %.3f x %.3f um, %d signal pins'
              % (name, path, digest[:16], width, height, len(pins)))
    names = [set(layout[2]) for layout in layouts]
    if names[0] != names[1]:
        print('pins in one layout only: %s' % sorted(names[0] ^ names[1]))
    status = 0 if names[0] == names[1] else 1
    for edge in EDGES:
        sides = [{pin: place for pin, place in layout[2].items() if place[0] == edge} for layout in layouts]
        if not sides[0] and not sides[1]:
            print('\n%s edge: no signal pins in either layout' % edge.capitalize())
            continue
        coordinate = 'y' if edge in ('west', 'east') else 'x'
        print('\n%s edge (%s in um from the die\'s lower-left corner)\n' % (edge.capitalize(), coordinate))
        print('.. list-table::\n   :header-rows: 1\n')
        print('   * - Pins\n     - Count\n     - Layer\n     - %s\n     - %s\n     - Change of first / last\n'
              '     - Order within the group' % tuple(options.names))
        labels = [label for label, _ in GROUPS] + ['other']
        for label in labels:
            members = [[pin for pin in side if group_of(pin) == label] for side in sides]
            if not members[0] and not members[1]:
                continue
            layers = sorted({side[pin][1] for side, group in zip(sides, members) for pin in group})
            spans = [span([side[pin][2] for pin in group]) if group else 'not on this edge'
                     for side, group in zip(sides, members)]
            if members[0] and members[1]:
                first = [min(side[pin][2] for pin in group) for side, group in zip(sides, members)]
                last = [max(side[pin][2] for pin in group) for side, group in zip(sides, members)]
                change = '%+.1f' % (first[1] - first[0]) if len(members[1]) == 1 and len(members[0]) == 1 \
                    else '%+.1f / %+.1f' % (first[1] - first[0], last[1] - last[0])
            else:
                change = '-'
            count = str(len(members[0])) if len(members[0]) == len(members[1]) \
                else '%d / %d' % (len(members[0]), len(members[1]))
            # Pins of a group in order along the edge; ties, which pins on two layers may have, by name
            orders = [[pin for pin in sorted(group, key=lambda pin: (side[pin][2], pin))]
                      for side, group in zip(sides, members)]
            if len(members[0]) == 1 and len(members[1]) == 1:
                order = '-'
            elif orders[0] == orders[1]:
                order = 'same'
            elif set(orders[0]) == set(orders[1]):
                order = 'differs at %d of %d places' % (sum(1 for pair in zip(*orders) if pair[0] != pair[1]),
                                                        len(orders[0]))
            else:
                order = '-'
            print('   * - ``%s``\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %s'
                  % (label, count, ', '.join(layers), spans[0], spans[1], change, order))
    return status


if __name__ == '__main__':
    sys.exit(main())
