#!/usr/bin/env python3
"""Map of the static IR drop of a sign-off run, from its per-instance voltages, as text for a run record."""
import argparse
import csv
import os
import sys

SHADES = " .:-=+*#%@"
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="the sign-off run's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--supply", type=float, default=0.7, help="VDD in V")
parser.add_argument("--die", nargs=2, type=float, default=[255.744, 159.84], metavar=("W", "H"))
parser.add_argument("--bins", nargs=2, type=int, default=[32, 16], metavar=("X", "Y"))
parser.add_argument("--scale-mv", type=float, default=None, help="drop of the darkest shade, in mV")
parser.add_argument("--worst", type=int, default=3)
args = parser.parse_args()

width, height = args.die
nx, ny = args.bins
for net in ("VDD", "VSS"):
    path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        cells = {}
        points = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: not a number: {row}")
            if not (0 <= x <= width and 0 <= y <= height):
                fail(f"{path}:{number}: ({x}, {y}) lies off the die")
            drop = volts if net == "VSS" else args.supply - volts
            if drop < -1e-9 or drop > args.supply:
                fail(f"{path}:{number}: a drop of {drop * 1000:.2f} mV is not a drop")
            points.append((drop, row[0], x, y))
            key = (min(nx - 1, int(x / width * nx)), min(ny - 1, int(y / height * ny)))
            cells[key] = max(cells.get(key, 0.0), drop)
    if not points:
        fail(f"{path} lists no instance")
    worst = max(points)
    scale = (args.scale_mv / 1000) if args.scale_mv else worst[0]
    print(f"{net}: worst drop {worst[0] * 1000:.2f} mV ({100 * worst[0] / args.supply:.2f}% of {args.supply} V) "
          f"over {len(points)} instances; worst bin of {width / nx:.1f} x {height / ny:.1f} um per character, "
          f"'{SHADES[-1]}' at {scale * 1000:.1f} mV and above, blank where no instance lies")
    for j in reversed(range(ny)):
        line = "".join(SHADES[min(len(SHADES) - 1, int(cells[(i, j)] / scale * (len(SHADES) - 0.01)))]
                       if (i, j) in cells else " " for i in range(nx))
        print(f"  {line}  y {j * height / ny:5.1f}")
    for drop, name, x, y in sorted(points, reverse=True)[:args.worst]:
        print(f"  {drop * 1000:6.2f} mV at {name} ({x:.2f}, {y:.2f})")
print(f"PASS ir_map: both nets read from {args.ir_dir}")
