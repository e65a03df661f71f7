#!/usr/bin/env python3
"""Streams the final DEF of mcr to GDS with the kit's cell layouts."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--gds-dir", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="mcr")
    arguments = parser.parse_args()

    # Cell layouts
    # The standard cells of every threshold flavour. The SRAM macros have no layout in the kit, so they stay empty
    # cells, which sign-off takes as black boxes.
    cell_gds = sorted(glob.glob(os.path.join(arguments.gds_dir, "asap7sc7p5t_28_*_220121a.gds")))
    if not cell_gds:
        sys.exit("no cell GDS in %s" % arguments.gds_dir)
    cells = db.Layout()
    for path in cell_gds:
        cells.read(path)

    # DEF with the platform's layer map
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = arguments.lef_dir
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
        os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
        if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x128.lef", "fakeregfile_32x46.lef"))
    lefdef.macro_layouts = [cells]
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit("no cell %s in %s" % (arguments.top, arguments.def_file))

    # Every cell must come from the kit's GDS, except the macros, which must be empty
    missing = []
    macros = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("fake"):
            macros.append(cell.name)
            continue
        if cells.cell(cell.name) is None and cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit("cells without layout: %s" % ", ".join(sorted(set(missing))[:20]))

    layout.write(arguments.out)
    print("gds: %s, top %s, %d cells below it, macros without layout: %s"
          % (arguments.out, arguments.top, len(top.called_cells()), ", ".join(sorted(set(macros)))))


if __name__ == "__main__":
    main()
