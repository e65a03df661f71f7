#!/usr/bin/env python3
"""Feed points of the supply nets under the tile's bumps, for the sign-off configuration."""

import argparse
import re
import sys


def supply_pins(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"bump_feeds: {def_path} has no UNITS or PINS section")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"bump_feeds: {def_path} has no DIEAREA")
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)

    shapes = {}
    for entry in pins.group(1).split(";"):
        net = re.search(r"\+ NET (\S+) \+ SPECIAL", entry)
        if not net:
            continue
        for port in entry.split("+ PORT")[1:]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
            if not layers or not origin:
                sys.exit(f"bump_feeds: unreadable supply pin of {net.group(1)}: {port.strip()[:120]}")
            x0, y0 = int(origin.group(1)), int(origin.group(2))
            for layer in layers:
                box = [int(value) for value in layer[1:]]
                shapes.setdefault(net.group(1), []).append((layer[0],
                    (x0 + box[0]) / scale, (y0 + box[1]) / scale, (x0 + box[2]) / scale, (y0 + box[3]) / scale))
    return shapes, size


# The bumps of the block are those of the tile's lattice whose centres lie over the die
def bump_centers(origin, pitch, width, height):
    x = origin[0]
    while x - pitch >= 0:
        x -= pitch
    y_start = origin[1]
    while y_start - pitch >= 0:
        y_start -= pitch
    while x <= width:
        y = y_start
        while y <= height:
            yield x, y
            y += pitch
        x += pitch


def feed_points(shapes, center, pad, step):
    half = pad / 2
    points = []
    for layer, x1, y1, x2, y2 in shapes:
        # Only a shape that lies across the pad's whole width or height takes its vias
        left, right = max(x1, center[0] - half), min(x2, center[0] + half)
        bottom, top = max(y1, center[1] - half), min(y2, center[1] + half)
        if left >= right or bottom >= top:
            continue
        if (x1 < center[0] - half or x2 > center[0] + half) and (y1 < center[1] - half or y2 > center[1] + half):
            continue
        upright = (y2 - y1) > (x2 - x1)
        width = (right - left) if upright else (top - bottom)
        if width < min(x2 - x1, y2 - y1) - 1e-6:
            continue
        span = (bottom, top) if upright else (left, right)
        count = max(1, int((span[1] - span[0]) // step))
        for index in range(count):
            along = span[0] + (index + 0.5) * (span[1] - span[0]) / count
            point = ((left + right) / 2, along) if upright else (along, (bottom + top) / 2)
            points.append((layer, round(point[0], 3), round(point[1], 3)))
    return points


def shift_pins(def_path, out_path, net, shift):
    with open(def_path) as handle:
        text = handle.read()
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    moved = 0
    entries = pins.group(1).split(";")
    for index, entry in enumerate(entries):
        if f"+ NET {net} + SPECIAL" in entry:
            entries[index] = re.sub(r"\+ FIXED \( (-?\d+) ",
                                    lambda found: f"+ FIXED ( {int(found.group(1)) + shift} ", entry)
            moved += 1
    if not moved:
        sys.exit(f"bump_feeds: no supply pin of {net} in {def_path}")
    with open(out_path, "w") as handle:
        handle.write(text[:pins.start(1)] + ";".join(entries) + text[pins.end(1):])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--out")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float)
    parser.add_argument("--pad", type=float)
    parser.add_argument("--step", type=float, help="spacing of feed points along a strap")
    parser.add_argument("--bump", action="append", metavar="NET:X,Y",
                        help="one bump of NET, repeated at --pitch in both directions over the die")
    parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
    parser.add_argument("--alter", metavar="DEF", help="write a copy of the DEF with --shift-net's pins moved")
    parser.add_argument("--shift-net")
    parser.add_argument("--shift", type=int, help="east, in DEF units")
    args = parser.parse_args()

    if args.alter:
        shift_pins(args.def_path, args.alter, args.shift_net, args.shift)
        return
    if None in (args.out, args.pitch, args.pad, args.step, args.bump):
        parser.error("--out, --pitch, --pad, --step and --bump are needed")

    shapes, (width, height) = supply_pins(args.def_path)
    lines = ["# Generated by scripts/bump_feeds.py from the routed DEF's supply pins and the tile's bump plan",
             "# (make feeds). Do not edit.", "[power]"]
    for bump in args.bump:
        net, place = bump.split(":")
        origin = tuple(float(value) for value in place.split(","))
        pins = [shape for shape in shapes.get(net, []) if shape[0] == args.layer]
        if not pins:
            sys.exit(f"bump_feeds: {net} has no supply pin on {args.layer}")
        points = []
        bumps = 0
        for center in bump_centers(origin, args.pitch, width, height):
            found = feed_points(pins, center, args.pad, args.step)
            if not found:
                sys.exit(f"bump_feeds: the {net} bump at {center[0]:.2f}, {center[1]:.2f} lands on no {net} pin")
            points += found
            bumps += 1
        print(f"feeds: {net} {bumps} bumps, {len(points)} points on {args.layer}")
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 6):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[index:index + 6])
            lines.append(f"  {row},")
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"bump_feeds: {error}")
        if committed != text:
            sys.exit(f"bump_feeds: {args.out} does not match the layout's supply pins; run make feeds")
        print(f"feeds: {args.out} matches the layout")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
