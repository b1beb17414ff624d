#!/usr/bin/env python3
"""Power of a sign-off run by threshold voltage, from its power by instance."""
import argparse
import collections
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"FAIL power_by_vt: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("instances", help="the sign-off command's power/instances.tsv")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()

if not os.path.isfile(args.instances):
    fail(f"no file {args.instances}")
rows = 0
sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
with open(args.instances) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        fail(f"{args.instances}: header {header} is not {COLUMNS}")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{args.instances}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        cell = fields[1]
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{args.instances}:{number}: a figure is not a number: {line.strip()}")
        match = FLAVOUR.search(cell)
        if cell in args.macros:
            group = "macro"
        elif match:
            group = NAMES[match.group(1)]
        else:
            fail(f"{args.instances}:{number}: cell {cell} is neither a macro nor a cell of the kit")
        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        rows += 1
if not rows:
    fail(f"{args.instances} lists no instance")

total = sum(entry[4] for entry in sums.values())
leakage = sum(entry[3] for entry in sums.values())
print(f"power by threshold voltage{(' (' + args.label + ')') if args.label else ''}, from {args.instances}")
print(f"{'group':8} {'instances':>9} {'internal mW':>12} {'switching mW':>13} {'leakage uW':>11} {'total mW':>9}")
for group in ["LVT", "SLVT", "RVT", "macro"]:
    if group not in sums:
        continue
    count, internal, switching, leak, all_power = sums[group]
    print(f"{group:8} {count:9d} {internal * 1e3:12.3f} {switching * 1e3:13.3f} {leak * 1e6:11.2f} {all_power * 1e3:9.3f}")
print(f"{'all':8} {rows:9d} {'':12} {'':13} {leakage * 1e6:11.2f} {total * 1e3:9.3f}")
print(f"PASS power_by_vt: {rows} instances, {total * 1e3:.3f} mW, leakage {leakage * 1e6:.2f} uW, "
      f"SLVT leakage {sums['SLVT'][3] * 1e6 if 'SLVT' in sums else 0.0:.2f} uW")
