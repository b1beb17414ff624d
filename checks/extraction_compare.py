#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

UNITS_C = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
UNITS_R = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
UNITS_T = {"PS": 1e-3, "NS": 1.0, "US": 1e3}
BANDS = [(0.0, 5.0), (5.0, 20.0), (20.0, 100.0), (100.0, float("inf"))]
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Refusal(Exception):
    pass


def fail(message):
    print(f"FAIL extraction_compare: {message}")
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        raise Refusal(f"no file {path} ({what})")
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Refusal(f"can't read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


def band_label(low, high):
    return f"signal, {low:g} um and more" if high == float("inf") else f"signal, {low:g} to {high:g} um"


# technology

def read_lef(path):
    text = read_text(path, "technology LEF")
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
        body = match.group(2)
        kind = re.search(r"^\s*TYPE (\S+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        values = {}
        for key in ("WIDTH", "SPACING", "THICKNESS"):
            found = re.search(rf"^\s*{key} ([\d.]+)\s*;", body, re.M)
            values[key.lower()] = float(found.group(1)) if found else None
        pitch = re.search(r"^\s*PITCH ([\d. ]+);", body, re.M)
        values["pitch"] = pitch.group(1).strip() if pitch else None
        layers.append(dict(values, name=match.group(1), kind=kind.group(1)))
    if not any(layer["kind"] == "ROUTING" for layer in layers):
        raise Refusal(f"{path} holds no routing layer")
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.S | re.M):
        vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+)\s*;", match.group(2), re.M)
    return layers, vias


# extraction rules: the first model's tables by metal, layer below and layer above

def read_rules(path):
    text = read_text(path, "extraction rules")
    count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not count:
        raise Refusal(f"{path} gives no LayerCount")
    end = text.find("END DensityModel")
    if end < 0:
        raise Refusal(f"{path} has no END DensityModel")
    tables = {}
    pattern = re.compile(r"^Metal (\d+) (OVER|UNDER) (\d+)(?: UNDER (\d+))?\s*\nDIST count (\d+) width ([\d.]+)\s*\n"
                         r"(.*?)^END DIST", re.S | re.M)
    for match in pattern.finditer(text, 0, end):
        metal, kind, first, second = int(match.group(1)), match.group(2), int(match.group(3)), match.group(4)
        if kind == "OVER":
            key = (metal, first, int(second) if second else None)
        else:
            key = (metal, None, first)
        if key in tables:
            continue
        rows = []
        for line in match.group(7).strip().splitlines():
            try:
                rows.append(tuple(float(word) for word in line.split()[:3]))
            except ValueError:
                raise Refusal(f"{path}: unparsed row '{line.strip()}' under Metal {metal} {kind} {first}")
        if len(rows) != int(match.group(5)):
            raise Refusal(f"{path}: Metal {metal} {kind} {first} gives {len(rows)} rows, not {match.group(5)}")
        tables[key] = rows
    if not tables:
        raise Refusal(f"{path} holds no DIST table")
    return int(count.group(1)), tables


def rules_per_length(rows, spacing):
    # fF/um with neighbours on both sides at this spacing, and with none, rows interpolated linearly
    spacings = [row[0] for row in rows]
    coupling = numpy.interp(spacing, spacings, [row[1] for row in rows])
    ground = numpy.interp(spacing, spacings, [row[2] for row in rows])
    return 2e3 * (coupling + ground), 2e3 * rows[-1][2]


# layout

class DefNet:
    __slots__ = ("use", "rule", "pins", "macro_pins", "lengths", "vias", "routed")

    def __init__(self, use="SIGNAL"):
        self.use = use
        self.rule = None
        self.pins = 0
        self.macro_pins = 0
        self.lengths = defaultdict(float)
        self.vias = defaultdict(int)
        self.routed = False


def read_def(path, routing, cuts, lef_vias, macro_masters):
    text = read_text(path, "layout DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Refusal(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    vias = dict(lef_vias)
    block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if block:
        for statement in block.group(1).split(";"):
            words = statement.split()
            if len(words) < 2:
                continue
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            vias[words[1]] = list(named.groups()) if named else re.findall(r"\+ RECT (\S+)", statement)
    via_layers = {}
    for name, layers in vias.items():
        cut = [layer for layer in layers if layer in cuts]
        if cut:
            via_layers[name] = (cut[0], [layer for layer in layers if layer in routing])

    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        raise Refusal(f"{path} has no COMPONENTS section")
    macros = set()
    for line in block.group(1).splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "-" and words[2] in macro_masters:
            macros.add(plain(words[1]))

    nets = {}
    block = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if block:
        for statement in block.group(1).split(";\n"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                use = re.search(r"\+ USE (\S+)", statement)
                nets[plain(words[1])] = DefNet(use.group(1) if use else "SPECIAL")

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Refusal(f"{path} has no NETS section")
    first_line = text.count("\n", 0, start) + 2
    net = layer = point = None
    number = first_line

    def refuse(reason):
        raise Refusal(f"{path}:{number}: {reason}")

    def closing(words, index, sizes):
        close = words.index(")", index) if ")" in words[index:] else -1
        if close - index not in sizes:
            refuse("unparsed point or connection")
        return close

    for number, line in enumerate(text[start + 1:end].splitlines()[1:], first_line + 1):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(words):
            word = words[index]
            if net is None:
                if word != "-" or index + 1 >= len(words):
                    refuse(f"unparsed word '{word}' outside a net statement")
                net = DefNet()
                nets[plain(words[index + 1])] = net
                layer = point = None
                index += 2
            elif word == ";":
                net = None
                index += 1
            elif word == "(" and layer is None:
                close = closing(words, index, (3,))
                net.pins += 1
                if plain(words[index + 1]) in macros:
                    net.macro_pins += 1
                index = close + 1
            elif word == "+":
                keyword = words[index + 1] if index + 1 < len(words) else ""
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    net.routed = True
                    layer, point = (words[index + 2] if index + 2 < len(words) else ""), None
                    if layer not in routing:
                        refuse(f"unknown routing layer '{layer}'")
                    index += 3
                elif keyword == "USE":
                    net.use = words[index + 2]
                    index += 3
                elif keyword == "NONDEFAULTRULE":
                    net.rule = words[index + 2]
                    index += 3
                elif keyword in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "SHIELDNET", "FIXEDBUMP"):
                    index += 3
                else:
                    refuse(f"unparsed net attribute '+ {keyword}'")
            elif word == "NEW":
                if index + 1 >= len(words) or words[index + 1] not in routing:
                    refuse("NEW without a known routing layer")
                layer, point = words[index + 1], None
                index += 2
            elif layer is None:
                refuse(f"unparsed word '{word}'")
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "VIRTUAL":
                point = None
                index += 1
            elif word == "(":
                close = closing(words, index, (3, 4))
                try:
                    x = point[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = point[1] if words[index + 2] == "*" else int(words[index + 2])
                except (TypeError, ValueError):
                    refuse("unparsed routing point")
                if point is not None:
                    net.lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                # a patch counts by its long side
                if index + 6 >= len(words) or words[index + 1] != "(" or words[index + 6] != ")":
                    refuse("unparsed RECT")
                try:
                    left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                except ValueError:
                    refuse("unparsed RECT")
                net.lengths[layer] += max(abs(right - left), abs(top - bottom)) / scale
                index += 7
            elif word in via_layers:
                cut, metals = via_layers[word]
                net.vias[cut] += 1
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
            else:
                refuse(f"unparsed word '{word}' in the wiring of a net")
    if net is not None:
        raise Refusal(f"{path}: the last net statement has no end")
    return nets


# parasitics

class SpefNet:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors", "pin_ground")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0
        self.pin_ground = 0.0


def read_spef(path):
    text = read_text(path, "SPEF")
    header = {}
    names = {}
    nets = {}
    pairs = defaultdict(int)
    smallest = float("inf")
    section = "header"
    net = net_name = part = None

    def refuse(number, line):
        raise Refusal(f"{path}:{number}: unparsed line '{line.strip()[:100]}'")

    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        key = words[0]
        if section != "nets":
            if key == "*D_NET":
                section = "nets"
            elif key == "*NAME_MAP":
                section = "names"
                continue
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            elif section == "header" and key.startswith("*") and len(words) >= 2:
                header[key[1:]] = " ".join(words[1:])
                continue
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = plain(words[1])
                continue
            elif section == "ports" and len(words) >= 2:
                continue
            else:
                refuse(number, line)
        if key == "*D_NET":
            if net is not None or len(words) != 3:
                refuse(number, line)
            net_name = names.get(words[1], plain(words[1]))
            if words[1].startswith("*") and words[1] not in names:
                refuse(number, line)
            try:
                net = SpefNet(float(words[2]))
            except ValueError:
                refuse(number, line)
            if net_name in nets:
                raise Refusal(f"{path}:{number}: net {net_name} is given twice")
            nets[net_name] = net
            part = None
        elif net is None:
            refuse(number, line)
        elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            part = key
        elif key == "*END":
            net = None
        elif part == "*CONN" and key in ("*I", "*P", "*N") and len(words) >= 2:
            pass
        elif part == "*CAP" and len(words) == 3:
            try:
                value = float(words[2])
            except ValueError:
                refuse(number, line)
            net.ground += value
            base, colon, _ = words[1].partition(":")
            if not colon or names.get(base, plain(base)) != net_name:
                net.pin_ground += value
        elif part == "*CAP" and len(words) == 4:
            try:
                value = float(words[3])
            except ValueError:
                refuse(number, line)
            net.coupling += value
            smallest = min(smallest, value)
            pairs[(min(words[1], words[2]), max(words[1], words[2]), words[3])] += 1
        elif part == "*RES" and len(words) == 4:
            try:
                net.resistance += float(words[3])
            except ValueError:
                refuse(number, line)
            net.resistors += 1
        elif part == "*INDUC" and len(words) == 4:
            pass
        else:
            refuse(number, line)
    if net is not None:
        raise Refusal(f"{path}: the last net, {net_name}, has no *END")
    if not nets:
        raise Refusal(f"{path} holds no *D_NET")

    scales = {}
    for field, table in (("C_UNIT", UNITS_C), ("R_UNIT", UNITS_R), ("T_UNIT", UNITS_T)):
        if field not in header:
            raise Refusal(f"{path} has no *{field} line")
        words = header[field].split()
        try:
            scales[field] = float(words[0]) * table[words[1].upper()]
        except (IndexError, ValueError, KeyError):
            raise Refusal(f"{path}: unknown *{field} '{header[field]}'")
    for item in nets.values():
        item.total *= scales["C_UNIT"]
        item.ground *= scales["C_UNIT"]
        item.coupling *= scales["C_UNIT"]
        item.pin_ground *= scales["C_UNIT"]
        item.resistance *= scales["R_UNIT"]
    listed = sum(pairs.values())
    return {
        "path": path,
        "header": header,
        "nets": nets,
        "coupling_entries": listed,
        "both_sides": sum(count for count in pairs.values() if count == 2) / listed if listed else 0.0,
        "smallest_coupling": smallest * scales["C_UNIT"] if listed else 0.0,
    }


# report

def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]

    def line(row):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(row, widths)))

    return "\n".join([line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows])


def ratio(first, second):
    return f"{first / second:.3f}" if second else "n/a"


def fit(matrix, values):
    if matrix.shape[0] < 10 * max(1, matrix.shape[1]):
        raise Refusal(f"too few nets ({matrix.shape[0]}) for a fit of {matrix.shape[1]} terms")
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    if rank < matrix.shape[1]:
        raise Refusal(f"the fit is singular (rank {rank} of {matrix.shape[1]})")
    residual = values - matrix @ solution
    spread = numpy.sum((values - values.mean()) ** 2)
    return solution, (1.0 - numpy.sum(residual ** 2) / spread) if spread > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF of the layout")
    parser.add_argument("--spef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--rules", help="extraction rules to set beside the fitted values")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that count as macros")
    parser.add_argument("--allow-missing", type=int, default=0,
                        help="routed nets of the DEF that either SPEF may lack")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--nets-out", help="tab-separated figures of every net found in both files")
    args = parser.parse_args()
    if args.names[0] == args.names[1]:
        fail(f"both files are named {args.names[0]}")

    try:
        layers, lef_vias = read_lef(args.lef)
        metals = [layer["name"] for layer in layers if layer["kind"] == "ROUTING"]
        cut_layers = [layer["name"] for layer in layers if layer["kind"] == "CUT"]
        rules = read_rules(args.rules) if args.rules else None
        layout = read_def(args.def_path, set(metals), set(cut_layers), lef_vias, set(args.macros))
        spefs = [read_spef(path) for path in args.spef]
    except Refusal as refusal:
        fail(str(refusal))
    first_name, second_name = args.names
    first, second = spefs

    print(f"layout {args.def_path}: {len(layout)} nets, {sum(net.routed for net in layout.values())} routed")
    for name, spef in zip(args.names, spefs):
        header = spef["header"]
        print(f"{name} {spef['path']}: {len(spef['nets'])} nets, program {header.get('PROGRAM', '?')} "
              f"{header.get('VERSION', '?')}, units T {header['T_UNIT']} C {header['C_UNIT']} "
              f"R {header['R_UNIT']}, design flow {header.get('DESIGN_FLOW', 'not given')}")

    # nets in one file and not the other
    unknown = [(name, key) for spef, name in zip(spefs, args.names) for key in spef["nets"] if key not in layout]
    if unknown:
        fail(f"{len(unknown)} nets of the SPEF files are not in the DEF, the first {unknown[0][1]} in {unknown[0][0]}")
    missing = [(name, key, net.routed) for spef, name in zip(spefs, args.names)
               for key, net in layout.items() if net.use not in SUPPLY_USES and key not in spef["nets"]]
    routed_missing = [item for item in missing if item[2]]
    print(f"nets of the DEF missing from a SPEF: {len(missing)}, {len(routed_missing)} of them routed "
          f"(allowance {args.allow_missing} routed)")
    for name in args.names:
        lacking = [item for item in missing if item[0] == name]
        if lacking:
            shown = ", ".join(item[1] + ("" if item[2] else " (unrouted)") for item in lacking[:5])
            print(f"  {name} lacks {len(lacking)}: {shown}{' ...' if len(lacking) > 5 else ''}")
    if len(routed_missing) > args.allow_missing:
        fail(f"{len(routed_missing)} routed nets are missing from one SPEF, the first {routed_missing[0][1]} "
             f"from {routed_missing[0][0]}, allowance {args.allow_missing}")
    common = sorted(set(first["nets"]) & set(second["nets"]))
    print(f"nets in both files: {len(common)}, in one only: {len(set(first['nets']) ^ set(second['nets']))}")
    print()

    # totals
    sums = []
    for spef in spefs:
        nets = spef["nets"].values()
        sums.append({
            "total": sum(net.total for net in nets),
            "ground": sum(net.ground for net in nets),
            "coupling": sum(net.coupling for net in nets),
            "pin": sum(net.pin_ground for net in nets),
            "resistance": sum(net.resistance for net in nets),
            "resistors": sum(net.resistors for net in nets),
            "entries": spef["coupling_entries"],
        })
    rows = []
    for field, label, form in (("total", "total capacitance (pF)", "{:.3f}"),
                               ("ground", "ground capacitance (pF)", "{:.3f}"),
                               ("coupling", "coupling capacitance (pF)", "{:.3f}"),
                               ("pin", "ground capacitance at pin nodes (pF)", "{:.3f}"),
                               ("resistance", "resistance (ohm)", "{:.0f}"),
                               ("resistors", "resistors", "{:d}"),
                               ("entries", "coupling entries", "{:d}")):
        rows.append([label, form.format(sums[0][field]), form.format(sums[1][field]),
                     ratio(sums[0][field], sums[1][field])])
    rows.append(["share of couplings listed by both nets", f"{first['both_sides']:.3f}",
                 f"{second['both_sides']:.3f}", ""])
    rows.append(["smallest coupling (fF)", f"{first['smallest_coupling'] * 1e3:.4f}",
                 f"{second['smallest_coupling'] * 1e3:.4f}", ""])
    print("totals over all nets of each file")
    print(table(rows, ["quantity", first_name, second_name, "ratio"]))
    unsummed = [sum(abs(net.total - net.ground - net.coupling) > 1e-3 * max(net.total, 1e-9)
                    for net in spef["nets"].values()) for spef in spefs]
    print(f"nets whose *D_NET total is not the sum of their capacitors: {unsummed[0]} in {first_name}, "
          f"{unsummed[1]} in {second_name}")
    print()

    # classes of nets
    classes = defaultdict(list)
    for key in common:
        net = layout[key]
        length = sum(net.lengths.values())
        if net.use in SUPPLY_USES:
            classes["supply nets"].append(key)
        elif net.use == "CLOCK":
            classes["clock nets"].append(key)
            if net.rule:
                classes["clock nets with a non-default rule"].append(key)
        else:
            for low, high in BANDS:
                if low <= length < high:
                    classes[band_label(low, high)].append(key)
        used = [metal for metal in metals if net.lengths.get(metal, 0.0) > 0]
        classes[f"top layer {used[-1] if used else 'none'}"].append(key)
        if net.macro_pins:
            classes["nets on macro pins"].append(key)
    order = ["clock nets", "clock nets with a non-default rule"] + [band_label(*band) for band in BANDS]
    order += [f"top layer {metal}" for metal in metals + ["none"]] + ["nets on macro pins", "supply nets"]
    rows = []
    for label in order:
        keys = classes.get(label, [])
        if not keys:
            continue
        totals = [sum(spef["nets"][key].total for key in keys) for spef in spefs]
        grounds = [sum(spef["nets"][key].ground for key in keys) for spef in spefs]
        couplings = [sum(spef["nets"][key].coupling for key in keys) for spef in spefs]
        length = sum(sum(layout[key].lengths.values()) for key in keys)
        rows.append([label, len(keys), f"{length:.0f}", f"{totals[0]:.3f}", f"{totals[1]:.3f}",
                     ratio(totals[0], totals[1]), f"{totals[0] - totals[1]:+.3f}",
                     f"{grounds[0]:.3f}/{grounds[1]:.3f}", f"{couplings[0]:.3f}/{couplings[1]:.3f}"])
    print("capacitance by class of net (pF)")
    print(table(rows, ["class", "nets", "length um", first_name, second_name, "ratio", "difference",
                       "ground", "coupling"]))
    if not classes.get("supply nets"):
        print("supply nets: in neither file")
    print()

    # per layer, by a fit over the routed nets
    routed = [key for key in common if layout[key].use not in SUPPLY_USES and layout[key].routed]
    columns = [(metal, "length") for metal in metals] + [(cut, "vias") for cut in cut_layers] + [("pins", "")]
    matrix = numpy.zeros((len(routed), len(columns)))
    for row, key in enumerate(routed):
        net = layout[key]
        matrix[row] = [net.lengths.get(name, 0.0) if kind == "length" else net.vias.get(name, 0) if kind == "vias"
                       else net.pins for name, kind in columns]
    used = [index for index in range(len(columns)) if numpy.any(matrix[:, index])]
    matrix = matrix[:, used]
    columns = [columns[index] for index in used]
    try:
        results = {}
        for name, spef in zip(args.names, spefs):
            for part, scale in (("total", 1e3), ("ground", 1e3), ("coupling", 1e3), ("resistance", 1.0)):
                values = numpy.array([getattr(spef["nets"][key], part) for key in routed]) * scale
                results[name, part] = fit(matrix, values)
    except Refusal as refusal:
        fail(str(refusal))
    print(f"least-squares fit over {len(routed)} routed nets of each net's capacitance (fF) and resistance (ohm) "
          f"on its length per layer (um), vias per cut layer and pins")
    rows = []
    for index, (name, kind) in enumerate(columns):
        row = [f"{name} {kind}".strip(), f"{matrix[:, index].sum():.0f}"]
        for part in ("total", "ground", "coupling"):
            one, two = results[first_name, part][0][index], results[second_name, part][0][index]
            row += [f"{one:.4f}", f"{two:.4f}"] + ([ratio(one, two)] if part == "total" else [])
        row += [f"{results[first_name, 'resistance'][0][index]:.2f}",
                f"{results[second_name, 'resistance'][0][index]:.2f}"]
        rows.append(row)
    rows.append(["R squared", ""] + [f"{results[name, 'total'][1]:.4f}" for name in args.names] + [""]
                + [f"{results[name, part][1]:.4f}" for part in ("ground", "coupling", "resistance")
                   for name in args.names])
    print(table(rows, ["term", "amount", f"C {first_name}", f"C {second_name}", "ratio",
                       f"ground {first_name}", f"ground {second_name}", f"coupling {first_name}",
                       f"coupling {second_name}", f"R {first_name}", f"R {second_name}"]))
    print("per um of length, or per via or pin")
    print()

    rows = []
    for metal in metals:
        keys = [key for key in routed
                if sum(layout[key].lengths.values()) >= 2.0
                and layout[key].lengths.get(metal, 0.0) >= 0.8 * sum(layout[key].lengths.values())]
        if not keys:
            continue
        length = sum(layout[key].lengths.get(metal, 0.0) for key in keys)
        totals = [sum(spef["nets"][key].total for key in keys) * 1e3 for spef in spefs]
        rows.append([metal, len(keys), f"{length:.0f}", f"{totals[0] / length:.4f}", f"{totals[1] / length:.4f}",
                     ratio(totals[0], totals[1])])
    print("nets of 2 um or more with at least 80% of it on one layer: capacitance per um of wire (fF/um), "
          "pins and vias included")
    print(table(rows, ["layer", "nets", "length um", first_name, second_name, "ratio"]))
    print()

    # per layer, against the technology and the rules
    if rules:
        count, tables = rules
        print(f"rules {args.rules}: LayerCount {count}, technology {len(metals)} routing layers")
        rows = []
        for number, metal in enumerate(metals, 1):
            if (metal, "length") not in columns:
                continue
            layer = next(item for item in layers if item["name"] == metal)
            spacing = layer["spacing"]
            below = tables.get((number, number - 1, None)) if number > 1 else tables.get((number, 0, None))
            between = tables.get((number, number - 1, number + 1))
            index = columns.index((metal, "length"))
            row = [metal, layer["width"], spacing, layer["pitch"] or "", layer["thickness"] or "not given"]
            for rows_of in (below, between):
                if rows_of and spacing:
                    dense, alone = rules_per_length(rows_of, spacing)
                    row += [f"{dense:.4f}", f"{alone:.4f}"]
                else:
                    row += ["n/a", "n/a"]
            row += [f"{results[name, 'total'][0][index]:.4f}" for name in args.names]
            rows.append(row)
        print("rules for a wire of the LEF's width, with neighbours at its spacing on both sides (dense) or none "
              "(alone), over the metal below and between the metals below and above (fF/um), and the fitted values")
        print(table(rows, ["layer", "width", "spacing", "pitch", "thickness", "over, dense", "over, alone",
                           "between, dense", "between, alone", f"fit {first_name}", f"fit {second_name}"]))
        print()

    # nets that differ most
    for title, keys in (("largest differences (fF)",
                         sorted(common, key=lambda key: -abs(first["nets"][key].total - second["nets"][key].total))),
                        ("largest relative differences, nets of 0.5 fF or more in the second file (fF)",
                         sorted((key for key in common if second["nets"][key].total >= 0.5e-3),
                                key=lambda key: -abs(first["nets"][key].total / second["nets"][key].total - 1.0)))):
        rows = []
        for key in keys[:args.top]:
            one, two = first["nets"][key].total * 1e3, second["nets"][key].total * 1e3
            rows.append([key, layout[key].use, f"{sum(layout[key].lengths.values()):.1f}", f"{one:.2f}",
                         f"{two:.2f}", f"{one - two:+.2f}", ratio(one, two)])
        print(title)
        print(table(rows, ["net", "use", "length um", first_name, second_name, "difference", "ratio"]))
        print()

    if args.nets_out:
        with open(args.nets_out, "w") as handle:
            handle.write("\t".join(["net", "use", "rule", "pins", "macro_pins"] + [f"{metal}_um" for metal in metals]
                                   + [f"{cut}_vias" for cut in cut_layers]
                                   + [f"{name}_{field}" for name in args.names
                                      for field in ("total_ff", "ground_ff", "coupling_ff", "ohm")]) + "\n")
            for key in common:
                net = layout[key]
                fields = [key, net.use, net.rule or "", str(net.pins), str(net.macro_pins)]
                fields += [f"{net.lengths.get(metal, 0.0):.3f}" for metal in metals]
                fields += [str(net.vias.get(cut, 0)) for cut in cut_layers]
                for spef in spefs:
                    item = spef["nets"][key]
                    fields += [f"{item.total * 1e3:.4f}", f"{item.ground * 1e3:.4f}", f"{item.coupling * 1e3:.4f}",
                               f"{item.resistance:.3f}"]
                handle.write("\t".join(fields) + "\n")

    print(f"PASS extraction_compare: {len(common)} nets compared, total capacitance {sums[0]['total']:.3f} pF "
          f"in {first_name} and {sums[1]['total']:.3f} pF in {second_name} "
          f"(ratio {ratio(sums[0]['total'], sums[1]['total'])})")


if __name__ == "__main__":
    main()
