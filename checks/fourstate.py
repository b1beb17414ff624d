#!/usr/bin/env python3
import argparse
import json
import os
import sys


def fail(message):
    print(f"FAIL fourstate: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--netlist", help="simulate this netlist instead of the rtl")
parser.add_argument("--models", required=True, help="folder of the generated cell and memory models")
parser.add_argument("--out", required=True, help="argument file for the simulator")
args = parser.parse_args()

if not os.path.isfile(args.design):
    fail(f"no file {args.design}")
try:
    design = json.load(open(args.design))
    files = list(design["files"])
    includes = list(design.get("inc") or [])
except (ValueError, KeyError, TypeError) as error:
    fail(f"{args.design} gives no file list ({error})")
if design.get("top") != "crummock_cc" or not files:
    fail(f"{args.design} does not describe crummock_cc")

design_files = [args.netlist] if args.netlist else files
sources = [
    os.path.join(args.models, "asap7_cells.v"),
    os.path.join(args.models, "fakeram_256x64.v"),
    "views/fakeregfile_64x64.v",
    "views/fakeregfile_128x64.v",
    *design_files,
    "checks/fourstate_tb.sv",
]
for path in sources:
    if not os.path.isfile(path):
        fail(f"no file {path}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write("".join(f"+incdir+{path}\n" for path in ["checks", *includes]))
    out.write("".join(f"{path}\n" for path in sources))
    out.write(f"+view={'netlist' if args.netlist else 'rtl'}\n")
print(f"fourstate: {'netlist ' + args.netlist if args.netlist else f'{len(files)} rtl files'}")
