#!/usr/bin/env python3
"""Copy a netlist without the flops of the top module whose instance names match a pattern."""
import argparse
import fnmatch
import re
import sys

FLOP_CELL = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--pattern", required=True, help="glob on the instance name, without the escape")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    lines = open(args.netlist).read().splitlines(keepends=True)
except OSError as error:
    sys.exit(f"remove_port_reset_flops: no file {args.netlist}: {error.strerror}")

kept = []
removed = []
statement = []
inside = False
seen_top = False
for line in lines:
    bare = line.strip()
    if not statement and (not bare or bare.startswith("//")):
        kept.append(line)
        continue
    if not statement and bare == "endmodule":
        inside = False
        kept.append(line)
        continue
    statement.append(line)
    if not bare.endswith(";"):
        continue
    text = "".join(statement)
    statement = []
    words = text.split()
    if words[0] == "module":
        inside = re.match(r"module\s+([\w$]+)", text.strip()).group(1) == args.top
        seen_top = seen_top or inside
    elif inside:
        instance = INSTANCE.match(text)
        if instance and FLOP_CELL.match(instance.group(1)):
            name = instance.group(2).removeprefix("\\")
            if fnmatch.fnmatchcase(name, args.pattern):
                removed.append((name, instance.group(1)))
                continue
    kept.append(text)

if statement:
    sys.exit(f"remove_port_reset_flops: {args.netlist} ends inside a statement")
if not seen_top:
    sys.exit(f"remove_port_reset_flops: no module {args.top} in {args.netlist}")

with open(args.out, "w") as handle:
    handle.writelines(kept)
for name, cell in removed:
    print(f"remove_port_reset_flops: removed {name} ({cell})")
if removed:
    print(f"remove_port_reset_flops: {len(removed)} flops matching {args.pattern} removed, {args.out} written")
else:
    print(f"remove_port_reset_flops: no flop matches {args.pattern}, {args.out} is a copy of {args.netlist}")
