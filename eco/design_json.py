#!/usr/bin/env python3
"""Write the design description of the patched copy: design.json with its RTL, specification and
constraints taken from the copy's folder, and the bench and model left where they are."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

moved = 0


def in_copy(path):
    global moved
    if path.startswith(("rtl/", "doc/", "constraints/")):
        moved += 1
        return f"{args.source}/{path}"
    return path


design["files"] = [in_copy(path) for path in design["files"]]
design["spec"] = in_copy(design["spec"])
design["flow"]["sdc"] = [in_copy(path) for path in design["flow"]["sdc"]]

if moved != len(design["files"]) + 1 + len(design["flow"]["sdc"]):
    sys.exit(f"design_json: {args.design} names RTL, specification or constraints outside rtl/, doc/ and constraints/")

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
