#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import sdc_grade

NAME = "handoff_timing"
# what the grade check can't read fails this check
sdc_grade.NAME = NAME
CORNERS = {"slow": ("SS", "setup", "max"), "fast": ("FF", "hold", "min")}

# what a standalone constraint file may run: SDC commands and the object queries inside them
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition",
    "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "group_path",
    "set_sense", "set_ideal_network",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def check_text(path):
    """The file must hold SDC commands alone: no source, no variable, no file name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no file {path}: {error.strerror}")
    commands = 0
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] not in COMMANDS:
            fail(f"{path}: '{words[0]}' is no SDC command ({line[:100]})")
        # names in braces are taken literally, so only what stands outside them is looked at
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        unknown = [word for word in re.findall(r"\[\s*([^\s\]]+)", bare) if word not in QUERIES]
        if unknown:
            fail(f"{path}: '[{unknown[0]}' is no object query ({line[:100]})")
        if "$" in bare:
            fail(f"{path}: a variable outside braces ({line[:100]})")
        if re.search(r"(^|\s)(/|~/|\.\.?/)\S", bare):
            fail(f"{path}: a file path ({line[:100]})")
        commands += 1
    if commands == 0:
        fail(f"{path} holds no command")
    return commands


def signoff_slacks(path, corner):
    """Worst slack of each clock at the corner, from the sign-off run's report of that corner."""
    process, check, _ = CORNERS[corner]
    report = os.path.join(os.path.dirname(path), "timing", "func", process, f"{check}.rpt")
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"no sign-off timing report {report}: {error.strerror}")
    worst = {}
    for block in re.split(r"\n(?=Startpoint:)", text):
        group = re.search(r"Path Group: (.+)", block)
        clock = re.search(r"\((?:rising|falling) edge-triggered flip-flop clocked by (\S+?)\)\s*\nPath Group", block) \
            or re.search(r"\(output port clocked by (\S+?)\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if group and clock and slack:
            value = float(slack.group(1)) * 1000
            worst[clock.group(1)] = min(value, worst.get(clock.group(1), value))
    if not worst:
        fail(f"no path with a slack in {report}")
    return report, worst


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bodhBODH][\w?]+|\d+)|([()\[\]{},;.:#=])|(\S)")
SKIPPED = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
TIE_CELL = re.compile(r"TIE(LO|HI)")


def read_netlist(path, top):
    """Cell and nets by pin of every instance in the top module, and the nets on the tie cells."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no file {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", text), flags=re.S)
    instances = {}
    words = []
    start = 0
    inside = False
    for match in TOKEN.finditer(text):
        escaped, name, number, mark, other = match.groups()
        if other:
            fail(f"{path} line {text.count(chr(10), 0, match.start()) + 1}: '{other}' is not read")
        if name == "endmodule" and not words:
            inside = False
            continue
        if not words:
            start = match.start()
        if mark != ";":
            words.append(("mark", mark) if mark else ("number", number) if number else ("name", escaped or name))
            continue
        statement, words = words, []
        if not statement:
            continue
        if statement[0] == ("name", "module"):
            inside = statement[1][1] == top
        elif inside and statement[0][1] not in SKIPPED:
            instance = read_instance(statement)
            if instance is None:
                line = text.count("\n", 0, start) + 1
                fail(f"{path} line {line}: '{' '.join(value for _, value in statement)[:100]}' is not read")
            cell, name, pins = instance
            instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance in module {top} of {path}")
    tie_nets = {net for cell, pins in instances.values() if TIE_CELL.match(cell) for nets in pins.values()
                for net in nets}
    return instances, tie_nets


def read_instance(words):
    """Cell, name and nets by pin of one instance whose pins are connected by name."""
    if len(words) < 4 or words[0][0] != "name" or words[1][0] != "name" or words[2] != ("mark", "(") \
            or words[-1] != ("mark", ")"):
        return None
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] != ("mark", ".") or words[position + 2] != ("mark", "("):
            return None
        try:
            close = words.index(("mark", ")"), position + 3)
        except ValueError:
            return None
        nets = read_nets(words[position + 3:close])
        if nets is None:
            return None
        pins[words[position + 1][1]] = nets
        position = close + 1
        if words[position] == ("mark", ","):
            position += 1
    return words[0][1], words[1][1], pins


def read_nets(words):
    """Nets of one connection: a net, a bit or range of a bus, a constant or a concatenation of them."""
    nets = []
    position = 0
    while position < len(words):
        kind, value = words[position]
        if kind == "number" or (kind == "mark" and value in "{},"):
            if kind == "number":
                nets.append(value)
            position += 1
            continue
        if kind != "name":
            return None
        select = words[position + 1:position + 6]
        if select and select[0] == ("mark", "["):
            end = next((index for index, word in enumerate(select) if word == ("mark", "]")), None)
            if end not in (2, 4):
                return None
            value += "".join(word[1] for word in select[:end + 1])
            position += end + 1
        nets.append(value)
        position += 1
    return nets


def idle_flop(name, instances, tie_nets, register_pins):
    """Why a register is not idle, or None where its inputs all sit on tie cells' nets and its outputs are open."""
    if name not in instances:
        return "not in the netlist"
    cell, pins = instances[name]
    if cell not in register_pins:
        return f"the timer gave no pins of {cell}"
    for pin, direction in register_pins[cell]:
        nets = pins.get(pin, [])
        if direction == "input":
            if not nets:
                return f"{pin} is open"
            untied = [net for net in nets if net not in tie_nets]
            if untied:
                return f"{pin} is on {untied[0]}, which no tie cell drives"
        elif direction != "internal" and nets:
            return f"{pin} drives {nets[0]}"
    return None


parser = argparse.ArgumentParser(description="Time the block from its hand-off netlist, parasitics and constraints.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", nargs=2, required=True, metavar=("SLOW", "FAST"))
parser.add_argument("--shift-sdc", nargs=2, required=True, metavar=("SLOW", "FAST"),
                    help="scan shift constraints, checked for SDC commands alone")
parser.add_argument("--design", required=True)
parser.add_argument("--grade", required=True, help="grade=period in ps, the speed grade of the models and constraints")
parser.add_argument("--others", required=True, help="grade=period of the other grades, separated by spaces")
parser.add_argument("--signoff", required=True, help="report.json of the grade's sign-off run on the same layout")
parser.add_argument("--layout", required=True, help="the DEF that the hand-off was written from")
parser.add_argument("--constraints", required=True, help="the functional constraints")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
parser.add_argument("--handoff-bound", choices=("slower", "both"), default="both",
                    help="both: the hand-off parasitics must time the block within the tolerance either way; "
                         "slower: they may time it slower than sign-off by any amount")
parser.add_argument("--flow", default="flow")
parser.add_argument("--timer", default="sta -no_splash -exit")
parser.add_argument("--log", required=True, help="prefix of the timer's logs")
args = parser.parse_args()

for path in (args.netlist, args.spef, args.signoff, args.layout, args.constraints):
    if not os.path.isfile(path):
        fail(f"no file {path}")
try:
    signoff = json.load(open(args.signoff))
except (OSError, ValueError) as error:
    fail(f"{args.signoff} can't be read: {error}")

grades = sdc_grade.read_grades(args.grade)
if len(grades) != 1:
    fail(f"--grade names {len(grades)} grades, not one")
(grade, period), = grades.items()
others = {name: value for name, value in sdc_grade.read_grades(args.others).items() if name != grade}
if not others:
    fail("no other grade to tell this one from")
if signoff.get("name") != grade:
    fail(f"sign-off run {args.signoff} is of configuration {signoff.get('name')}, not of grade {grade}")

# the sign-off run must have read this layout and these constraints
hashes = set(signoff.get("inputs", {}).values())
for path in (args.layout, args.constraints):
    with open(path, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() not in hashes:
            fail(f"sign-off run {args.signoff} did not read this {path}")

for sdc in args.shift_sdc:
    commands = check_text(sdc)
    print(f"PASS {NAME}: {sdc} holds {commands} SDC commands and nothing else: no source, variable or file path")

# Each corner is timed twice: with the sign-off run's own parasitics, so that only the constraints differ
# from sign-off, and with the hand-off parasitics.
runs = []
for corner, sdc in zip(("slow", "fast"), args.sdc):
    commands = check_text(sdc)
    print(f"PASS {NAME}: {sdc} holds {commands} SDC commands and nothing else: no source, variable or file path")
    problems, counts, wrong, expected = sdc_grade.judge(open(sdc).read(), sdc, period, others)
    if wrong:
        figure, found = next(iter(wrong.items()))
        value, other, what, where = found[0]
        fail(f"{sdc}: {what} is {value:g} ps, the {other} grade's {figure}, not the {expected[figure]:g} ps of {grade}"
             f" ({sum(len(found) for found in wrong.values())} figures of another grade, the first at {where})")
    if problems:
        fail(f"{problems[0]} ({len(problems)} problems with the figures of grade {grade})")
    print(f"PASS {NAME}: {sdc} gives the core clock's figures of grade {grade} at {period:g} ps"
          f" ({sum(counts.values())} commands judged)")
    process = CORNERS[corner][0]
    signoff_spef = os.path.join(os.path.dirname(args.signoff), "parasitics", f"{process}.spef")
    if not os.path.isfile(signoff_spef):
        fail(f"no sign-off parasitics {signoff_spef}")
    runs.append((corner, sdc, signoff_spef, "sign-off parasitics", "signoff"))
    runs.append((corner, sdc, args.spef, "hand-off parasitics", "handoff"))

netlist = None
over = []
for corner, sdc, spef, parasitics, tag in runs:
    process, check, side = CORNERS[corner]
    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_NETLIST=args.netlist, HANDOFF_SPEF=spef,
                       HANDOFF_SDC=sdc, DESIGN=args.design, FLOW_DIR=args.flow)
    log = f"{args.log}_{corner}_{tag}.log"
    try:
        run = subprocess.run(shlex.split(args.timer) + ["checks/handoff_timing.tcl"], env=environment,
                             capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not run at the {corner} corner: {error}")
    output = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(output)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            print(line)
            sys.exit(1)
    if run.returncode != 0:
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        fail(f"the timer ended with {run.returncode} at the {corner} corner: {errors[0] if errors else 'no message'}"
             f" (see {log})")
    # the timer names a file by its base name alone
    complaints = [line for line in output.splitlines()
                  if os.path.basename(sdc) in line and re.match(r"(Warning|Error)", line)]
    if complaints:
        fail(f"{complaints[0]} ({len(complaints)} complaints about {sdc}, see {log})")
    found = re.search(r"^timing check_setup begin\n(.*?)^timing check_setup end", run.stdout, re.S | re.M)
    if not found:
        fail(f"no check_setup in {log}")

    # An unused spare flop has its clock and other inputs on tie cells' nets and its outputs open, and is
    # the only unclocked register allowed. It is known by these connections in the netlist, not by its name.
    report = found.group(1).strip()
    unclocked = re.search(r"^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.((?:\n[ \t]+\S+)*)",
                          report, re.M)
    idle = set()
    if unclocked:
        report = (report[:unclocked.start()] + report[unclocked.end():]).strip()
        pins = unclocked.group(2).split()
        if len(pins) != int(unclocked.group(1)):
            fail(f"check_setup at the {corner} corner lists {len(pins)} of {unclocked.group(1)} unclocked register pins"
                 f" (see {log})")
        if netlist is None:
            netlist = read_netlist(args.netlist, args.design)
        register_pins = {cell: [pin.split(":") for pin in listed.split()]
                         for cell, listed in re.findall(r"^timing register (\S+) (.+)$", run.stdout, re.M)}
        busy = []
        for pin in pins:
            name = pin.rpartition("/")[0]
            reason = idle_flop(name, *netlist, register_pins)
            if reason:
                busy.append(f"{pin}, {reason}")
            else:
                idle.add(name)
        if busy:
            fail(f"check_setup at the {corner} corner: unclocked register {busy[0]} ({len(busy)} of {len(pins)}"
                 f" unclocked register pins on no idle flop, see {log})")
    if report:
        fail(f"check_setup at the {corner} corner: {report.splitlines()[0]} (see {log})")
    print(f"PASS {NAME}: check_setup at {process} with the {parasitics} clean, {len(idle)} idle flops exempt as"
          f" unclocked registers (clock and inputs tied, outputs open)")

    slacks = {}
    for clock, value, where in re.findall(rf"^timing slack {corner} {side} (\S+) (\S+) ?(.*)$", run.stdout, re.M):
        if value == "":
            fail(f"no {check} path captured by {clock} at the {corner} corner")
        slacks[clock] = (float(value), where)
    report, reference = signoff_slacks(args.signoff, corner)
    figure = signoff.get("figures", {}).get(f"{check}_slack_func_{process}_ns")
    if figure is None or abs(figure * 1000 - min(reference.values())) > 0.1:
        fail(f"the worst slack in {report} is {min(reference.values()):.1f} ps, where {args.signoff} gives {figure} ns")
    if set(slacks) != set(reference):
        fail(f"clocks {sorted(slacks)} in the timer, {sorted(reference)} in {report}")
    for clock in sorted(slacks):
        value, where = slacks[clock]
        gap = value - reference[clock]
        line = (f"{clock} worst {check} slack at {process} with the {parasitics} {value:.1f} ps (at {where}),"
                f" sign-off {reference[clock]:.1f} ps, difference {gap:+.1f} ps")
        # With the sign-off parasitics the constraints alone differ, and must agree either way. The hand-off
        # parasitics must agree either way too, unless the one-sided bound lets them time the block slower.
        two_sided = tag == "signoff" or args.handoff_bound == "both"
        if (abs(gap) if two_sided else gap) > args.tolerance:
            over.append(f"{line}, over {args.tolerance:g} ps{' either way' if two_sided else ''}")
            print(f"FAIL {NAME}: {over[-1]}")
        else:
            print(f"PASS {NAME}: {line}")

if over:
    sys.exit(1)

print(f"PASS {NAME}: netlist, both sets of parasitics and both constraint files of grade {grade} read into a plain timer with"
      f" check_setup clean, against sign-off run {args.signoff} ({signoff.get('verdict', '?')}) on the same layout and"
      f" constraints")
