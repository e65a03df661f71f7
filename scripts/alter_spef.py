#!/usr/bin/env python3
"""Writes a copy of a SPEF with the capacitance of one net scaled, a bad input for the clock figures."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net-pattern", required=True, help="regular expression; the first net that matches is scaled")
    parser.add_argument("--factor", type=float, default=200.0)
    arguments = parser.parse_args()

    pattern = re.compile(arguments.net_pattern)
    names = {}
    scaled = None
    in_net = False
    in_caps = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                pass
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and not in_net:
                names[words[0]] = words[1]
            if words[:1] == ["*D_NET"]:
                name = names.get(words[1], words[1])
                in_net = scaled is None and bool(pattern.search(name))
                if in_net:
                    scaled = name
                    line = "*D_NET %s %g\n" % (words[1], float(words[2]) * arguments.factor)
            elif words[:1] == ["*CAP"]:
                in_caps = in_net
            elif words[:1] in (["*RES"], ["*CONN"], ["*END"]):
                in_caps = False
                if words[:1] == ["*END"]:
                    in_net = False
            elif in_caps and len(words) in (3, 4):
                words[-1] = "%g" % (float(words[-1]) * arguments.factor)
                line = " ".join(words) + "\n"
            target.write(line)
    if scaled is None:
        sys.exit("no net matches %s" % arguments.net_pattern)
    print("alter_spef: capacitance of %s scaled by %g into %s" % (scaled, arguments.factor, arguments.target))


if __name__ == "__main__":
    main()
