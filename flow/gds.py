#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_path):
    with open(lef_path) as handle:
        return set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the seven-layer kit")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, in addition to the technology's")
    parser.add_argument("--gds", action="append", default=[], help="GDS of standard cells or macros")
    parser.add_argument("--no-layout", default="", help="regular expression of cells that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the def with every lef
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = list(lefdef.lef_files) + args.lef
    lefdef.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # drop the abstract views
    # The DEF reader draws each placed master from its LEF. Those shapes are removed, so that a cell
    # holds exactly what its GDS holds, and a master without a GDS stays an empty box.
    masters = set()
    for lef_path in list(lefdef.lef_files):
        masters |= macro_names(lef_path)
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for name in placed & masters:
        layout.cell(name).clear()

    # merge the cells' layouts
    for gds_path in args.gds:
        layout.read(gds_path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    no_layout = re.compile(args.no_layout) if args.no_layout else None
    for name in sorted(placed & masters):
        if layout.cell(name).bbox().empty() and not (no_layout and no_layout.fullmatch(name)):
            missing.append(name)
    if missing:
        sys.exit("gds: no layout for %s" % ", ".join(missing))

    layout.write(args.out)
    print("gds: %s, top cell %s, %d placed masters, %d of them without layout"
          % (args.out, top.name, len(placed & masters),
             sum(1 for name in placed & masters if layout.cell(name).bbox().empty())))


if __name__ == "__main__":
    main()
