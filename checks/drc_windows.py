#!/usr/bin/env python3
"""Say which wires of a metal-only change lie in the windows that the sign-off command's DRC run drew:
the windows are the clips it wrote into its drc folder, the wires those of every net whose routing differs
between the DEF before and after the change. A clip keeps every shape that touches its window whole, so the
window is taken as the extent of its vias, which are small."""
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb

NAME = "drc_windows"
# V1 to V6 in the kit's GDS layer map
VIA_LAYERS = {21, 25, 35, 45, 55, 65}


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def routed_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS")
    if not units or not start or end < 0:
        fail(f"no UNITS or NETS section in {path}")
    scale = int(units.group(1))
    nets = {}
    for block in re.split(r"\n\s*- ", text[start.end():end])[1:]:
        name = block.split()[0]
        points = collections.Counter()
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^\n;]*)", block):
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest):
                if x != "*" and y != "*":
                    points[(layer, int(x) / scale, int(y) / scale)] += 1
        nets[name] = points
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
args = parser.parse_args()

for path in (args.before, args.after):
    if not os.path.isfile(path):
        fail(f"no file {path}")
clips = sorted(glob.glob(os.path.join(args.drc, "window*.gds")))
if not clips:
    fail(f"no window clips in {args.drc}")
windows = []
for clip in clips:
    layout = kdb.Layout()
    layout.read(clip)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{clip} has {len(tops)} top cells")
    box = kdb.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            box += kdb.Region(tops[0].begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    if box.empty():
        fail(f"{clip} has no via shapes")
    windows.append((os.path.basename(clip), box))

before = routed_nets(args.before)
after = routed_nets(args.after)
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
if not changed:
    fail("no net differs between the two DEF files")

inside_all = 0
points_all = 0
for name in changed:
    points = list((after.get(name, collections.Counter()) - before.get(name, collections.Counter())).keys())
    inside = [point for point in points if any(box.contains(kdb.DPoint(point[1], point[2])) for _, box in windows)]
    hit = sorted({clip for clip, box in windows for point in points if box.contains(kdb.DPoint(point[1], point[2]))})
    inside_all += len(inside)
    points_all += len(points)
    print(f"{NAME}: {name}: {len(inside)} of {len(points)} new wire points in a window"
          f"{' (' + ', '.join(hit) + ')' if hit else ''}")
for clip, box in windows:
    print(f"{NAME}: {clip} {box.left:.1f} {box.bottom:.1f} {box.right:.1f} {box.top:.1f}")
print(f"PASS {NAME}: {len(windows)} windows read; {inside_all} of {points_all} new wire points of {len(changed)} changed nets"
      f" lie in them")
