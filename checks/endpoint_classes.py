#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import worst_paths
from worst_paths import literal, parse_paths, prose, table_text

NAME = "endpoint_classes"
HOLD_LIMIT_PS = 15.0
# slacks come to six decimals and the path reports to two
REPORT_TOLERANCE_PS = 0.006
CLASSES = ("register to register", "input", "output", "macro", "other")
KIND = re.compile(r"^(port|(register|gate|macro|other):\S+)$")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


# the report parser is shared with the worst-path excerpt, and fails under this check's name
worst_paths.fail = fail


def run_timer(args, mode, corner, process, threads, extra):
    environment = dict(os.environ, CLASSES_CORNER=corner, CLASSES_MODE=mode, CLASSES_NETLIST=args.netlist,
                       CLASSES_SPEF=args.spef, CLASSES_SDC=args.sdc[mode], DESIGN=args.design,
                       KIT_DIR=args.kit, MACROS=" ".join(args.macros), CLK_PERIOD_PS=f"{args.period:g}", **extra)
    log = f"{args.log}_{mode}_{process}.log"
    command = shlex.split(args.timer) + ["-threads", str(threads), os.path.join(os.path.dirname(__file__),
                                                                                   "endpoint_classes.tcl")]
    started = time.monotonic()
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired as error:
        os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
        output = error.stdout or b""
        with open(log, "w") as handle:
            handle.write(output.decode(errors="replace") if isinstance(output, bytes) else output)
        return None, log, f"the timer session in {mode} mode at {process} did not end within {args.timeout} s"
    except OSError as error:
        return None, log, f"the timer did not start in {mode} mode at {process}: {error}"
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    return (run, time.monotonic() - started), log, None


def read_session(result, log, problem, mode, process, period):
    """The timer's own lines of one session, after every sign that it ran in full."""
    if problem:
        fail(problem)
    run, seconds = result
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith("FAIL "):
            print(line)
            sys.exit(1)

    # every object that the constraints name must be in the netlist
    begin = "endpoint_classes constraints begin"
    end = "endpoint_classes constraints end"
    if begin in lines:
        section = lines[lines.index(begin) + 1:lines.index(end) if end in lines else len(lines)]
        messages = [line for line in section if line.strip()]
        if messages:
            fail(f"the constraints do not read cleanly in {mode} mode at {process}: {messages[0][:200]} (see {log})")

    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if run.returncode != 0 or errors:
        fail(f"the timer ended with {run.returncode} in {mode} mode at {process}: "
             f"{errors[0] if errors else 'no message'} (see {log})")
    if not lines or lines[-1] != f"endpoint_classes done {mode} {'slow' if process == 'SS' else 'fast'}":
        fail(f"the timer's output in {mode} mode at {process} stops before its last line, so it may be cut short "
             f"(see {log})")
    if begin not in lines or end not in lines or lines.index(end) < lines.index(begin):
        fail(f"no constraints section in {log}")

    if not re.search(r"^\s*time 1ps\s*$", run.stdout, re.M):
        fail(f"the timer does not give times in ps in {log}")
    clocks = {}
    for name, value, sources in re.findall(rf"^endpoint_classes clock (\S+) ({NUMBER}) (\d+)$", run.stdout, re.M):
        if int(sources) == 0:
            fail(f"clock {name} has no source in the netlist in {mode} mode at {process} (see {log})")
        clocks[name] = float(value)
    if set(clocks) != {"clk", "hclk"}:
        fail(f"clocks {' '.join(sorted(clocks)) or 'none'} in {log}, not clk and hclk")
    if mode == "func" and abs(clocks["clk"] - period) > 0.001:
        fail(f"clk has a period of {clocks['clk']:g} ps in {log}, not {period:g} ps")
    return lines, seconds


def read_setup(lines, log, threshold, count):
    endpoints = {}
    reports = {}
    section = None
    for number, line in enumerate(lines, 1):
        where = f"{log}:{number}"
        if section is not None:
            if line == f"endpoint_classes report {section} end":
                paths = parse_paths("\n".join(reports[section]), f"{log} ({section})", 1.0)
                if not paths:
                    fail(f"{where}: no path to {section}")
                reports[section] = min(paths, key=lambda path: path["slack"])
                section = None
            elif line.startswith("endpoint_classes "):
                fail(f"{where}: the report of {section} has no end")
            else:
                reports[section].append(line)
            continue
        if not line.startswith("endpoint_classes "):
            continue
        if found := re.fullmatch(r"endpoint_classes report (\S+) begin", line):
            section = found.group(1)
            reports[section] = []
            continue
        if not line.startswith("endpoint_classes setup\t"):
            if re.fullmatch(r"endpoint_classes (constraints (begin|end)|clock .*|done .*)", line):
                continue
            fail(f"{where}: can't read '{line[:120]}'")
        fields = line.split("\t")
        if len(fields) != 6 or not KIND.match(fields[2]) or not KIND.match(fields[4]) \
                or not re.fullmatch(NUMBER, fields[5]):
            fail(f"{where}: can't read '{line[:160]}'")
        end, end_kind, start, start_kind, slack = fields[1:]
        if end in endpoints:
            fail(f"{where}: endpoint {end} is listed twice")
        endpoints[end] = {"end_kind": end_kind, "start": start, "start_kind": start_kind, "setup": float(slack)}
    if section is not None:
        fail(f"{log}: the report of {section} has no end, so it may be cut short")

    # the threshold is a bound that the slack must be under
    endpoints = {name: row for name, row in endpoints.items() if row["setup"] < threshold}
    ranked = sorted(endpoints, key=lambda name: (endpoints[name]["setup"], name))
    worst = ranked[:count]
    for name in worst:
        if name not in reports:
            fail(f"{log}: no report of {name}, one of the {count} worst endpoints")
        path = reports[name]
        if abs(path["slack"] - endpoints[name]["setup"]) > REPORT_TOLERANCE_PS:
            fail(f"{log}: the report gives {path['slack']:.2f} ps at {name}, the list {endpoints[name]['setup']:.3f} ps")
    return endpoints, {name: reports[name] for name in worst}


def read_hold(lines, log, names):
    holds = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("endpoint_classes hold\t"):
            if line.startswith("endpoint_classes ") and \
                    not re.fullmatch(r"endpoint_classes (constraints (begin|end)|clock .*|done .*)", line):
                fail(f"{log}:{number}: can't read '{line[:120]}'")
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not (fields[2] == "INF" or re.fullmatch(NUMBER, fields[2])):
            fail(f"{log}:{number}: can't read '{line[:160]}'")
        holds[fields[1]] = None if fields[2] == "INF" else float(fields[2])
    missing = [name for name in names if name not in holds]
    if missing or len(holds) != len(names):
        fail(f"{log} gives the hold slack of {len(holds)} endpoints, not of the {len(names)} listed"
             + (f" ({missing[0]} missing)" if missing else ""))
    return holds


def classify(row):
    start = row["start_kind"].split(":")[0]
    end = row["end_kind"].split(":")[0]
    if "macro" in (start, end):
        return "macro"
    if start == "port":
        return "input"
    if end == "port":
        return "output"
    if start == "register" and end in ("register", "gate"):
        return "register to register"
    return "other"


def figure(value, signed=True):
    if value is None:
        return "none"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def path_cells(path):
    """Launching register and data path cells: instance, master, cell delay, wire delay into the cell."""
    cells = []
    wire = 0.0
    for index, line in enumerate(path["data"]):
        if not line["driver"]:
            # the launching register's clock pin closes the clock path, not the data path
            if index > 0:
                wire += line["incr"] or 0.0
            continue
        if line["cell"] not in ("in", "out"):
            cells.append((line["pin"].rsplit("/", 1)[0], line["cell"], line["incr"] or 0.0, wire))
            wire = 0.0
    return cells, wire


def cell_lines(entries, width=106):
    """Entries joined by arrows and broken between entries, for a literal block."""
    lines = []
    line = ""
    for entry in entries:
        if line and len(line) + 3 + len(entry) > width:
            lines.append(f"    {line} >")
            line = entry
        else:
            line = f"{line} > {entry}" if line else entry
    if line:
        lines.append(f"    {line}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sort the setup endpoints of a routed netlist under a slack "
                                                 "threshold into classes, with their hold slack.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--period", required=True, help="core period in ps, CLK_PERIOD_PS")
    parser.add_argument("--threshold", type=float, default=160.0, help="setup slack bound, ps")
    parser.add_argument("--worst", type=int, default=10, help="number of worst paths to list")
    parser.add_argument("--design", required=True)
    parser.add_argument("--kit", required=True, help="folder of the macros' timing views")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500, help="s for each timer session")
    parser.add_argument("--log", required=True, help="prefix of the timer's logs")
    parser.add_argument("--out", required=True, help="reStructuredText excerpt")
    parser.add_argument("--table", required=True, help="tab-separated list of the endpoints")
    args = parser.parse_args()
    try:
        args.period = float(args.period)
    except ValueError:
        fail(f"the core period '{args.period}' is not a number of ps")
    args.sdc = dict(zip(("func", "shift"), args.sdc))
    for path in [args.netlist, args.spef, *args.sdc.values()] + [os.path.join(args.kit, f"{macro}.lib")
                                                                   for macro in args.macros]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if "PLATFORM_DIR" not in os.environ:
        fail("PLATFORM_DIR is not set")
    started = time.monotonic()

    # setup at SS, then hold at FF in both modes side by side
    result, log, problem = run_timer(args, "func", "slow", "SS", args.threads,
                                     {"CLASSES_THRESHOLD": f"{args.threshold:g}", "CLASSES_WORST": str(args.worst)})
    lines, setup_seconds = read_session(result, log, problem, "func", "SS", args.period)
    endpoints, worst = read_setup(lines, log, args.threshold, args.worst)
    names = sorted(endpoints)
    listing = f"{args.log}_endpoints.txt"
    with open(listing, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    holds = {}
    hold_seconds = 0.0
    threads = max(1, args.threads // 2)
    with ThreadPoolExecutor(2) as pool:
        runs = {mode: pool.submit(run_timer, args, mode, "fast", "FF", threads, {"CLASSES_ENDPOINTS": listing})
                for mode in ("func", "shift")}
        for mode, future in runs.items():
            result, log, problem = future.result()
            lines, seconds = read_session(result, log, problem, mode, "FF", args.period)
            holds[mode] = read_hold(lines, log, names)
            hold_seconds = max(hold_seconds, seconds)
    elapsed = time.monotonic() - started

    for name, row in endpoints.items():
        row["class"] = classify(row)
        row["func"] = holds["func"][name]
        row["shift"] = holds["shift"][name]

    # classes
    rows = []
    totals = {}
    for label in CLASSES + ("all",):
        members = [row for row in endpoints.values() if label in ("all", row["class"])]
        totals[label] = len(members)
        setups = [row["setup"] for row in members]
        cells = [label, str(len(members)), figure(min(setups)) if setups else "none",
                 f"{sum(value for value in setups if value < 0):.1f}"]
        for mode in ("func", "shift"):
            checked = [row[mode] for row in members if row[mode] is not None]
            cells += [figure(min(checked)) if checked else "none",
                      str(sum(1 for value in checked if value < HOLD_LIMIT_PS)),
                      str(len(members) - len(checked))]
        rows.append(cells)

    run = (f"netlist {literal(os.path.normpath(args.netlist))} with parasitics {literal(os.path.normpath(args.spef))}, "
           f"{literal(f'CLK_PERIOD_PS={args.period:g}')}")
    out = [prose(f"Setup endpoints with less than {args.threshold:+g} ps of slack at SS in the functional mode, on the "
                 f"{run}. The figures come from plain timer sessions (sta), one for each mode and corner, with the "
                 f"kit's LVT and SLVT libraries of the corner and the macros' views in {literal(args.kit)}. The hold "
                 f"columns give the worst hold slack at FF of every path to the same endpoints in the functional "
                 f"and shift modes, the count of endpoints under {HOLD_LIMIT_PS:g} ps, and the count that has no "
                 f"hold check in that mode. All times are in ps. The setup session took {setup_seconds:.0f} s and "
                 f"the two hold sessions, run side by side, {hold_seconds:.0f} s, so {elapsed:.0f} s in all."), ""]
    out.append(prose("An endpoint takes the class of its worst setup path. A path with a memory macro (fakeram or "
                     "fakeregfile) at either end is a macro path. Of the rest, a path from an input port is an input "
                     "path, even where it ends at an output port, and a path to an output port is an output path. "
                     "A path from a register's clock pin to a register's data pin is a register to register path, "
                     "and the enable of an integrated clock gate counts as a register data pin here. Any other path "
                     "is listed as other."))
    out.append("")
    out += table_text(["class", "endpoints", "worst setup", "TNS", "worst hold func", f"func < {HOLD_LIMIT_PS:g}",
                       "func unchecked", "worst hold shift", f"shift < {HOLD_LIMIT_PS:g}", "shift unchecked"], rows)
    out.append("")

    # worst paths
    if worst:
        out.append(prose(f"The {len(worst)} worst setup paths at SS in the functional mode. Stages counts the cells "
                         f"of the data path with the launching register, cell and wire give the sum of their cell "
                         f"and wire delays."))
        out.append("")
        rows = []
        blocks = []
        for rank, name in enumerate(worst, 1):
            row = endpoints[name]
            path = worst[name]
            cells, last_wire = path_cells(path)
            wires = sum(cell[3] for cell in cells) + last_wire
            rows.append([str(rank), figure(row["setup"]), row["class"], literal(row["start"]), literal(name),
                         str(len(cells)), figure(sum(cell[2] for cell in cells), False), figure(wires, False)])
            blocks.append(f"Rank {rank}, to {literal(name)}::")
            blocks.append("")
            blocks += cell_lines([f"{instance} ({master}) {delay:.1f}" for instance, master, delay, _ in cells])
            blocks.append("")
        out += table_text(["rank", "slack", "class", "start point", "end point", "stages", "cell", "wire"], rows)
        out.append("")
        out.append(prose("Cells along each path, each with its master and cell delay:"))
        out.append("")
        out += blocks

    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")

    def slack_text(value):
        return "unchecked" if value is None else f"{value:.3f}"

    with open(args.table, "w") as handle:
        handle.write("endpoint\tclass\tsetup_ss_func_ps\thold_ff_func_ps\thold_ff_shift_ps\tstart\n")
        for name in sorted(endpoints, key=lambda name: (endpoints[name]["setup"], name)):
            row = endpoints[name]
            handle.write(f"{name}\t{row['class']}\t{row['setup']:.3f}\t{slack_text(row['func'])}\t"
                         f"{slack_text(row['shift'])}\t{row['start']}\n")

    counts = ", ".join(f"{label} {totals[label]}" for label in CLASSES)
    worst_setup = min((row["setup"] for row in endpoints.values()), default=None)
    print(f"PASS {NAME}: {totals['all']} setup endpoints under {args.threshold:+g} ps at SS with "
          f"CLK_PERIOD_PS={args.period:g} ({counts}), worst {figure(worst_setup)} ps, "
          f"{elapsed:.0f} s in the timer, {args.out} and {args.table}")


if __name__ == "__main__":
    main()
