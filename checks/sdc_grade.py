#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys

NAME = "sdc_grade"

# options of the judged commands that take a value, and those that stand alone
VALUED = {"-clock", "-period", "-name", "-reference_pin", "-from", "-to", "-through", "-rise_from", "-fall_from",
          "-rise_to", "-fall_to", "-waveform"}
FLAGS = {"-max", "-min", "-setup", "-hold", "-add_delay", "-rise", "-fall", "-ignore_clock_latency",
         "-network_latency_included", "-source_latency_included", "-add"}
JUDGED = ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_max_delay")
OBJECT = re.compile(r"get_(ports|clocks|pins|cells|nets)\s+(?:\{([^{}]*)\}|([^\s\[\]{}]+))")
SCAN_PORT = re.compile(r"scan_(in|out)\[([0-6])\]$")


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def values_at(period):
    """Each figure of the core clock at one period, a share of it rounded up as the constraints round it,
    with the value rounded down as well, which an older set of constraints took."""
    shares = {"clk period": (period, 1), "clk setup uncertainty": (period * 0.03, 10),
              "shader port budget": (period * 0.65, 1), "AXI port budget": (period * 0.45, 1),
              "core scan port budget": (period * 0.50, 1), "core clock bound": (period, 1)}
    return {name: (math.ceil(value * scale - 1e-6) / scale, math.floor(value * scale + 1e-6) / scale)
            for name, (value, scale) in shares.items()}


def group_of(port):
    if port.startswith("sh_"):
        return "shader port budget"
    if port.startswith("axi_"):
        return "AXI port budget"
    if SCAN_PORT.match(port):
        return "core scan port budget"
    return None


def tokens_of(line, where):
    """Words of one command, a bracketed or braced group as one word."""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] in "[{":
            depth = 0
            for end in range(position, len(line)):
                depth += line[end] in "[{"
                depth -= line[end] in "]}"
                if depth == 0:
                    break
            if depth:
                fail(f"{where}: unbalanced brackets in '{line[:100]}'")
            words.append(line[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def objects_of(word):
    names = []
    for kind, braced, bare in OBJECT.findall(word):
        names += [(kind, name) for name in (braced.split() if braced else [bare])]
    return names


def read_commands(text, source):
    """The judged commands of a written constraint file: options with their values, flags, and the
    numbers and objects that stand alone."""
    commands = []
    joined = text.replace("\\\n", " ")
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tokens_of(line, f"{source}:{number}")
        if words[0] not in JUDGED:
            continue
        command = {"name": words[0], "options": {}, "flags": set(), "numbers": [], "objects": [],
                   "where": f"{source}:{number}", "text": line[:160]}
        position = 1
        while position < len(words):
            word = words[position]
            if word in VALUED:
                if position + 1 == len(words):
                    fail(f"{command['where']}: {word} without a value in '{command['text']}'")
                command["options"].setdefault(word, []).append(words[position + 1])
                position += 2
                continue
            if word in FLAGS:
                command["flags"].add(word)
            elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
                fail(f"{command['where']}: option {word} is not read ('{command['text']}')")
            elif re.fullmatch(r"-?\d+(\.\d+)?", word):
                command["numbers"].append(float(word))
            elif word.startswith("["):
                command["objects"] += objects_of(word)
            else:
                command["objects"].append(("clocks" if words[0] == "set_clock_uncertainty" else "name", word))
            position += 1
        commands.append(command)
    return commands


def named(command, option, kind):
    return {name for word in command["options"].get(option, []) for found, name in objects_of(word) if found == kind}


def judge(text, source, period, others, ports=None):
    """Figures of another grade and other problems of the core clock's figures in one written constraint file,
    against the grade's period, with the number of commands judged for each figure. others maps each other
    grade to its period."""
    expected = {name: pair[0] for name, pair in values_at(period).items()}
    foreign = {}
    for grade, other_period in others.items():
        for name, pair in values_at(other_period).items():
            for value in pair:
                if abs(value - expected[name]) > 0.01:
                    foreign.setdefault(name, []).append((value, grade))
    foreign_any = sorted({(value, grade) for pairs in foreign.values() for value, grade in pairs})
    commands = read_commands(text, source)
    if not commands:
        return [f"{source} holds none of the commands {', '.join(JUDGED)}"], {}, {}, expected

    problems = []
    counts = {name: 0 for name in expected}
    wrong_grade = {}

    def check(command, name, value, what):
        counts[name] += 1
        if abs(value - expected[name]) <= 0.01:
            return
        grades = sorted({grade for other, grade in foreign.get(name, []) if abs(other - value) <= 0.01})
        if grades:
            wrong_grade.setdefault(name, []).append((value, " and ".join(grades), what, command["where"]))
        else:
            problems.append(f"{command['where']}: {what} {value:g} ps, where the {name} at {period:g} ps is "
                            f"{expected[name]:g} ps")

    # ports whose budgets refer to clk, and those of each group that carry a budget against it
    clk_ports = set()
    budgeted = set()
    for command in commands:
        if command["name"] in ("set_input_delay", "set_output_delay") and "clk" in named(command, "-clock", "clocks"):
            clk_ports |= {name for kind, name in command["objects"] if kind == "ports"}

    for command in commands:
        name = command["name"]
        numbers = command["numbers"]
        if name == "create_clock":
            if command["options"].get("-name") == ["clk"] or ("ports", "clk") in command["objects"]:
                periods = [float(value) for value in command["options"].get("-period", [])]
                if len(periods) != 1:
                    problems.append(f"{command['where']}: create_clock of clk without one period")
                else:
                    check(command, "clk period", periods[0], "the period of clk")
        elif name == "set_clock_uncertainty":
            if ("clocks", "clk") in command["objects"] and "-hold" not in command["flags"]:
                if len(numbers) != 1:
                    problems.append(f"{command['where']}: can't read the uncertainty of '{command['text']}'")
                else:
                    check(command, "clk setup uncertainty", numbers[0], "the setup uncertainty of clk")
        elif name in ("set_input_delay", "set_output_delay"):
            if "clk" not in named(command, "-clock", "clocks") or "-min" in command["flags"]:
                continue
            if len(numbers) != 1:
                problems.append(f"{command['where']}: can't read the delay of '{command['text']}'")
                continue
            for kind, port in command["objects"]:
                if kind != "ports":
                    continue
                group = group_of(port)
                if group:
                    budgeted.add(port)
                    check(command, group, numbers[0], f"the {name[4:].replace('_', ' ')} of {port}")
                else:
                    grades = sorted({grade for value, grade in foreign_any if abs(value - numbers[0]) <= 0.01})
                    if grades:
                        problems.append(f"{command['where']}: the {name[4:].replace('_', ' ')} of {port} on clk is "
                                        f"{numbers[0]:g} ps, a figure of the {' and '.join(grades)} grade")
        elif name == "set_max_delay":
            ends = named(command, "-from", "clocks") | named(command, "-to", "clocks")
            ends |= {"clk" for port in named(command, "-from", "ports") | named(command, "-to", "ports")
                     if port in clk_ports}
            if "clk" not in ends:
                continue
            if len(numbers) != 1:
                problems.append(f"{command['where']}: can't read the bound of '{command['text']}'")
            else:
                check(command, "core clock bound", numbers[0], "the max delay")

    # each figure must be found, and with the port list every port of a group must carry its budget
    for name, count in counts.items():
        if count == 0:
            problems.append(f"{source}: no command gives the {name}")
    if ports is not None:
        missing = sorted(port for port in ports if group_of(port) and port not in budgeted)
        if missing:
            problems.append(f"{source}: {len(missing)} ports of the judged groups have no max delay against clk:"
                            f" {', '.join(missing[:5])}")
    return problems, counts, wrong_grade, expected


def report(source, problems, counts, wrong_grade, expected, grade, period):
    for name, found in wrong_grade.items():
        values = ", ".join(f"{value:g}" for value in sorted({value for value, _, _, _ in found}))
        value, other, what, where = found[0]
        print(f"{NAME}: {name}: {len(found)} commands give {values} ps, a figure of the {other} grade, not the"
              f" {expected[name]:g} ps of {grade} (first: {what}, {where})")
    for problem in problems[:10]:
        print(f"{NAME}: {problem}")
    if len(problems) > 10:
        print(f"{NAME}: and {len(problems) - 10} more")
    if wrong_grade:
        fail(f"{source}: {sum(len(found) for found in wrong_grade.values())} figures of another grade where"
             f" {grade} at {period:g} ps was expected, in: {', '.join(wrong_grade)}")
    if problems:
        fail(f"{source}: {len(problems)} problems, the first: {problems[0]}")
    judged = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"PASS {NAME}: {source} gives every figure of the core clock at {period:g} ps (commands judged: {judged})")


def read_grades(text):
    grades = {}
    for item in text.split():
        grade, _, value = item.partition("=")
        try:
            grades[grade] = float(value)
        except ValueError:
            fail(f"'{item}' is no grade=period")
    return grades


def main():
    parser = argparse.ArgumentParser(description="Judge the core clock's figures of the functional constraints, "
                                                 "as the timer reads them, against a speed grade.")
    parser.add_argument("--grade", required=True, help="grade=period in ps, the grade that the constraints are for")
    parser.add_argument("--others", required=True, help="grade=period of the other grades, separated by spaces")
    parser.add_argument("--netlist", required=True, help="netlist to read the constraints on")
    parser.add_argument("--sdc", required=True, help="functional constraints, which the timer reads at CLK_PERIOD_PS")
    parser.add_argument("--design", default="crummock_cc")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--out", required=True, help="folder for the written constraints and the timer's log")
    args = parser.parse_args()

    grade = read_grades(args.grade)
    if len(grade) != 1:
        fail(f"--grade names {len(grade)} grades, not one")
    (name, period), = grade.items()
    others = {other: value for other, value in read_grades(args.others).items() if other != name}
    if not others:
        fail("no other grade to tell this one from")
    os.makedirs(args.out, exist_ok=True)

    written = os.path.join(args.out, "read_back.sdc")
    log = os.path.join(args.out, "timer.log")
    environment = dict(os.environ, GRADE_NETLIST=args.netlist, GRADE_SDC=args.sdc, GRADE_OUT=written,
                       DESIGN=args.design, FLOW_DIR=args.flow)
    if os.path.exists(written):
        os.remove(written)
    try:
        run = subprocess.run(shlex.split(args.timer) + [os.path.join(os.path.dirname(__file__), "sdc_grade.tcl")],
                             env=environment, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not run: {error}")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            print(line)
            sys.exit(1)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if run.returncode != 0 or errors or not os.path.isfile(written):
        fail(f"the timer ended with {run.returncode} on {args.sdc}: {errors[0] if errors else 'no message'}"
             f" (see {log})")
    ports = re.findall(r"^grade port (\S+) (?:input|output|bidirect)$", run.stdout, re.M)
    if not ports:
        fail(f"the timer listed no ports of {args.netlist} (see {log})")
    source = f"{args.sdc} read at CLK_PERIOD_PS={environment.get('CLK_PERIOD_PS', '')} on {args.netlist} ({written})"
    report(source, *judge(open(written).read(), written, period, others, ports), name, period)


if __name__ == "__main__":
    main()
