#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the first spare flop, clocked from the first leaf net of a functional flop
flop = re.search(r"^[ \t]*SDF\w+ (spare_g(\d+)_flop_\d+) \((.*?)\);", text, re.M | re.S)
leaf = re.search(r"^[ \t]*SDF\w+ (?!spare_)\S+\s+\(\.CLK\((clknet_leaf_\S+?)\)", text, re.M)
if not flop or not leaf:
    sys.exit(f"no spare flop or no clock leaf net in {source}")
name, group = flop.group(1), flop.group(2)
clocked = re.sub(r"\.CLK\([^()]*\)", f".CLK({leaf.group(1)})", flop.group(3), count=1) + ",\n    .QN(used_spare_q)"

# its output drives the spare inverter of its own group
inverter = re.search(rf"^[ \t]*INV\w+ spare_g{group}_inv_0 \((\.A\([^()]*\))", text, re.M)
declaration = re.search(r"^[ \t]*wire ", text, re.M)
if not inverter or not declaration or not declaration.start() < flop.start() < inverter.start():
    sys.exit(f"no spare inverter in group {group} or no wire declaration in {source}")
text = (text[:declaration.start()] + " wire used_spare_q;\n" + text[declaration.start():flop.start(3)] + clocked
        + text[flop.end(3):inverter.start(1)] + ".A(used_spare_q)" + text[inverter.end(1):])
open(target, "w").write(text)
print(name)
