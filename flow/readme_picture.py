#!/usr/bin/env python3
import argparse
import collections
import os
import re
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

# legend order; a cell belongs to the first unit whose pattern matches the start of its instance path
UNITS = [
    ("u_tag_pipe", "u_core.u_tag_pipe", 0x4E79A7),
    ("u_miss_table", "u_core.u_miss_table", 0xF28E2B),
    ("u_return", "u_core.u_return", 0xE15759),
    ("u_fill", "u_core.u_fill", 0x76B7B2),
    ("u_write_back", "u_core.u_write_back", 0x59A14F),
    ("u_core, other", "u_core", 0xEDC948),
    ("u_rd_queue", "u_rd_queue", 0xB07AA1),
    ("u_wr_queue", "u_wr_queue", 0xFF9DA7),
    ("u_ctrl, u_regs, resets", "u_ctrl u_regs u_core_rst u_fabric_rst", 0x9C755F),
    ("clock tree", None, 0x555555),
    ("not assigned", None, 0xC8C8C8),
]
CLOCK_TREE = re.compile(r"clk(buf|load|inv)_")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_COLOUR = 0xFF00FF
# an SLVT cell is smaller than a pixel, so it gets a square marker of this width centred on it
MARKER_PIXELS = 7
# nets with more pins than this (clocks, resets, scan enable) are not followed
LARGEST_NET = 32


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if prefixes and any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes.split()):
            return index
    return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_placement(path):
    units = 1000
    die = None
    placed = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = pattern.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None or not placed:
        sys.exit(f"readme_picture: no die area or no placed components in {path}")
    return die, placed


def read_connections(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    nets = collections.defaultdict(list)
    for found in instance.finditer(text):
        if found.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        name = found.group(2).lstrip("\\")
        for net in connection.findall(found.group(3)):
            nets[net.strip()].append(name)
    return nets


def assign_units(placed, nets, macros):
    label = {}
    apart = set()
    for name, master, *_ in placed:
        if master in macros or PHYSICAL.match(master):
            apart.add(name)
            continue
        if CLOCK_TREE.match(name):
            label[name] = len(UNITS) - 2
        else:
            unit = unit_of(name)
            if unit is not None:
                label[name] = unit
    named = len(label)
    neighbours = collections.defaultdict(set)
    for members in nets.values():
        if 1 < len(members) <= LARGEST_NET:
            for member in members:
                neighbours[member].update(members)

    # Logic cells keep no instance path after synthesis. Each takes the unit most common among the
    # registers and cells nearest to it by connection, one ring of neighbours at a time.
    frontier = set(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            if label[name] == len(UNITS) - 2:
                continue
            for other in neighbours[name]:
                if other not in label and other not in apart:
                    votes[other][label[name]] += 1
        frontier = set()
        for name, counter in votes.items():
            label[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
            frontier.add(name)
    return label, named


def draw(die, placed, sizes, macros, label, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    slvt_layer = layout.layer(103, 0)
    counts = collections.Counter()
    slvt = 0
    markers = db.Region()

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    frame = db.DBox(die[0] - 0.01 * die_width, die[1] - 0.02 * die_height,
                    die[2] + 0.42 * die_width, die[3] + 0.02 * die_height)
    marker = MARKER_PIXELS * frame.width() / width

    def box(x, y, w, h):
        return db.DBox(x, y, x + w, y + h)

    for name, master, x, y, orient in placed:
        if master not in sizes or PHYSICAL.match(master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master in macros:
            top.shapes(macro_layer).insert(box(x, y, w, h))
            continue
        unit = label.get(name, len(UNITS) - 1)
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box(x, y, w, h))
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
            markers.insert(box(x + (w - marker) / 2, y + (h - marker) / 2, marker, marker).to_itype(layout.dbu))

    # Overlapping markers are merged to avoid a cluster of neighbours drawing as a black patch of outlines.
    top.shapes(slvt_layer).insert(markers.merged())
    top.shapes(die_layer).insert(db.DBox(*die))

    # legend to the right of the die
    left = die[2] + 0.04 * die_width
    shown = [(layers[index], UNITS[index][0]) for index in range(len(UNITS)) if counts[index]]
    if slvt:
        shown.append((slvt_layer, f"SLVT cells, marked ({slvt})"))
    step = die_height / max(len(shown), 1)
    for row, (layer, text) in enumerate(shown):
        y = die[3] - (row + 0.75) * step
        top.shapes(layer).insert(box(left, y, 0.6 * step, 0.6 * step))
        top.shapes(text_layer).insert(db.DText(text, left + 0.9 * step, y + 0.3 * step))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("default-text-size", "6")
        view.set_config("text-font", "0")
        view.set_config("cell-box-visible", "false")
        view.load_layout(path, False)
        view.clear_layers()
        for index, (_, _, colour) in enumerate(UNITS):
            node = lay.LayerPropertiesNode()
            node.source = f"{index + 1}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
        for source in ("100/0", "101/0", "102/0"):
            node = lay.LayerPropertiesNode()
            node.source = source
            node.frame_color = 0x000000
            node.fill_color = 0x000000
            node.dither_pattern = 1
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        node = lay.LayerPropertiesNode()
        node.source = "103/0"
        node.fill_color = SLVT_COLOUR
        node.frame_color = 0x000000
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
    label_png(out, "Comment", "drawn by flow/readme_picture.py")
    return counts, slvt


def label_png(path, key, value):
    data = open(path, "rb").read()
    body = key.encode() + b"\0" + value.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    # the header chunk is 8 bytes of signature and 25 of IHDR
    open(path, "wb").write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description="Draw the block's cells coloured by unit, with the macros outlined.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the same stage, for the connections")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for the sizes")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, placed = read_placement(args.def_file)
    missing = sorted({master for _, master, *_ in placed if master not in sizes and not PHYSICAL.match(master)})
    if missing:
        sys.exit(f"readme_picture: no LEF size for {', '.join(missing[:5])}")
    nets = read_connections(args.netlist)
    label, named = assign_units(placed, nets, set(args.macros))
    counts, slvt = draw(die, placed, sizes, set(args.macros), label, args.out, args.width)

    total = sum(counts.values())
    print(f"readme_picture: {args.out}, {total} cells, {named} of them named by their unit or clock tree")
    for index, (name, _, colour) in enumerate(UNITS):
        if counts[index]:
            print(f"readme_picture: #{colour:06x} {name}: {counts[index]} cells")
    print(f"readme_picture: #{SLVT_COLOUR:06x} SLVT cells ({SLVT_SUFFIX}), marked on top of their unit: {slvt} cells")

if __name__ == "__main__":
    main()
