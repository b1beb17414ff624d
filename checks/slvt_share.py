#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL slvt: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
parser.add_argument("--macros", nargs="+", default=["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"])
args = parser.parse_args()

if not os.path.isfile(args.def_file):
    fail(f"no file {args.def_file}")

declared = None
in_section = False
ended = False
statement = ""
masters = []
for number, line in enumerate(open(args.def_file), 1):
    text = line.strip()
    if not in_section:
        match = re.match(r"^COMPONENTS (\d+) ;$", text)
        if match:
            declared = int(match.group(1))
            in_section = True
        continue
    if text == "END COMPONENTS":
        ended = True
        break
    statement = f"{statement} {text}".strip()
    if not statement.endswith(";"):
        continue
    match = re.match(r"^- (\S+) (\S+)( \+ .*)? ;$", statement)
    if not match:
        fail(f"{args.def_file}:{number} is not a component: {statement[:120]}")
    masters.append(match.group(2))
    statement = ""

if declared is None or not ended:
    fail(f"{args.def_file} has no complete COMPONENTS section")
if len(masters) != declared:
    fail(f"{args.def_file} declares {declared} components and lists {len(masters)}")

# Taps, fill and decaps hold no logic and are left out of both counts, which can only raise the share.
flavors = collections.Counter()
physical = 0
macros = 0
for master in masters:
    match = STANDARD_CELL.match(master)
    if master in args.macros:
        macros += 1
    elif not match:
        fail(f"{args.def_file} places {master}, which is neither a standard cell nor a known macro")
    elif PHYSICAL_ONLY.match(master):
        physical += 1
    else:
        flavors[match.group(1)] += 1

cells = sum(flavors.values())
if cells == 0:
    fail(f"{args.def_file} holds no standard cell")
share = 100.0 * flavors["SL"] / cells
mix = ", ".join(f"{flavors[flavor]} {flavor}" for flavor in ("L", "R", "SL"))
summary = (f"{flavors['SL']} of {cells} standard cells are SLVT ({share:.2f}%, limit {args.limit:g}%); "
           f"{mix}; {physical} taps, fill and decaps and {macros} macros not counted")
if share > args.limit:
    fail(summary)
print(f"PASS slvt: {summary}")
