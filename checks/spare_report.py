#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_\d+$")
UNIT = re.compile(r"^(?:u_core\.)?(u_[a-z_]+)")
OTHER_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BIN = 10.0


def fail(message):
    print(f"spare_report: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not body:
        fail(f"{path} has no units or no components")
    scale = float(units.group(1))
    components = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
        if not match:
            fail(f"{path}: unplaced or unparsed component: {' '.join(words)[:120]}")
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    return components


def read_leakage(path):
    leakage = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        fail(f"{path} does not start with the per-instance power header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            leakage[fields[0]] = float(fields[4])
        except (IndexError, ValueError):
            fail(f"{path}:{number} is not a power line: {line[:120]}")
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off command")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_path)
    leakage = read_leakage(args.power)

    # units by the registers of each bin, areas by bin
    votes = defaultdict(lambda: defaultdict(int))
    cell_area = 0.0
    bin_area = defaultdict(float)
    spares = {}
    for name, (master, x, y) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if OTHER_CELLS.match(master) or master.startswith("fake"):
            continue
        key = (int(x // BIN), int(y // BIN))
        cell_area += width * height
        bin_area[key] += width * height
        if SPARE.match(name):
            spares[name] = (master, width * height, key)
            continue
        unit = UNIT.match(name)
        if master.startswith("SDF") and unit:
            votes[key][unit.group(1)] += 1
    if not spares:
        fail(f"{args.def_path} holds no spare cell")
    owner = {key: max(counts, key=counts.get) for key, counts in votes.items()}

    missing = sorted(name for name in spares if name not in leakage)
    if missing:
        fail(f"{len(missing)} spare cells have no power line ({missing[0]})")
    spare_area = sum(area for _, area, _ in spares.values())
    spare_leakage = sum(leakage[name] for name in spares)
    total_leakage = sum(value for name, value in leakage.items() if name in components)
    groups = {SPARE.match(name).group(1) for name in spares}
    print(f"spare cells: {len(spares)} in {len(groups)} groups, {spare_area:.1f} um2 "
          f"({100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells), "
          f"leakage {spare_leakage * 1e6:.3f} uW ({100 * spare_leakage / total_leakage:.2f}% of the cells' "
          f"{total_leakage * 1e6:.1f} uW)")

    # the share of each unit's region that the spare cells take
    region_area = defaultdict(float)
    region_spares = defaultdict(float)
    region_groups = defaultdict(set)
    for key, area in bin_area.items():
        region_area[owner.get(key, "none")] += area
    for name, (_, area, key) in spares.items():
        unit = owner.get(key, "none")
        region_spares[unit] += area
        region_groups[unit].add(SPARE.match(name).group(1))
    print(f"{'region':16s} {'cells um2':>10s} {'groups':>7s} {'spare um2':>10s} {'share':>7s}")
    for unit in sorted(region_area, key=lambda unit: -region_area[unit]):
        print(f"{unit:16s} {region_area[unit]:10.1f} {len(region_groups[unit]):7d} {region_spares[unit]:10.1f} "
              f"{100 * region_spares[unit] / region_area[unit]:6.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
