"""How far the arcs of one block timing model moved against another (release 1.0's views against 1.1's).

Reads two Liberty files written by make views. Each table of a timing group is looked up at one point, an input
or related-pin transition of 20 ps, a constrained-pin transition of 20 ps and a load of 5.76 fF (linear between
the table's own index points, held at its ends), since the two files' tables have index points of their own.
Groups pair by pin, related pin, timing type, table and order. Prints the count, the median and the largest
change in the library's time unit, and the arcs with the largest changes. A table in one file only is counted
and named, not compared.
"""

import bisect
import re
import statistics
import sys

POINT = {'input_net_transition': 20.0, 'related_pin_transition': 20.0, 'constrained_pin_transition': 20.0,
         'total_output_net_capacitance': 5.76}


def numbers(text):
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', text)]


def interpolate(index, values, at):
    """Linear between the two index points around at, held at the ends."""
    if len(index) == 1:
        return values[0]
    at = min(max(at, index[0]), index[-1])
    upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = 0.0 if high == low else (at - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(template, values):
    variables, indexes = template
    if len(indexes) == 1:
        return interpolate(indexes[0], values, POINT[variables[0]])
    rows, columns = indexes
    if len(values) != len(rows) * len(columns):
        raise ValueError('table of %d values on a %d by %d template' % (len(values), len(rows), len(columns)))
    row_values = [interpolate(columns, values[i * len(columns):(i + 1) * len(columns)], POINT[variables[1]])
                  for i in range(len(rows))]
    return interpolate(rows, row_values, POINT[variables[0]])


def tables(path):
    """{(pin, related_pin, timing_type, table, order): value at the point} of a Liberty file."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        variables = [match for _, match in sorted(re.findall(r'variable_(\d)\s*:\s*(\w+)', body))]
        indexes = [numbers(match) for _, match in sorted(re.findall(r'index_(\d)\("([^"]*)"\)', body))]
        templates[name] = (variables, indexes)
    found = {}
    for pin_match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin = pin_match.group(1)
        end = text.find('\n    pin("', pin_match.end())
        body = text[pin_match.end():end if end >= 0 else len(text)]
        for timing in re.split(r'\n\s*timing\(\)\s*\{', body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            if not kind:
                sys.exit('liberty_diff: a timing group of pin %s in %s has no timing type' % (pin, path))
            # The clock tree's own arcs (min and max_clock_tree_path) name no related pin
            source = related.group(1) if related else '-'
            for table, template, values in re.findall(r'(\w+)\((\w+)\)\s*\{\s*values\(([^;]*?)\);', timing, re.S):
                values = numbers(values)
                if template == 'scalar':
                    value = values[0]
                elif template in templates:
                    try:
                        value = lookup(templates[template], values)
                    except (KeyError, ValueError) as error:
                        sys.exit('liberty_diff: %s of pin %s in %s: %s' % (table, pin, path, error))
                else:
                    sys.exit('liberty_diff: no template %s in %s' % (template, path))
                # A pin can have several groups of one type and source (each sense of an arc): they pair in order
                key = (pin, source, kind.group(1), table, 0)
                while key in found:
                    key = key[:4] + (key[4] + 1,)
                found[key] = value
    if not found:
        sys.exit('liberty_diff: no timing tables in %s' % path)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: liberty_diff.py BEFORE.lib AFTER.lib')
    before, after = tables(sys.argv[1]), tables(sys.argv[2])
    shared = sorted(set(before) & set(after))
    if not shared:
        sys.exit('liberty_diff: the two files share no table')
    changes = sorted(((abs(after[key] - before[key]), key) for key in shared), reverse=True)
    sizes = [size for size, _ in changes]
    print('%s -> %s: %d tables compared at 20 ps and 5.76 fF, median change %.2f, largest %.2f'
          % (sys.argv[1], sys.argv[2], len(shared), statistics.median(sizes), sizes[0]))
    shown = set()
    for size, key in changes:
        name = '%s from %s (%s)' % key[:3]
        if name not in shown:
            print('  %.2f at %s, %s' % (size, name, key[3]))
            shown.add(name)
        if len(shown) == 3:
            break
    only = sorted(set(before) ^ set(after))
    print('tables in one file only: %d%s' % (len(only), (', such as %s' % (only[:2],)) if only else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
