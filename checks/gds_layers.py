#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")


def fail(message):
    print(f"FAIL gds_layers: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer-map", required=True, help="the kit's own .lyt, which still names M8 and M9")
args = parser.parse_args()

for path in (args.gds, args.layer_map):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# gds layer numbers by name, from the layer map of the technology file
numbers = collections.defaultdict(set)
for name, number in re.findall(r"'([\w.]+) : (\d+)/\d+'", open(args.layer_map).read()):
    numbers[name.split(".")[0]].add(int(number))
missing = [name for name in FORBIDDEN if name not in numbers]
if missing:
    fail(f"{args.layer_map} gives no layer number for {', '.join(missing)}")
forbidden = {number: name for name in FORBIDDEN for number in numbers[name]}
known = {number for values in numbers.values() for number in values}

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} can't be read: {error}")
if layout.cells() == 0:
    fail(f"{args.gds} holds no cell")

# every datatype of a forbidden layer counts, labels and pins included
counts = collections.Counter()
cells = collections.defaultdict(set)
drawn = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for cell in layout.each_cell():
        shapes = cell.shapes(layer_index).size()
        if shapes == 0:
            continue
        if info.layer in known:
            drawn += shapes
        if info.layer in forbidden:
            counts[forbidden[info.layer]] += shapes
            cells[forbidden[info.layer]].add(cell.name)

if drawn == 0:
    fail(f"{args.gds} has no shape on any layer of {args.layer_map}")
figures = ", ".join(f"{name} {counts[name]}" for name in FORBIDDEN)
top_names = [cell.name for cell in layout.top_cells()]
tops = ", ".join(top_names[:3]) + (f" and {len(top_names) - 3} more" if len(top_names) > 3 else "")
if sum(counts.values()):
    where = "; ".join(f"{name} in {', '.join(sorted(cells[name])[:3])}" for name in FORBIDDEN if counts[name])
    fail(f"shapes on layers above M7 in {args.gds} (top {tops}): {figures}; {where}")
print(f"PASS gds_layers: no shape above M7 in {args.gds} (top {tops}, {layout.cells()} cells, {drawn} shapes): {figures}")
