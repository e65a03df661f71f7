#!/usr/bin/env python3
"""Hold-buffer area share and SLVT cell share of a routed DEF of mcr.

Exits 0 when the figure is within its limit, 1 when it is over and 2 when it cannot be measured.
"""

import argparse
import os
import re
import sys

# Hold buffers keep the names that the timing repair gives them (hold<N>), and the flow's own pads at port paths
# hold_port_<N> and hold_eco_<N>
HOLD_NAME = re.compile(r"^hold(_port_|_eco_)?\d+$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Unreadable(Exception):
    pass


def read_sizes(lef_dir):
    names = [name for name in sorted(os.listdir(lef_dir)) if re.fullmatch(r"asap7sc7p5t_28_(L|SL|R)_1x_220121a\.lef", name)]
    if len(names) != 3:
        raise Unreadable("expected three cell LEFs in %s, found %s" % (lef_dir, names))
    sizes = {}
    for name in names:
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("%s has no COMPONENTS section" % path)
    components = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        raise Unreadable("%s lists %s components and holds %d" % (path, match.group(1), len(components)))
    return components


def logic_cells(components, sizes):
    cells = []
    for name, master in components:
        if NOT_LOGIC.match(master) or master.startswith("fake"):
            continue
        if master not in sizes:
            raise Unreadable("no LEF size for %s (%s)" % (master, name))
        cells.append((name, master))
    if not cells:
        raise Unreadable("no standard cells")
    return cells


def hold_share(cells, sizes):
    total = sum(sizes[master] for _, master in cells)
    hold = [(name, master) for name, master in cells if HOLD_NAME.match(name) and master.startswith("BUF")]
    area = sum(sizes[master] for _, master in hold)
    return 100.0 * area / total, "%d hold buffers of %.1f um2 in %.1f um2 of standard cells" % (len(hold), area, total)


def slvt_share(cells, sizes):
    slvt = sum(1 for _, master in cells if master.endswith("_ASAP7_75t_SL"))
    return 100.0 * slvt / len(cells), "%d SLVT cells of %d standard cells" % (slvt, len(cells))


# Bad copies for the check's own test: every hold buffer made a BUFx24, or every LVT cell made SLVT
def alter(kind, source, target):
    with open(source) as handle:
        text = handle.read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    if kind == "hold":
        body = re.sub(r"^(\s*- hold(?:_port_|_eco_)?\d+ )BUF\S+", r"\1BUFx24_ASAP7_75t_L", body, flags=re.M)
    elif kind == "slvt":
        body = re.sub(r"^(\s*- \S+ \S+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", body, flags=re.M)
    else:
        raise Unreadable("no alteration %s" % kind)
    with open(target, "w") as handle:
        handle.write(head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("figure", choices=["hold", "slvt"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef-dir")
    parser.add_argument("--limit", type=float)
    parser.add_argument("--alter", nargs=2, metavar=("IN", "OUT"))
    arguments = parser.parse_args()
    try:
        if arguments.alter:
            alter(arguments.figure, *arguments.alter)
            return 0
        if not (arguments.def_file and arguments.lef_dir and arguments.limit is not None):
            raise Unreadable("needs --def, --lef-dir and --limit")
        sizes = read_sizes(arguments.lef_dir)
        cells = logic_cells(read_components(arguments.def_file), sizes)
        share, detail = (hold_share if arguments.figure == "hold" else slvt_share)(cells, sizes)
    except (Unreadable, OSError, ValueError) as error:
        print("%s share: cannot measure: %s" % (arguments.figure, error))
        return 2
    label = {"hold": "hold-buffer area", "slvt": "SLVT cells"}[arguments.figure]
    print("%s share: %.2f%% (limit %.0f%%), %s, in %s" % (label, share, arguments.limit, detail, arguments.def_file))
    if share > arguments.limit:
        print("FAIL %s_share: %.2f%%, over %.0f%%" % (arguments.figure, share, arguments.limit))
        return 1
    print("PASS %s_share" % arguments.figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
