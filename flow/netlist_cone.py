#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    drivers = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            sys.exit("cone: %s of %s is in no LEF given" % (master, name))
        connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
        cells[name.strip()] = (master, connections)
        for pin, net in connections.items():
            if net and pin in outputs[master]:
                drivers[net] = (name.strip(), pin)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        drivers.setdefault(target, ("assign", source))
    return cells, drivers


def is_register(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|fake)", master) is not None


def print_cone(net, cells, drivers, outputs, depth, indent=0, seen=None):
    seen = set() if seen is None else seen
    pad = "  " * indent
    if net not in drivers:
        print("%s%s: port or undriven" % (pad, net))
        return
    name, pin = drivers[net]
    if name == "assign":
        print("%s%s = %s" % (pad, net, pin))
        return
    master, connections = cells[name]
    inputs = ["%s=%s" % (p, n) for p, n in sorted(connections.items()) if p not in outputs[master]]
    print("%s%s: %s %s.%s (%s)" % (pad, net, master, name, pin, ", ".join(inputs)))
    if is_register(master) or depth == 0 or name in seen:
        return
    seen.add(name)
    for p, n in sorted(connections.items()):
        if p not in outputs[master] and n:
            print_cone(n, cells, drivers, outputs, depth - 1, indent + 1, seen)


def main():
    parser = argparse.ArgumentParser(description="Print the fan-in cone of nets in a flat netlist, down to registers, macros and ports.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, for pin directions")
    parser.add_argument("--depth", type=int, default=6, help="levels of logic to follow")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    cells, drivers = read_netlist(args.netlist, outputs)
    for net in args.nets:
        print_cone(net, cells, drivers, outputs, args.depth)


if __name__ == "__main__":
    main()
