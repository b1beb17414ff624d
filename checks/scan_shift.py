#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 8


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain report of the stitching step")
parser.add_argument("--models", required=True, help="folder of the generated cell and memory models")
parser.add_argument("--out", required=True, help="argument file for the simulator")
args = parser.parse_args()

for path in (args.netlist, args.chains):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# chain report
chain_line = re.compile(r"^chain (\d+): (\d+) flops, first (\S+), last (\S+)$")
chains = {}
for number, line in enumerate(open(args.chains), 1):
    line = line.rstrip("\n")
    if not line.strip():
        continue
    match = chain_line.match(line)
    if not match:
        fail(f"{args.chains}:{number} is not a chain line: {line}")
    index = int(match.group(1))
    if index in chains:
        fail(f"{args.chains} gives chain {index} twice")
    chains[index] = (int(match.group(2)), match.group(3).replace("\\", ""), match.group(4).replace("\\", ""))
if sorted(chains) != list(range(CHAINS)):
    fail(f"{args.chains} gives chains {sorted(chains)}, not 0 to {CHAINS - 1}")

# scan flops of the netlist
instance_line = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(")
scan_flops = set()
for line in open(args.netlist):
    match = instance_line.match(line)
    if match and not match.group(2).startswith("spare_"):
        scan_flops.add(match.group(2))
if not scan_flops:
    fail(f"{args.netlist} holds no scan flop")

on_chains = sum(length for length, _, _ in chains.values())
if on_chains != len(scan_flops):
    fail(f"the chains hold {on_chains} flops and the netlist {len(scan_flops)}")
for index, (_, first, last) in sorted(chains.items()):
    for name in (first, last):
        if name not in scan_flops:
            fail(f"chain {index} names {name}, which is no scan flop of {args.netlist}")

sources = [
    os.path.join(args.models, "asap7_cells.v"),
    os.path.join(args.models, "fakeram_256x64.v"),
    "views/fakeregfile_64x64.v",
    "views/fakeregfile_128x64.v",
    args.netlist,
    "checks/scan_shift_tb.sv",
]
for path in sources:
    if not os.path.isfile(path):
        fail(f"no file {path}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write("+incdir+checks\n")
    out.write("".join(f"{path}\n" for path in sources))
    out.write("".join(f"+length{index}={length}\n" for index, (length, _, _) in sorted(chains.items())))
print(f"scan_shift: {len(scan_flops)} scan flops on {CHAINS} chains of "
      + ", ".join(str(chains[index][0]) for index in range(CHAINS)))
