#!/usr/bin/env python3
import argparse
import os
import re
import sys

REMOVED_METALS = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED = set(REMOVED_METALS + REMOVED_CUTS)
REMOVED_GDS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
TOP_METAL = 7
TOP_LAYER = "M7"

CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# technology lef

def derive_lef(text):
    lines = text.splitlines(keepends=True)
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)([^;]*)$", line)
        if match:
            kind, name = match.group(1), match.group(2)
            end = index + 1
            while not re.match(r"^\s*END\s+%s\s*$" % re.escape(name), lines[end]):
                end += 1
            block = lines[index:end + 1]
            if kind == "LAYER":
                drop = name in REMOVED
            else:
                used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
                drop = bool(used & REMOVED)
            if not drop:
                result.extend(block)
            index = end + 1
            continue
        result.append(line)
        index += 1
    return "".join(result)


# extraction rules

def rule_layers(header):
    words = header.split()
    metal = int(words[1])
    others = [int(word) for word in words[2:] if word.isdigit()]
    return metal, others


def derive_rules(text):
    lines = text.splitlines(keepends=True)
    chunks = []
    current = []
    for line in lines:
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            chunks.append(current)
            current = []
        current.append(line)
    chunks.append(current)

    result = []
    for chunk in chunks:
        if not chunk or not chunk[0].startswith("Metal "):
            for line in chunk:
                if line.startswith("LayerCount"):
                    line = "LayerCount %d\n" % TOP_METAL
                result.append(line)
            continue
        header = chunk[0].split()
        metal, others = rule_layers(chunk[0])
        if metal > TOP_METAL or any(layer > TOP_METAL for layer in others):
            continue
        kind = header[2]
        is_section = len(header) == 3
        # the new top metal has nothing above it, as the stock file writes its own top layer
        if metal == TOP_METAL and is_section and kind in ("UNDER", "DIAGUNDER"):
            result.append(chunk[0])
            result.append("WIDTH Table 0 entries: \n\n")
            continue
        if metal == TOP_METAL and is_section and kind == "OVERUNDER":
            continue
        result.extend(chunk)
    return "".join(result)


# wire and via rc

def derive_rc(text):
    result = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(layer|via)\s+(\S+)", line)
        if match and match.group(2) in REMOVED:
            continue
        result.append(line)
    return "".join(result)


# routing tracks

def derive_tracks(text):
    result = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in REMOVED:
            continue
        result.append(line)
    return "".join(result)


# klayout technology and layer properties

def derive_lyt(text, lef_files, base_path):
    def keep_entry(entry):
        name = entry.split(":")[0].strip().strip("'").split(".")[0]
        return name not in REMOVED

    def filter_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(%s)" % ";".join(entry for entry in entries if keep_entry(entry))

    text = re.sub(r"layer_map\(([^)]*)\)", filter_map, text)

    lines = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>([^<]*)</connection>", line)
        if connection and set(connection.group(1).split(",")) & REMOVED:
            continue
        symbol = re.search(r"<symbols>(\w+)=", line)
        if symbol and symbol.group(1) in REMOVED:
            continue
        lines.append(line)
    text = "".join(lines)

    text = re.sub(r"<base-path>[^<]*</base-path>", "<base-path>%s</base-path>" % base_path, text)
    text = re.sub(r"\s*<original-base-path>[^<]*</original-base-path>", "", text)
    lef_block = "".join("<lef-files>%s</lef-files>\n   " % path for path in lef_files).rstrip()
    text = re.sub(r"<lef-files>[^<]*</lef-files>", lef_block, text, count=1)
    return text


def derive_lyp(text, removed_numbers):
    pattern = re.compile(r"\s*<properties>.*?</properties>", re.S)

    def keep(match):
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", match.group(0))
        if source and int(source.group(1)) in removed_numbers:
            return ""
        return match.group(0)

    return pattern.sub(keep, text)


# output check

def check_kit(out):
    faults = []
    word = re.compile(r"\b(%s)\b" % "|".join(sorted(REMOVED)))
    expected = ["tech.lef", "rcx_patterns.rules", "setRC.tcl", "make_tracks.tcl", "asap7.lyt", "asap7.lyp"]
    for name in expected:
        path = os.path.join(out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append("%s: missing or empty" % name)
            continue
        text = read(path)
        if name == "asap7.lyp":
            for source in re.findall(r"<source>(\d+)/\d+@\d+</source>", text):
                if int(source) in REMOVED_GDS:
                    faults.append("%s: GDS layer %s is still listed" % (name, source))
            for label in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", text):
                if label in REMOVED:
                    faults.append("%s: layer %s is still listed" % (name, label))
            continue
        if name == "rcx_patterns.rules":
            count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
            if not count or int(count.group(1)) != TOP_METAL:
                faults.append("%s: LayerCount is not %d" % (name, TOP_METAL))
            for header in re.findall(r"^Metal .*$", text, re.M):
                metal, others = rule_layers(header)
                if metal > TOP_METAL or any(layer > TOP_METAL for layer in others):
                    faults.append("%s: '%s' refers above %s" % (name, header.strip(), TOP_LAYER))
            continue
        for number, line in enumerate(text.splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            found = word.search(line)
            if found:
                faults.append("%s:%d: %s is still present" % (name, number, found.group(1)))

    lef = read(os.path.join(out, "tech.lef")) if os.path.isfile(os.path.join(out, "tech.lef")) else ""
    routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", lef, re.M)
    if routing and routing[-1] != TOP_LAYER:
        faults.append("tech.lef: top routing layer is %s, not %s" % (routing[-1], TOP_LAYER))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="only check an existing kit folder")
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    if not args.check:
        platform = args.platform
        os.makedirs(out, exist_ok=True)
        tech_lef = os.path.join(out, "tech.lef")

        write(tech_lef, derive_lef(read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))))
        write(os.path.join(out, "rcx_patterns.rules"), derive_rules(read(os.path.join(platform, "rcx_patterns.rules"))))
        write(os.path.join(out, "setRC.tcl"), derive_rc(read(os.path.join(platform, "setRC.tcl"))))
        write(os.path.join(out, "make_tracks.tcl"), derive_tracks(read(os.path.join(platform, "openRoad", "make_tracks.tcl"))))

        lyt_text = read(os.path.join(platform, "KLayout", "asap7.lyt"))
        lef_files = [tech_lef] + [os.path.join(platform, "lef", name) for name in CELL_LEFS]
        write(os.path.join(out, "asap7.lyt"), derive_lyt(lyt_text, lef_files, out))
        write(os.path.join(out, "asap7.lyp"), derive_lyp(read(os.path.join(platform, "KLayout", "asap7.lyp")), REMOVED_GDS))

    faults = check_kit(out)
    for fault in faults:
        print("kit: " + fault, file=sys.stderr)
    if faults:
        print("kit: %d faults in %s" % (len(faults), out), file=sys.stderr)
        return 1
    print("kit: %s holds no layer above %s" % (out, TOP_LAYER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
