#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 8
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CONSTANT = re.compile(r"^\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:]|\S")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_directions(path):
    """Direction of every pin of every cell model."""
    directions = {}
    cell = None
    for line in open(path):
        match = re.match(r"^\s*(module|primitive)\s+(\w+)", line)
        if match:
            cell = match.group(2) if match.group(1) == "module" else None
            if cell:
                directions[cell] = {}
            continue
        match = re.match(r"^\s*(input|output|inout)\s+([\w\s,]+);", line)
        if match and cell:
            for pin in match.group(2).replace(",", " ").split():
                directions[cell][pin] = match.group(1)
    return directions


def read_nets(words):
    """Nets of one pin: nets, bits of a bus and constants, alone or in a concatenation, or none."""
    nets = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif CONSTANT.match(word):
            nets.append(word)
            position += 1
        elif re.match(r"^(\\|[A-Za-z_])", word):
            name = word.lstrip("\\")
            if words[position + 1:position + 2] == ["["]:
                if words[position + 3:position + 4] != ["]"] or not words[position + 2].isdigit():
                    return None
                name += f"[{words[position + 2]}]"
                position += 3
            nets.append(name)
            position += 1
        else:
            return None
    return nets


def read_netlist(path):
    """Cell and nets by pin of every instance, and the direction of every port, of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    instances = {}
    ports = {}
    modules = 0

    def unread(statement, start):
        fail(f"{path} line {text.count(chr(10), 0, start) + 1} is not read: {' '.join(statement)[:100]}")

    words = []
    start = 0
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if not words:
            start = match.start()
            if word == "endmodule":
                continue
        if word != ";":
            words.append(word)
            continue
        statement, words = words, []
        if statement[0] == "module":
            modules += 1
        elif statement[0] in ("input", "output", "inout"):
            for name in (word for word in statement[1:] if re.match(r"^(\\|[A-Za-z_])", word)):
                ports[name.lstrip("\\")] = statement[0]
        elif statement[0] != "wire":
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                unread(statement, start)
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] != "." or statement[position + 2] != "(" or ")" not in statement[position + 3:]:
                    unread(statement, start)
                close = statement.index(")", position + 3)
                nets = read_nets(statement[position + 3:close])
                if nets is None:
                    unread(statement, start)
                pins[statement[position + 1]] = nets
                position = close + 1
                if statement[position] == ",":
                    position += 1
            instances[statement[1].lstrip("\\")] = (statement[0], pins)
    if words:
        fail(f"{path} ends inside a statement")
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return instances, ports


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain report of the stitching step")
parser.add_argument("--models", required=True, help="folder of the generated cell and memory models")
parser.add_argument("--out", required=True, help="argument file for the simulator")
args = parser.parse_args()

cell_models = os.path.join(args.models, "asap7_cells.v")
for path in (args.netlist, args.chains, cell_models):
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

# flops of the netlist
directions = read_directions(cell_models)
instances, ports = read_netlist(args.netlist)
connections = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        for net in nets:
            connections.setdefault(net, []).append((name, pin))


def direction(name, pin):
    return directions.get(instances[name][0], {}).get(pin)


def port_of(net):
    return ports.get(re.sub(r"\[\d+\]$", "", net))


# A net is a tie net when tie cells alone drive it. A pin of a cell without a model counts as a driver.
def tie_net(net):
    if CONSTANT.match(net):
        return True
    drivers = [name for name, pin in connections.get(net, []) if direction(name, pin) != "input"]
    return port_of(net) is None and drivers and all(TIE_CELL.match(instances[name][0]) for name in drivers)


# An idle spare flop has its clock and every other input on tie nets and its outputs open. It is known by
# these connections, not by its name, so a spare that a metal-only change put to use counts as a flop.
def in_use(name):
    cell, pins = instances[name]
    for pin in sorted(set(directions[cell]) | set(pins)):
        nets = pins.get(pin, [])
        if pin not in directions[cell]:
            return f"{pin} is no pin of {cell}"
        if directions[cell][pin] == "input":
            if not nets:
                return f"{pin} is open"
            untied = [net for net in nets if not tie_net(net)]
            if untied:
                return f"{pin} is on {untied[0]}, which no tie cell drives"
            continue
        for net in nets:
            if port_of(net) or any(other != (name, pin) for other in connections.get(net, [])):
                return f"{pin} drives {net}"
    return None


flops = {}
for name, (cell, _) in instances.items():
    if FLOP.match(cell):
        if cell not in directions:
            fail(f"no model of {cell} in {cell_models}")
        flops[name] = in_use(name)
idle = sorted(name for name, reason in flops.items() if reason is None)
scan_flops = {name for name, reason in flops.items() if reason is not None}
if not scan_flops:
    fail(f"{args.netlist} holds no flop in use")
print(f"scan_shift: {len(idle)} idle spare flops exempt (clock and inputs on tie nets, outputs open)")

# flops that a scan input reaches through SI pins, buffers and inverters
reached = set()
queue = [f"scan_in[{index}]" for index in range(CHAINS)]
seen = set()
while queue:
    net = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, pin in connections.get(net, []):
        cell, pins = instances[name]
        if name in scan_flops and pin == "SI":
            reached.add(name)
        elif not (REPEATER.match(cell) and direction(name, pin) == "input"):
            continue
        queue.extend(driven for output, nets in pins.items() if direction(name, output) == "output" for driven in nets)
off_chains = sorted(scan_flops - reached)
if off_chains:
    shown = ", ".join(f"{name} ({flops[name]})" for name in off_chains[:10])
    more = f" and {len(off_chains) - 10} more" if len(off_chains) > 10 else ""
    fail(f"{len(off_chains)} functional flops are on no scan chain: {shown}{more}")

on_chains = sum(length for length, _, _ in chains.values())
if on_chains != len(scan_flops):
    fail(f"the chains hold {on_chains} flops and the netlist {len(scan_flops)}")
for index, (_, first, last) in sorted(chains.items()):
    for name in (first, last):
        if name not in scan_flops:
            fail(f"chain {index} names {name}, which is no scan flop of {args.netlist}")

sources = [
    cell_models,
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
