#!/usr/bin/env python3
import argparse
import glob
import itertools
import math
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 4.0
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
FEED_PITCH = 40.0
FEED_OFFSET = 1.0
TOP_LAYER = "M7"
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
CHAINS = 8
FABRIC_CHAIN = 7
GRID_TOLERANCE = 0.002
SPARE_GROUP = re.compile(r"^spare_g(?P<group>\d+)_(?P<kind>[a-z0-9]+)_\d+$")
SPARE_MIX = {"flop": 2, "inv": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "ao22": 1, "xor2": 1,
             "buf2": 1, "buf4": 1, "tie": 2}
SPARE_REACH = 30.0
SPARE_AREA_PCT = 3.0

EXPECTED_SIDE = [
    (re.compile(r"^sh_"), "north"),
    (re.compile(r"^axi_"), "south"),
    (re.compile(r"^(ahb_|scan_|clk$|hclk$|rst_n$|hresetn$)"), "east"),
]

SLICE_BUSES = {
    "north": {"sh_wr_data": 64, "sh_ret_data": 64, "sh_wr_be": 8},
    "south": {"axi_rdata": 64, "axi_wdata": 64, "axi_wstrb": 8},
}

SYNC_STAGE = re.compile(r"^(?P<parent>(?:.*\.)?u_\w*(?:sync|rst))\.stage(?P<stage>[12])(?P<bit>\[\d+\])?(?:\$.*)?$")
BUS_BIT = re.compile(r"^(?P<bus>\w+)\[(?P<bit>\d+)\]$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.shapes = defaultdict(list)


def read_lef(path, masters, layers):
    with open(path) as handle:
        lines = handle.read().splitlines()
    master = None
    pin = None
    in_port = False
    current_layer = None
    layer_name = None
    properties = False
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "PROPERTYDEFINITIONS" or properties:
            properties = not (head == "END" and words[1:] == ["PROPERTYDEFINITIONS"])
            continue
        if master is None:
            if head == "LAYER" and len(words) == 2:
                layer_name = words[1]
                layers.setdefault(layer_name, None)
            elif head == "TYPE" and layer_name is not None:
                layers[layer_name] = words[1]
            elif head == "END" and len(words) == 2 and words[1] == layer_name:
                layer_name = None
            elif head == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            continue
        if head == "END" and len(words) == 2 and words[1] == master.name:
            master = None
            pin = None
        elif head == "CLASS" and pin is None:
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif head == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif head == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin is not None and head == "DIRECTION":
            master.pins[pin]["direction"] = words[1]
        elif pin is not None and head == "USE":
            master.pins[pin]["use"] = words[1]
        elif pin is not None and head == "PORT":
            in_port = True
        elif pin is not None and in_port and head == "LAYER":
            current_layer = words[1]
        elif pin is not None and in_port and head == "RECT":
            box = tuple(float(value) for value in words[1:5])
            master.shapes[pin].append((current_layer, box))
        elif pin is not None and head == "END" and len(words) == 1:
            in_port = False
        elif pin is not None and head == "END" and words[1] == pin:
            pin = None
            in_port = False


# def

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = defaultdict(list)
        self.layers_used = set()
        self.track_layers = set()


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    for chunk in body.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            yield words


def points(words, start):
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        found.append(words[index + 1:index + 3])
        index += 4
    return found, index


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design.units = float(units.group(1))
    scale = design.units
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if die:
        design.die = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design.rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    for track in re.finditer(r"^TRACKS\s+[XY]\s+.*LAYER\s+(\S+)", text, re.M):
        design.track_layers.add(track.group(1))

    body = section(text, "COMPONENTS")
    if body is not None:
        for words in statements(body):
            name = unescape(words[1])
            entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    entry["status"] = word
                    entry["x"] = int(words[index + 2]) / scale
                    entry["y"] = int(words[index + 3]) / scale
                    entry["orient"] = words[index + 5]
                elif word == "HALO" and words[index - 1] == "+":
                    offset = 2 if words[index + 1] == "SOFT" else 1
                    entry["halo"] = tuple(int(value) / scale for value in words[index + offset:index + offset + 4])
            design.components[name] = entry

    body = section(text, "PINS")
    if body is not None:
        for words in statements(body):
            name = unescape(words[1])
            entry = {"net": None, "layer": None, "box": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if words[index - 1] != "+":
                    continue
                if word == "NET":
                    entry["net"] = unescape(words[index + 1])
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    corners, _ = points(words, index + 2)
                    entry["box"] = tuple(int(value) / scale for pair in corners for value in pair)
                elif word in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
                    entry["x"] = int(words[index + 2]) / scale
                    entry["y"] = int(words[index + 3]) / scale
                    entry["orient"] = words[index + 5]
            for index, word in enumerate(words):
                if word == "LAYER":
                    design.layers_used.add(words[index + 1])
            design.pins[name] = entry

    body = section(text, "NETS")
    if body is not None:
        for words in statements(body):
            name = unescape(words[1])
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            design.nets[name] = connections
            for position, word in enumerate(words[index:], index):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                    design.layers_used.add(words[position + 1])

    body = section(text, "SPECIALNETS")
    if body is not None:
        for words in statements(body):
            name = unescape(words[1])
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
                    layer = words[index + 1]
                    design.layers_used.add(layer)
                    width = int(words[index + 2]) / scale
                    cursor = index + 3
                    while cursor < len(words) and words[cursor] == "+":
                        cursor += 3
                    corners, cursor = points(words, cursor)
                    if len(corners) == 2:
                        (x0, y0), (x1, y1) = corners
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
                        half = width / 2
                        if x0 == x1:
                            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                        else:
                            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                        design.special[name].append((layer, box))
                    index = cursor
                    continue
                if word == "RECT" and words[index - 1] == "+":
                    layer = words[index + 1]
                    design.layers_used.add(layer)
                    corners, cursor = points(words, index + 2)
                    box = tuple(int(value) / scale for pair in corners for value in pair)
                    design.special[name].append((layer, box))
                    index = cursor
                    continue
                index += 1

    via_body = section(text, "VIAS")
    if via_body is not None:
        for layer in re.findall(r"\+\s*(?:RECT|LAYERS)\s+(\S+)(?:\s+(\S+)\s+(\S+))?", via_body):
            design.layers_used.update(word for word in layer if word and not word.startswith("("))
    return design


# geometry

def placed_box(entry, master):
    width, height = master.width, master.height
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def on_grid(value, pitch):
    remainder = value % pitch
    return min(remainder, pitch - remainder) < GRID_TOLERANCE


def pin_edge(master):
    boxes = [box for pin, shapes in master.shapes.items()
             if master.pins[pin]["use"] not in ("POWER", "GROUND") for _, box in shapes]
    if not boxes:
        return None
    centre_x = statistics.mean((box[0] + box[2]) / 2 for box in boxes)
    centre_y = statistics.mean((box[1] + box[3]) / 2 for box in boxes)
    gaps = {"west": centre_x, "east": master.width - centre_x, "south": centre_y, "north": master.height - centre_y}
    return min(gaps, key=gaps.get)


def oriented_edge(edge, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient == "N":
        return edge
    if orient == "FN":
        return flip_x.get(edge, edge)
    if orient == "FS":
        return flip_y.get(edge, edge)
    if orient == "S":
        return flip_y.get(flip_x.get(edge, edge), flip_x.get(edge, edge))
    return None


def pin_side(pin, die):
    box = pin["box"] or (0, 0, 0, 0)
    x = pin["x"] + (box[0] + box[2]) / 2
    y = pin["y"] + (box[1] + box[3]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(gaps, key=gaps.get)
    return (side if gaps[side] < 1.0 else None), x, y


# netlist

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                    self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                master = self.master(instance)
                if master is None or master.pins.get(pin, {}).get("direction") != "OUTPUT":
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        entry = self.design.components.get(instance)
        return self.masters.get(entry["master"]) if entry else None

    def master_name(self, instance):
        entry = self.design.components.get(instance)
        return entry["master"] if entry else ""

    # An idle spare flop has its clock and other inputs on nets that tie cells alone drive, and its outputs
    # open. It is known by these connections, not by its name, so a spare put to use counts as a register.
    def tie_net(self, net):
        drivers = []
        for instance, pin in self.design.nets.get(net, []):
            master = self.master(instance) if instance != "PIN" else None
            if master is None or pin not in master.pins:
                return False
            if master.pins[pin]["direction"] != "INPUT":
                drivers.append(master.name)
        return bool(drivers) and all(re.match(r"^TIE(LO|HI)", name) for name in drivers)

    def in_use(self, instance):
        master = self.master(instance)
        if master is None:
            return "no LEF for %s" % self.master_name(instance)
        for pin, info in sorted(master.pins.items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = self.net_of.get((instance, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    return "%s is open" % pin
                if not self.tie_net(net):
                    return "%s is on %s, which no tie cell drives" % (pin, net)
            elif net is not None and self.loads.get(net):
                return "%s drives %s" % (pin, net)
        return None

    def idle_flops(self):
        return {name for name, entry in self.design.components.items()
                if re.match(r"^(DFF|SDF)", entry["master"]) and self.in_use(name) is None}

    def is_repeater(self, instance):
        return re.match(r"^(BUF|INV|HB|CKINV)", self.master_name(instance)) is not None

    def sinks(self, net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance != "PIN" and self.is_repeater(instance):
                    following = self.net_of.get((instance, "Y"))
                    if following:
                        queue.append(following)
                    continue
                found.append((instance, pin))
        return found

    def clock_domains(self):
        domain = {}
        for clock in ("clk", "hclk"):
            net = self.port_net.get(clock)
            queue = [net] if net else []
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.loads.get(current, []):
                    if instance == "PIN":
                        continue
                    name = self.master_name(instance)
                    if self.is_repeater(instance):
                        following = self.net_of.get((instance, "Y"))
                    elif name.startswith("ICG") and pin == "CLK":
                        following = self.net_of.get((instance, "GCLK"))
                    else:
                        domain.setdefault(instance, set()).add(clock)
                        continue
                    if following:
                        queue.append(following)
        return domain


# checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail):
        if faults:
            self.failed += 1
            shown = faults[:8]
            more = " and %d more" % (len(faults) - len(shown)) if len(faults) > len(shown) else ""
            print("FAIL %s: %s%s" % (name, "; ".join(shown), more))
        else:
            self.passed += 1
            print("PASS %s: %s" % (name, detail))


def macros_of(design, masters):
    return {name: entry for name, entry in design.components.items()
            if masters.get(entry["master"]) and masters[entry["master"]].kind.startswith("BLOCK")}


def check_outline(report, floorplan, settings):
    faults = []
    if floorplan.die is None:
        report.result("aspect_ratio", ["the floorplan has no DIEAREA"], "")
        return
    width = floorplan.die[2] - floorplan.die[0]
    height = floorplan.die[3] - floorplan.die[1]
    ratio = width / height
    if abs(ratio - TARGET_ASPECT) > ASPECT_TOLERANCE * TARGET_ASPECT:
        faults.append("die %.3f x %.3f um is %.3f:1, not %.1f:1" % (width, height, ratio, TARGET_ASPECT))
    for key, measured in (("die_width", width), ("die_height", height)):
        if key not in settings:
            faults.append("the flow's settings give no %s" % key)
        elif abs(settings[key] - measured) > GRID_TOLERANCE:
            faults.append("%s is %.3f in the settings and %.3f in the floorplan" % (key, settings[key], measured))
    report.result("aspect_ratio", faults, "die %.3f x %.3f um, %.3f:1" % (width, height, ratio))


def check_utilization(report, floorplan, masters):
    if not floorplan.rows:
        report.result("utilization", ["the floorplan has no rows"], "")
        return
    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[1] for row in floorplan.rows))
    missing = sorted({entry["master"] for entry in floorplan.components.values() if entry["master"] not in masters})
    if missing:
        report.result("utilization", ["no LEF for %s" % ", ".join(missing[:5])], "")
        return
    heights = sorted({row[1] for row in floorplan.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        report.result("utilization", ["the floorplan has a single row"], "")
        return
    core = (core[0], core[1], core[2], heights[-1] + min(steps))
    cells = 0.0
    blocks = 0.0
    for entry in floorplan.components.values():
        master = masters[entry["master"]]
        if master.kind.startswith("BLOCK"):
            blocks += master.width * master.height
        elif master.kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cells += master.width * master.height
    utilization = 100.0 * (cells + blocks) / area(core)
    detail = "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" % (utilization, cells, blocks, area(core))
    faults = []
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append("%s, outside %.0f +/- %.0f%%" % (detail, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))
    report.result("utilization", faults, detail)


def check_keepouts(report, placed, masters, settings):
    macros = macros_of(placed, masters)
    faults = []
    zones = {}
    default = None
    if "halo_x" in settings and "halo_y" in settings:
        default = (settings["halo_x"], settings["halo_y"], settings["halo_x"], settings["halo_y"])
    for name, entry in sorted(macros.items()):
        if entry["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        box = placed_box(entry, masters[entry["master"]])
        halo = entry["halo"] or default
        if halo is None or min(halo) <= 0:
            faults.append("%s has no keep-out on every side" % name)
            continue
        zones[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if macros[first]["x"] is None or macros[second]["x"] is None:
                continue
            if overlaps(placed_box(macros[first], masters[macros[first]["master"]]),
                        placed_box(macros[second], masters[macros[second]["master"]])):
                faults.append("%s overlaps %s" % (first, second))
    intruders = 0
    example = None
    for name, entry in placed.components.items():
        master = masters.get(entry["master"])
        if master is None or master.kind.startswith("BLOCK") or entry["x"] is None:
            continue
        box = placed_box(entry, master)
        for macro, zone in zones.items():
            if overlaps(box, zone):
                intruders += 1
                example = example or "%s in the keep-out of %s" % (name, macro)
                break
    if intruders:
        faults.append("%d cells lie in macro keep-outs (%s)" % (intruders, example))
    report.result("keepouts", faults, "%d macros, no cell within their keep-outs" % len(zones))


def check_macros(report, reference, placed, masters, settings):
    faults = []
    macros = macros_of(placed, masters)
    if not macros:
        report.result("macro_orientation", ["the placed design has no macros"], "")
        return
    before = macros_of(reference, masters)
    grid_x = settings.get("grid_x")
    grid_y = settings.get("grid_y")
    origin_x, origin_y = placed.die[0], placed.die[1]
    if grid_x is None or grid_y is None:
        faults.append("the flow's settings give no macro grid")
    for name, entry in sorted(macros.items()):
        if entry["orient"] not in ("N", "FN", "S", "FS"):
            faults.append("%s is turned to %s" % (name, entry["orient"]))
        if entry["status"] != "FIXED":
            faults.append("%s is %s, not FIXED" % (name, entry["status"]))
        start = before.get(name)
        if start is None:
            faults.append("%s was not placed by the macro stage" % name)
        elif (start["x"], start["y"], start["orient"]) != (entry["x"], entry["y"], entry["orient"]):
            faults.append("%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" % (
                name, start["x"], start["y"], start["orient"], entry["x"], entry["y"], entry["orient"]))
        if grid_x and grid_y and not (on_grid(entry["x"] - origin_x, grid_x) and on_grid(entry["y"] - origin_y, grid_y)):
            faults.append("%s at (%.3f, %.3f) is off the %.3f x %.3f grid" % (name, entry["x"], entry["y"], grid_x, grid_y))

    # pins of each pair of way macros face the channel between them
    banks = defaultdict(list)
    for name, entry in macros.items():
        if entry["master"] == "fakeram_256x64":
            banks[round(entry["y"], 3)].append(name)
    pairs = 0
    for row, names in sorted(banks.items()):
        names.sort(key=lambda name: macros[name]["x"])
        edge = pin_edge(masters["fakeram_256x64"])
        for west, east in zip(names[::2], names[1::2]):
            west_box = placed_box(macros[west], masters["fakeram_256x64"])
            east_box = placed_box(macros[east], masters["fakeram_256x64"])
            west_edge = oriented_edge(edge, macros[west]["orient"])
            east_edge = oriented_edge(edge, macros[east]["orient"])
            if (west_edge, east_edge) != ("east", "west"):
                faults.append("%s and %s have pins on their %s and %s sides, not facing each other" % (
                    west, east, west_edge, east_edge))
            elif east_box[0] - west_box[2] < 1.0:
                faults.append("%s and %s face each other with no channel between them" % (west, east))
            pairs += 1
        if len(names) % 2:
            faults.append("way macros at y = %.3f do not form pairs" % row)
    if pairs != 8:
        faults.append("%d facing pairs of way macros, not 8" % pairs)
    report.result("macro_orientation", faults,
                  "%d macros fixed where the macro stage put them, on its grid, %d way pairs facing their channels" % (len(macros), pairs))


def check_pins(report, placed):
    faults = []
    if placed.die is None or not placed.pins:
        report.result("pin_sides", ["the placed design has no die or no pins"], "")
        return
    positions = {}
    counts = defaultdict(int)
    for name, pin in sorted(placed.pins.items()):
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        side, x, y = pin_side(pin, placed.die)
        positions[name] = x
        expected = next((want for pattern, want in EXPECTED_SIDE if pattern.match(name)), None)
        if expected is None:
            faults.append("%s belongs to no interface" % name)
        elif side != expected:
            faults.append("%s is on the %s side, not %s" % (name, side or "no", expected))
        else:
            counts[side] += 1

    # data bits above their slice, control above the spine
    for edge, buses in SLICE_BUSES.items():
        prefix = "sh_" if edge == "north" else "axi_"
        slices = defaultdict(list)
        control = []
        for name, x in positions.items():
            if not name.startswith(prefix):
                continue
            match = BUS_BIT.match(name)
            if match and match.group("bus") in buses:
                slices[int(match.group("bit")) // buses[match.group("bus")]].append(x)
            else:
                control.append(x)
        if sorted(slices) != [0, 1, 2, 3] or not control:
            faults.append("the %s edge lacks slice data or control pins" % edge)
            continue
        for index in range(3):
            if max(slices[index]) > min(slices[index + 1]):
                faults.append("%s data of slices %d and %d are not in order from west to east" % (edge, index, index + 1))
        if not (max(slices[1]) < min(control) and max(control) < min(slices[2])):
            faults.append("%s control pins are not between slices 1 and 2" % edge)
    report.result("pin_sides", faults, ", ".join("%d %s" % (counts[side], side) for side in ("north", "south", "east")))


def check_chains(report, placed, masters):
    netlist = Netlist(placed, masters)
    faults = []
    idle = netlist.idle_flops()
    print("scan_chains: %d idle spare flops exempt (clock and inputs on tie nets, outputs open)" % len(idle))
    flops = {name for name, entry in placed.components.items()
             if re.match(r"^(DFF|SDF)", entry["master"]) and name not in idle}
    scan_flops = {name for name in flops if placed.components[name]["master"].startswith("SDF")}
    plain = sorted(flops - scan_flops)
    if plain:
        faults.append("%d flops have no scan input (%s)" % (len(plain), plain[0]))
    if not scan_flops:
        report.result("scan_chains", faults or ["the placed design has no scan flops"], "")
        return
    domains = netlist.clock_domains()
    chained = {}
    lengths = []
    for chain in range(CHAINS):
        source = "scan_in[%d]" % chain
        target = "scan_out[%d]" % chain
        clock = "hclk" if chain == FABRIC_CHAIN else "clk"
        net = netlist.port_net.get(source)
        length = 0
        while True:
            if net is None:
                faults.append("chain %d is open after %d flops" % (chain, length))
                break
            steps = [sink for sink in netlist.sinks(net)
                     if (sink[0] in scan_flops and sink[1] == "SI") or sink == ("PIN", target)]
            others = [sink for sink in netlist.sinks(net) if sink[0] == "PIN" and sink[1].startswith("scan_out")
                      and sink[1] != target]
            if others:
                faults.append("chain %d reaches %s" % (chain, others[0][1]))
                break
            if not steps:
                faults.append("chain %d stops after %d flops" % (chain, length))
                break
            if len(steps) > 1:
                faults.append("chain %d forks into %d stages after %d flops" % (chain, len(steps), length))
                break
            instance, pin = steps[0]
            if instance == "PIN":
                break
            if instance in chained:
                faults.append("%s is in chains %d and %d" % (instance, chained[instance], chain))
                break
            chained[instance] = chain
            length += 1
            if domains.get(instance) != {clock}:
                faults.append("%s in chain %d is clocked by %s, not %s" % (
                    instance, chain, "/".join(sorted(domains.get(instance, {"nothing"}))), clock))
            net = netlist.net_of.get((instance, "QN")) or netlist.net_of.get((instance, "Q"))
        lengths.append(length)
    missing = sorted(scan_flops - set(chained))
    if missing:
        faults.append("%d scan flops are in no chain (%s)" % (len(missing), missing[0]))

    # a synchronizer's first stage feeds its second stage and the scan path, never a port or other logic
    stages = {}
    for name in flops:
        match = SYNC_STAGE.match(name)
        if match:
            stages[(match.group("parent"), match.group("stage"), match.group("bit") or "")] = name
    first_stages = 0
    for (parent, stage, bit), name in sorted(stages.items()):
        if stage != "1":
            continue
        first_stages += 1
        second = stages.get((parent, "2", bit))
        output = netlist.net_of.get((name, "QN")) or netlist.net_of.get((name, "Q"))
        sinks = netlist.sinks(output) if output else []
        others = sorted({"%s/%s" % sink for sink in sinks
                         if sink[0] != second and not (sink[0] in scan_flops and sink[1] == "SI")})
        if second is None or second not in {sink[0] for sink in sinks}:
            faults.append("synchronizer stage %s does not feed its second stage" % name)
        if others:
            faults.append("synchronizer stage %s also feeds %s" % (name, ", ".join(others)))
    if not first_stages:
        faults.append("no synchronizer first stage was found")

    # scan_en reaches every scan flop
    enable = netlist.port_net.get("scan_en")
    reached = {sink[0] for sink in netlist.sinks(enable) if sink[1] == "SE"} if enable else set()
    unreached = sorted(scan_flops - reached)
    if unreached:
        faults.append("scan_en does not reach %d scan flops (%s)" % (len(unreached), unreached[0]))
    report.result("scan_chains", faults, "%d chains of %s flops, %d synchronizers kept whole" % (
        CHAINS, "/".join(str(length) for length in lengths), first_stages))


def check_spares(report, placed, masters):
    netlist = Netlist(placed, masters)
    faults = []
    groups = defaultdict(lambda: defaultdict(int))
    centres = defaultdict(list)
    spare_area = 0.0
    cell_area = 0.0
    for name, entry in placed.components.items():
        master = masters.get(entry["master"])
        if master is None:
            faults.append("no LEF for %s" % entry["master"])
            continue
        if master.kind.startswith("BLOCK") or re.match(r"^(TAPCELL|FILLER|DECAP)", entry["master"]):
            continue
        cell_area += master.width * master.height
        if not name.startswith("spare_"):
            continue
        match = SPARE_GROUP.match(name)
        if not match:
            faults.append("%s does not follow the spare names" % name)
            continue
        spare_area += master.width * master.height
        groups[match.group("group")][match.group("kind")] += 1
        box = placed_box(entry, master)
        centres[match.group("group")].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if entry.get("status") != "FIXED":
            faults.append("%s is %s, not FIXED" % (name, entry.get("status")))
        for pin, info in master.pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = netlist.net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                if match.group("kind") == "tie":
                    continue
                if net is not None and netlist.loads.get(net):
                    faults.append("%s/%s drives %s" % (name, pin, net))
                continue
            drivers = [instance for instance, _ in placed.nets.get(net, [])
                       if instance != "PIN" and SPARE_GROUP.match(instance)
                       and SPARE_GROUP.match(instance).group("kind") == "tie"
                       and placed.components[instance]["master"].startswith("TIELO")] if net else []
            if not drivers:
                faults.append("%s/%s is not tied low by a spare tie cell" % (name, pin))
    if not groups:
        report.result("spare_cells", ["the placed design has no spare cells"], "")
        return
    for group, kinds in sorted(groups.items()):
        if dict(kinds) != SPARE_MIX:
            faults.append("group %s holds %s" % (group, ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    sites = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
             for points in centres.values()]
    reach = 0.0
    farthest = None
    registers = 0
    idle = netlist.idle_flops()
    for name, entry in placed.components.items():
        if not entry["master"].startswith("SDF") or name in idle:
            continue
        registers += 1
        box = placed_box(entry, masters[entry["master"]])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - sx) + abs(y - sy) for sx, sy in sites)
        if distance > reach:
            reach, farthest = distance, name
    if reach > SPARE_REACH:
        faults.append("%s lies %.1f um from the nearest spare group" % (farthest, reach))
    share = 100.0 * spare_area / cell_area if cell_area else 100.0
    if share > SPARE_AREA_PCT:
        faults.append("spare cells take %.2f%% of the standard-cell area" % share)
    report.result("spare_cells", faults, "%d groups, %.1f um2 (%.2f%% of %.1f um2), every one of %d registers within %.1f um "
                  "of a group (%s), %d idle spare flops exempt (clock and inputs on tie nets, outputs open)" % (
                      len(groups), spare_area, share, cell_area, registers, reach, farthest, len(idle)))


def check_layers(report, placed, kit_lef, flow_dir):
    faults = []
    layers = {}
    try:
        read_lef(kit_lef, {}, layers)
    except OSError as error:
        faults.append("can't read the kit's LEF: %s" % error)
    left = sorted(set(layers) & REMOVED_LAYERS)
    if left:
        faults.append("the kit's LEF still has %s" % ", ".join(left))
    routing = [name for name, kind in layers.items() if kind == "ROUTING"]
    if not routing:
        faults.append("the kit's LEF has no routing layers")
    elif routing[-1] != TOP_LAYER:
        faults.append("the kit's top routing layer is %s" % routing[-1])
    used = sorted((placed.layers_used | placed.track_layers) & REMOVED_LAYERS)
    if used:
        faults.append("the placed design uses %s" % ", ".join(used))
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.search(r"set_routing_layers\b.*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", line)
                if match:
                    settings.append((os.path.basename(path), match.group(2)))
    if not settings:
        faults.append("no flow script sets the signal routing layers")
    for name, top in settings:
        if top != TOP_LAYER:
            faults.append("%s routes signals up to %s" % (name, top))
    report.result("routing_layers", faults, "kit and design end at %s, %d routing settings checked" % (TOP_LAYER, len(settings)))


# Both nets share the package's one array of sites, 40 um apart and centred on the die. A point may sit
# off its site's centre by up to FEED_OFFSET, on a strap of its net.
def feed_sites(die):
    west, south, east, north = die
    columns = int(math.floor((east - west) / FEED_PITCH)) + 1
    rows = int(math.floor((north - south) / FEED_PITCH)) + 1
    first_x = west + (east - west - FEED_PITCH * (columns - 1)) / 2
    first_y = south + (north - south - FEED_PITCH * (rows - 1)) / 2
    return [(first_x + FEED_PITCH * column, first_y + FEED_PITCH * row) for column in range(columns) for row in range(rows)]


def check_feeds(report, placed, sources_path):
    faults = []
    try:
        with open(sources_path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        report.result("feed_points", ["can't read %s: %s" % (sources_path, error)], "")
        return
    if placed.die is None:
        report.result("feed_points", ["the placed design has no die area"], "")
        return
    sites = feed_sites(placed.die)
    counts = []
    points = []
    for net in ("VDD", "VSS"):
        feeds = sources.get(net, [])
        if not feeds:
            faults.append("%s has no feed points" % net)
            continue
        straps = [box for layer, box in placed.special.get(net, []) if layer == TOP_LAYER]
        if not straps:
            faults.append("%s has no %s straps" % (net, TOP_LAYER))
        for layer, x, y in feeds:
            points.append((net, x, y))
            if layer != TOP_LAYER:
                faults.append("%s feed at (%.3f, %.3f) is on %s" % (net, x, y, layer))
            elif not any(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3 for box in straps):
                faults.append("%s feed at (%.3f, %.3f) is on no %s strap of its net" % (net, x, y, TOP_LAYER))
            offset = min(math.hypot(x - site_x, y - site_y) for site_x, site_y in sites)
            if offset > FEED_OFFSET + 1e-3:
                faults.append("%s feed at (%.3f, %.3f) is %.3f um from the nearest site of the %.0f um array" % (
                    net, x, y, offset, FEED_PITCH))
        counts.append("%s %d" % (net, len(feeds)))
    close = 0
    for (net_a, x_a, y_a), (net_b, x_b, y_b) in itertools.combinations(points, 2):
        distance = math.hypot(x_a - x_b, y_a - y_b)
        if distance < FEED_PITCH - 1e-3:
            close += 1
            if close <= 4:
                faults.append("%s (%.3f, %.3f) and %s (%.3f, %.3f) are %.3f um apart, under %.0f" % (
                    net_a, x_a, y_a, net_b, x_b, y_b, distance, FEED_PITCH))
    if close > 4:
        faults.append("%d more pairs of feed points under %.0f um apart" % (close - 4, FEED_PITCH))
    report.result("feed_points", faults, "%s feed points on %d sites of one %.0f um array, at least %.0f um apart, each on "
                  "an %s strap of its net" % (" and ".join(counts), len(sites), FEED_PITCH, FEED_PITCH, TOP_LAYER))


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
    return settings


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--macros", required=True, help="DEF written by the macro placement stage")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--sources", default="signoff/crummock_cc.sources.toml")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    masters = {}
    layers = {}
    lefs = [os.path.join(args.kit, "tech.lef")] + (args.lef or sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")) +
        [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]))
    try:
        for path in lefs:
            read_lef(path, masters, layers)
        floorplan = read_def(args.floorplan)
        macros = read_def(args.macros)
        placed = read_def(args.placed)
        settings = read_settings(args.settings or [os.path.join(args.flow, "geometry.tcl"), os.path.join(args.flow, "macros.tcl")])
    except OSError as error:
        print("FAIL inputs: %s" % error)
        print("check_floorplan: 0 passed, 1 failed")
        return 1

    checks = [
        ("aspect_ratio", check_outline, (floorplan, settings)),
        ("utilization", check_utilization, (floorplan, masters)),
        ("keepouts", check_keepouts, (placed, masters, settings)),
        ("macro_orientation", check_macros, (macros, placed, masters, settings)),
        ("pin_sides", check_pins, (placed,)),
        ("scan_chains", check_chains, (placed, masters)),
        ("spare_cells", check_spares, (placed, masters)),
        ("routing_layers", check_layers, (placed, os.path.join(args.kit, "tech.lef"), args.flow)),
        ("feed_points", check_feeds, (placed, args.sources)),
    ]
    for name, check, inputs in checks:
        try:
            check(report, *inputs)
        except Exception as error:
            report.result(name, ["the check stopped: %s: %s" % (type(error).__name__, error)], "")
    print("check_floorplan: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
