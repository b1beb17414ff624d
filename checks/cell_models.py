#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


def fail(message):
    print(f"FAIL cell_models: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

stdcell = os.path.join(args.platform, "verilog", "stdcell")
texts = []
for name in CELL_FILES:
    path = os.path.join(stdcell, name)
    if not os.path.isfile(path):
        fail(f"no cell model {path}")
    texts.append(open(path).read())
cells = "\n".join(texts)

# Flop and latch outputs get 20 ps, so that a flop behind a clock gate or clock buffer, whose edge comes a
# few zero-delay events after the ungated clock, still takes the old value of the flop before it.
cells, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", cells, flags=re.M)
if delayed < 20:
    fail(f"only {delayed} flop and latch outputs found in the sequential models")

# the models are the kit's RVT ones, and every flavor shares their function
flavored = [cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") for flavor in FLAVORS]

# fakeram_256x64 from the kit ORs a write into the old word
ram_path = os.path.join(args.platform, "verilog", "fakeram_256x64.v")
if not os.path.isfile(ram_path):
    fail(f"no macro model {ram_path}")
ram, fixed = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", open(ram_path).read())
if fixed != 1:
    fail(f"the write in {ram_path} is not the one expected")

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "asap7_cells.v"), "w") as out:
    out.write("\n".join(flavored))
with open(os.path.join(args.out, "fakeram_256x64.v"), "w") as out:
    out.write(ram)
print(f"cell_models: {len(FLAVORS)} flavors, {delayed} flop and latch outputs delayed, fakeram_256x64 write corrected")
