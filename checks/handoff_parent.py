#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL handoff_parent: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Write a parent netlist that holds the block once, every port brought out.")
parser.add_argument("netlist", help="the block's netlist")
parser.add_argument("--top", required=True, help="module name of the block")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"no netlist {args.netlist}: {error.strerror}")

found = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
if not found:
    fail(f"no module {args.top} in {args.netlist}")
names = [name.strip() for name in found.group(1).split(",")]
declared = {}
declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", re.M)
for direction, width, port_names in declaration.findall(found.group(2)):
    for name in port_names.split(","):
        declared[name.strip()] = (direction, width)
missing = [name for name in names if name not in declared]
if missing:
    fail(f"ports without a direction in {args.netlist}: {', '.join(missing[:5])}")

lines = [f"// written by checks/handoff_parent.py from {args.netlist}",
         f"module {args.top}_parent (", ",\n".join(f"    {name}" for name in names) + ");"]
for name in names:
    direction, width = declared[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  {args.top} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for name in names))
lines.append("  );")
lines.append("endmodule")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
bits = sum(int(width[1:-1].split(":")[0]) - int(width[1:-1].split(":")[1]) + 1 if width else 1
           for _, width in declared.values())
print(f"handoff_parent: {args.out}, {len(names)} ports, {bits} bits")
