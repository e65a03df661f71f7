"""The port arcs of two block timing models side by side (release 1.2's views against the derivative's).

Reads the slow and the fast Liberty model of each product, looks every table up at the point of
scripts/liberty_diff.py (20 ps of transition, 5.76 fF of load) and takes, for each row of the integration notes'
table of port arcs, the largest value over the row's pins, both senses and both tables (rise and fall constraint
for a setup arc, cell rise and cell fall for a clock-to-output arc): the worst setup arc or the latest output.
Prints that table in reStructuredText, the derivative's worst egress credit pin named, then each branch's worst
credit setup arc and latest output and the reset inputs' setup and hold arcs (rise constraint), from which the
notes' text below the table is written. Values are in the library's time unit (ps).

usage: port_arcs.py BEFORE_DIR AFTER_DIR [--names "Release 1.2" "Derivative"]
(each directory holds mcr_slow.lib and mcr_fast.lib)
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_diff import tables  # noqa: E402

SETUP = ('setup_rising', ('rise_constraint', 'fall_constraint'))
OUTPUT = ('rising_edge', ('cell_rise', 'cell_fall'))
# Row label, pin pattern (whole name, bits aside), related clock, arc, and whether the worst pin is named (after)
ROWS = [
    ('``in_data`` setup against ``clk``, worst', r'in_data', 'clk', SETUP, False),
    ('``in_valid`` setup against ``clk``', r'in_valid', 'clk', SETUP, False),
    ('``eg<b>_credit`` setup against ``clk``, worst', r'eg\d_credit', 'clk', SETUP, True),
    ('``eg<b>_data`` clock to output, latest', r'eg\d_data', 'clk', OUTPUT, False),
    ('``in_credit`` clock to output, latest', r'in_credit', 'clk', OUTPUT, False),
    ('``ahb_hrdata`` clock to output, latest', r'ahb_hrdata', 'hclk', OUTPUT, False),
    ('``ahb_hwdata`` setup against ``hclk``, worst', r'ahb_hwdata', 'hclk', SETUP, False),
]


def worst(found, pattern, clock, arc):
    """(largest value, its pin) over the pins matching pattern, against clock, for arc."""
    kind, names = arc
    values = [(value, key[0]) for key, value in found.items()
              if re.fullmatch(pattern + r'(\[\d+\])?', key[0]) and key[1] == clock and key[2] == kind
              and key[3] in names]
    if not values:
        sys.exit('port_arcs: no %s arc of %s against %s' % (kind, pattern, clock))
    return max(values)


def cell(value, arc):
    return ('%+.1f ps' if arc is SETUP else '%.1f ps') % value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--names', nargs=2, default=('Release 1.2', 'Derivative'))
    arguments = parser.parse_args()
    models = {}
    for side, folder in (('before', arguments.before), ('after', arguments.after)):
        for corner in ('slow', 'fast'):
            models[side, corner] = tables(os.path.join(folder, 'mcr_%s.lib' % corner))
    before, after = arguments.names
    print('%s: %s; %s: %s; each table at 20 ps and 5.76 fF\n'
          % (before, arguments.before, after, arguments.after))
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Arc\n     - %s, SS\n     - %s, SS\n     - %s, FF\n     - %s, FF'
          % (before, after, before, after))
    for label, pattern, clock, arc, named in ROWS:
        print('   * - %s' % label)
        for corner in ('slow', 'fast'):
            for side in ('before', 'after'):
                value, pin = worst(models[side, corner], pattern, clock, arc)
                text = cell(value, arc)
                if named and side == 'after':
                    text += ' (``%s``)' % pin
                print('     - %s' % text)
    for corner in ('slow', 'fast'):
        print('\nEach branch, %s corner: worst credit setup and latest output, %s -> %s'
              % (corner, before, after))
        for branch in range(8):
            line = ['  eg%d' % branch]
            for pattern, arc in ((r'eg%d_credit' % branch, SETUP), (r'eg%d_\w+' % branch, OUTPUT)):
                (one, one_pin), (two, two_pin) = (worst(models[side, corner], pattern, 'clk', arc)
                                                  for side in ('before', 'after'))
                line.append('%s %s -> %s %s (%+.1f)'
                            % (cell(one, arc), one_pin, cell(two, arc), two_pin, two - one))
            print(',  '.join(line))
        print('Reset inputs, %s corner, rise constraint, %s -> %s' % (corner, before, after))
        for pin, clock in (('hresetn', 'clk'), ('hresetn', 'hclk'), ('rst_n', 'clk'), ('rst_n', 'hclk')):
            for kind in ('setup_rising', 'hold_rising'):
                key = (pin, clock, kind, 'rise_constraint', 0)
                if key in models['before', corner] and key in models['after', corner]:
                    one, two = models['before', corner][key], models['after', corner][key]
                    print('  %s against %s, %s: %+.1f -> %+.1f ps' % (pin, clock, kind.split('_')[0], one, two))
    return 0


if __name__ == '__main__':
    sys.exit(main())
