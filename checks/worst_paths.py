#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap

NAME = "worst_paths"
# sign-off gives its times in ns and its path reports to 0.1 ps
SIGNOFF_PS = 1000.0
REPORT_TOLERANCE_PS = 0.1
CHECKS = {"setup": ("max", "setup.rpt", "SS", "slow"), "hold": ("min", "hold.rpt", "FF", "fast")}
GROUPS = (("setup", "func"), ("hold", "func"), ("hold", "shift"))
MODES = ("func", "shift")

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v])\s+(\S+)\s+\((.+)\)\s*$")
OTHER_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(?:[\^v]\s+)?(\S.*?)\s*$")
KNOWN = re.compile(r"(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                   r"|(input|output) external delay|data (arrival|required) time|clock uncertainty"
                   r"|clock reconvergence pessimism|library (setup|hold) time|max_delay|min_delay"
                   r"|slack \((MET|VIOLATED)\))$")
MESSAGE = re.compile(r"^(\[WARNING [A-Z]+-\d+\]|Warning( \d+)?:)")
CLOCKED = re.compile(r"\((.+?) clocked by (\S+?)\)")


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"no {what} {path}: {error.strerror}")


# full path reports

def parse_paths(text, source, scale):
    """Every path of a report in the timer's full format, times in ps."""
    paths = []
    path = None
    last = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{source}:{number}"
        stripped = line.strip()
        if not stripped or MESSAGE.match(stripped) or re.fullmatch(r"-+", stripped):
            continue
        if stripped.startswith("Startpoint:"):
            if path is not None:
                fail(f"{where}: a path starts before the one above it ends with a slack")
            path = {"start": stripped.split()[1], "start_kind": None, "lines": [], "header": None}
            last = "start"
        elif stripped.startswith("Endpoint:") and path is not None:
            path["end"] = stripped.split()[1]
            last = "end"
        elif path is None:
            fail(f"{where}: '{stripped[:100]}' stands outside a path")
        elif not stripped.startswith("(") or last is None:
            last = None
        if last is not None:
            # the clock of a start or end point follows its name, on the same line or the next
            clocked = CLOCKED.search(stripped)
            if clocked:
                path[f"{last}_kind"], path[f"{last}_clock"] = clocked.groups()
                last = None
            elif stripped.startswith("("):
                fail(f"{where}: can't read '{stripped}'")
            continue
        if stripped.startswith("Path Group:"):
            path["group"] = stripped.split(":", 1)[1].strip()
        elif stripped.startswith("Path Type:"):
            path["type"] = stripped.split(":", 1)[1].strip()
        elif stripped.endswith("Description"):
            path["header"] = stripped.split()
        elif path["header"] is None:
            fail(f"{where}: '{stripped[:100]}' comes before the path's column header")
        elif found := PIN_LINE.match(line):
            numbers = [float(value) for value in found.group(1).split()]
            path["lines"].append({"pin": found.group(3), "cell": found.group(4), "edge": found.group(2),
                                  "incr": numbers[-2] * scale if len(numbers) > 1 else None,
                                  "time": numbers[-1] * scale, "driver": len(numbers) == len(path["header"]) - 1})
        elif (found := OTHER_LINE.match(line)) and KNOWN.match(found.group(2)):
            numbers = [float(value) for value in found.group(1).split()]
            path["lines"].append({"pin": None, "text": found.group(2), "time": numbers[-1] * scale,
                                  "incr": numbers[-2] * scale if len(numbers) > 1 else None})
            if found.group(2).startswith("slack"):
                paths.append(finish(path, where))
                path = None
        else:
            fail(f"{where}: can't read '{stripped[:100]}'")
    if path is not None:
        fail(f"{source}: the last path has no slack, so the report may be cut short")
    return paths


def finish(path, where):
    lines = path["lines"]
    texts = [line.get("text") for line in lines]
    for needed in ("data arrival time", "data required time"):
        if needed not in texts:
            fail(f"{where}: the path from {path['start']} has no {needed}")
    if "Fanout" not in path["header"]:
        fail(f"{where}: the report has no fanout column, so the cells of a path can't be counted")
    if path.get("type") not in ("max", "min") or not path.get("end"):
        fail(f"{where}: the path from {path['start']} has no end point or no path type")
    arrival_at = texts.index("data arrival time")
    required_at = texts.index("data required time")
    launch = lines[:arrival_at]
    capture = lines[arrival_at + 1:required_at]

    # the data path begins at the input delay of a port or at the start register's first pin
    if path["start_kind"] == "input port":
        begins = [index for index, line in enumerate(launch) if line.get("text") == "input external delay"]
    else:
        begins = [index for index, line in enumerate(launch)
                  if line["pin"] and line["pin"].rsplit("/", 1)[0] == path["start"]]
    if not begins:
        fail(f"{where}: start point {path['start']} is not on its own path")
    data = [line for line in launch[begins[0]:] if line["pin"]]
    if not data:
        fail(f"{where}: the path from {path['start']} has no data pins")

    # the clock pin that a port's budget refers to and its latency, where the report shows them
    if path.get("end_kind") == "output port" and "output external delay" in texts[arrival_at:required_at]:
        budget = capture[:texts[arrival_at + 1:].index("output external delay")]
    elif path["start_kind"] == "input port":
        budget = launch[:begins[0]]
    else:
        budget = []
    pins = [line["pin"] for line in budget if line["pin"]]
    latency = [line["incr"] for line in budget if line.get("text", "").startswith("clock network delay")]
    reference = pins[-1] if pins else None

    return {"start": path["start"], "end": path["end"], "end_pin": data[-1]["pin"], "clock": path.get("end_clock"),
            "type": path["type"], "group": path.get("group"), "data": data, "reference": reference,
            "latency": latency[0] if latency else None,
            "arrival": lines[arrival_at]["time"], "required": lines[required_at]["time"],
            "slack": lines[-1]["time"],
            "cells": sum(1 for line in data if line["driver"] and line["cell"] not in ("in", "out"))}


# endpoint table of a sign-off timing folder

def read_table(path):
    text = read_text(path, "endpoint table")
    rows = text.splitlines()
    if not rows or rows[-1].split("\t")[0] != "end":
        fail(f"{path} does not close with its end row, so it may be cut short")
    table = {"slack": [], "port": {}, "sink": {}, "clock": {}, "worst": {}, "delay": {}}
    for number, row in enumerate(rows, 1):
        fields = row.split("\t")
        kind = fields[0]
        try:
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError
                table["slack"].append({"side": fields[1], "output": fields[3] == "1",
                                       "slack": float(fields[4]) * SIGNOFF_PS, "end": fields[5], "start": fields[6]})
            elif kind == "port":
                table["port"][fields[1]] = fields[2]
            elif kind == "sink":
                table["sink"][fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "clock":
                table["clock"][fields[1]] = float(fields[2]) * SIGNOFF_PS
            elif kind == "worst":
                table["worst"][fields[1]] = float(fields[2]) * SIGNOFF_PS
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                reference = None
                if "-reference_pin" in fields:
                    reference = fields[fields.index("-reference_pin") + 1].removeprefix("pins:")
                sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
                for field in fields:
                    if field.startswith("ports:"):
                        for port in field.removeprefix("ports:").split():
                            for side in sides:
                                table["delay"][port, side] = (clock, reference)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: can't read the {kind} row '{row[:100]}'")
    for side in ("max", "min"):
        rows = [row["slack"] for row in table["slack"] if row["side"] == side]
        if not rows or side not in table["worst"] or abs(min(rows) - table["worst"][side]) > 0.01:
            fail(f"{path}: the worst {side} slack row does not agree with the slack rows")
    return table


def point(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def clock_of(table, row):
    """The capturing register's clock, else the launching one's, else the port budget's."""
    for name in (point(row["end"]), point(row["start"])):
        if name in table["sink"]:
            return table["sink"][name]
    for name in (row["end"], row["start"]):
        if (name, row["side"]) in table["delay"]:
            return table["delay"][name, row["side"]][0]
    return None


def find_path(paths, side, pin, slack, source):
    """The report's worst path to an endpoint pin or from an input port, if it is the one that sta.tsv ranks."""
    found = [path for path in paths if path["type"] == side and pin in (path["end_pin"], path["start"])]
    if not found:
        return None
    path = min(found, key=lambda path: path["slack"])
    if path["slack"] < slack - REPORT_TOLERANCE_PS:
        fail(f"{source} gives {path['slack']:.1f} ps at {pin} where sta.tsv gives {slack:.3f} ps as its worst")
    # a path of another group than the endpoint's worst one
    if path["slack"] > slack + REPORT_TOLERANCE_PS:
        return None
    return path


def prose(text):
    return textwrap.fill(text, width=110, break_long_words=False, break_on_hyphens=False)


def literal(name):
    return f"``{name}``"


def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def block_lines(columns):
    """Points of one or more paths through the same pins, each path with its increment and arrival."""
    data = [path["data"] for _, path in columns]
    width = max(len(line["pin"]) for line in data[0])
    lines = [" " * width + "".join(f"{label:>21}  " for label, _ in columns),
             "point".ljust(width) + "".join(f"{'incr':>12}  {'arrival':>7}  " for _ in columns)]
    for row in zip(*data):
        figures = [f"{line['incr'] or 0.0:12.1f}  {line['time']:7.1f} {line['edge']}" for line in row]
        lines.append(row[0]["pin"].ljust(width) + "".join(figures))
    lines.append("required".ljust(width) + "".join(f"{path['required']:21.1f}  " for _, path in columns))
    lines.append("slack".ljust(width) + "".join(f"{path['slack']:+21.1f}  " for _, path in columns))
    return [("    " + line).rstrip() for line in lines]


def same_pins(paths):
    return len({tuple(line["pin"] for line in path["data"]) for path in paths}) == 1


def same_points(first, second):
    shape = lambda path: [(line["pin"], line["edge"], round(line["incr"] or 0.0, 1)) for line in path["data"]]
    return shape(first) == shape(second)


# a plain timer on the run's netlist and parasitics

def time_ports(args, mode, corner, ports, references):
    process = CHECKS["setup" if corner == "slow" else "hold"][2]
    spef = os.path.join(args.signoff, "parasitics", f"{process}.spef")
    for path in (args.netlist, spef, args.sdc[MODES.index(mode)]):
        if not os.path.isfile(path):
            fail(f"no file {path} for the timer")
    environment = dict(os.environ, WORST_CORNER=corner, WORST_NETLIST=args.netlist, WORST_SPEF=spef,
                       WORST_SDC=args.sdc[MODES.index(mode)], WORST_PORTS=" ".join(ports),
                       WORST_REFERENCES=" ".join(references), DESIGN=args.design,
                       FLOW_DIR=args.flow)
    log = f"{args.log}_{mode}_{process}.log"
    try:
        run = subprocess.run(shlex.split(args.timer) + [os.path.join(os.path.dirname(__file__), "worst_paths.tcl")],
                             env=environment, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not run in {mode} mode at {process}: {error}")
    output = run.stdout + run.stderr
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    with open(log, "w") as handle:
        handle.write(output)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            print(line)
            sys.exit(1)
    errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if run.returncode != 0 or errors:
        fail(f"the timer ended with {run.returncode} in {mode} mode at {process}: "
             f"{errors[0] if errors else 'no message'} (see {log})")

    unit = re.search(r"^\s*time 1(ps|ns)\s*$", run.stdout, re.M)
    if not unit:
        fail(f"no time unit in {log}")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    clocks = {name: float(period) * scale
              for name, period in re.findall(r"^worst_paths clock (\S+) (\S+)$", run.stdout, re.M)}
    arrivals = {name: (float(early) * scale, float(late) * scale)
                for name, early, late in re.findall(r"^worst_paths arrival (\S+) (\S+) (\S+)$", run.stdout, re.M)}
    if set(arrivals) != set(references):
        fail(f"no clock arrival of {sorted(set(references) - set(arrivals))} in {log}")
    found = {}
    for name in ports:
        marker = f"^worst_paths port {re.escape(name)}"
        section = re.search(rf"{marker} (\w+) begin\n(.*?){marker} end", run.stdout, re.S | re.M)
        if not section:
            fail(f"no report of port {name} in {log}")
        paths = parse_paths(section.group(2), f"{log} ({name})", scale)
        if len(paths) != 1:
            fail(f"{len(paths)} paths for port {name} in {log}, not one")
        found[name] = paths[0]
    return clocks, arrivals, found, log


def main():
    parser = argparse.ArgumentParser(description="Write the worst paths of a sign-off run as reStructuredText.")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--ports", default="", help="ports to list, separated by spaces")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--netlist", help="netlist for the timer, by default the run's layout/final.v")
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1200, help="s for each timer session")
    parser.add_argument("--log", required=True, help="prefix of the timer's logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.netlist = args.netlist or os.path.join(args.signoff, "layout", "final.v")
    ports = args.ports.split()

    if not os.path.isdir(args.signoff):
        fail(f"no sign-off folder {args.signoff}")
    summary = os.path.join(args.signoff, "report.json")
    try:
        verdict = json.loads(read_text(summary, "sign-off summary")).get("verdict")
    except ValueError as error:
        fail(f"{summary} can't be read: {error}")

    # reports of every mode and corner that the excerpt needs
    tables = {}
    reports = {}
    needed = {(check, mode) for check, mode in GROUPS}
    if ports:
        needed |= {(check, mode) for check in CHECKS for mode in MODES}
    for check, mode in sorted(needed):
        side, report, process, _ = CHECKS[check]
        folder = os.path.join(args.signoff, "timing", mode, process)
        if not os.path.isdir(folder):
            fail(f"no timing folder {folder}")
        if (mode, process) not in tables:
            tables[mode, process] = read_table(os.path.join(folder, "sta.tsv"))
        path = os.path.join(folder, report)
        reports[check, mode] = parse_paths(read_text(path, "path report"), path, SIGNOFF_PS)

    run = os.path.normpath(args.signoff)
    out = [prose(f"Worst paths of the sign-off run in {literal(run)} (verdict {verdict}), all times in ps. Each "
                 f"table ranks the endpoints of one mode and corner by their slack in that folder's "
                 f"{literal('sta.tsv')}, which holds one row for each endpoint. Start point, clock, data arrival, "
                 f"required time and cells come from the full path report beside it. Cells counts the cell stages "
                 f"of the data path with the launching register, and the clock is the one that captures the path."),
           ""]
    rows_written = 0
    for check, mode in GROUPS:
        side, report, process, _ = CHECKS[check]
        table = tables[mode, process]
        folder = f"timing/{mode}/{process}"
        ranked = sorted((row for row in table["slack"] if row["side"] == side),
                        key=lambda row: (row["slack"], row["end"]))
        if len(ranked) < args.count:
            fail(f"{len(ranked)} {check} endpoints in {folder}/sta.tsv, fewer than {args.count}")
        rows = []
        missing = 0
        for row in ranked[:args.count]:
            path = find_path(reports[check, mode], side, row["end"], row["slack"], f"{folder}/{report}")
            if path:
                rows.append([f"{row['slack']:+.1f}", literal(path["start"]), literal(row["end"]), path["clock"],
                             f"{path['arrival']:.1f}", f"{path['required']:.1f}", path["cells"]])
            else:
                missing += 1
                rows.append([f"{row['slack']:+.1f}", literal(point(row["start"])), literal(row["end"]),
                             clock_of(table, row) or "unknown", "", "", ""])
        out.append(prose(f"{check.capitalize()} at {process} in {mode} mode, from {literal(folder + '/sta.tsv')} and "
                         f"{literal(folder + '/' + report)}:"))
        out.append("")
        out += table_text(["slack", "start point", "end point", "clock", "arrival", "required", "cells"], rows)
        if missing:
            out.append("")
            out.append(prose(f"{report} holds {args.count - missing} of these {args.count} paths, since it reports a "
                             f"few paths of each path group. The other {missing} were ranked by sta.tsv alone, which "
                             f"gives their start point, and their clock is that of the registers' clock pins listed "
                             f"there. They have no arrival, required time or cells."))
        out.append("")
        rows_written += len(rows)

    if ports:
        rows_written += write_ports(args, ports, tables, reports, out)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    print(f"PASS {NAME}: {args.out} from {run}, {rows_written} rows"
          + (f", ports {' '.join(ports)}" if ports else ""))


def write_ports(args, ports, tables, reports, out):
    # the port must be on the block and timed in every mode
    figures = {}
    for name in ports:
        for mode in MODES:
            for check in CHECKS:
                side, report, process, corner = CHECKS[check]
                table = tables[mode, process]
                source = f"timing/{mode}/{process}/sta.tsv"
                if name not in table["port"]:
                    fail(f"port {name} does not appear in {source}")
                key = "end" if table["port"][name] == "output" else "start"
                rows = [row for row in table["slack"] if row["side"] == side and row[key] == name]
                if not rows:
                    fail(f"port {name} has no {check} path in {source}")
                row = min(rows, key=lambda row: (row["slack"], row["end"]))
                path = find_path(reports[check, mode], side, name, row["slack"], f"timing/{mode}/{process}/{report}")
                figures[name, mode, check] = {"row": row, "path": path, "output": key == "end",
                                              "reference": table["delay"].get((name, side), (None, None))[1]}

    # what the reports lack goes to the timer, one session for each mode and corner
    timed = {}
    logs = []
    budgets = {}
    for mode in MODES:
        for check in CHECKS:
            side, report, process, corner = CHECKS[check]
            lacking = [name for name in ports if figures[name, mode, check]["path"] is None]
            if not lacking:
                continue
            references = sorted({figures[name, mode, check]["reference"] for name in lacking} - {None})
            clocks, arrivals, found, log = time_ports(args, mode, corner, lacking, references)
            for clock, period in tables[mode, process]["clock"].items():
                if abs(clocks.get(clock, -1.0) - period) > 0.01:
                    fail(f"clock {clock} has a period of {clocks.get(clock)} ps in {log}, "
                         f"{period:.1f} ps in timing/{mode}/{process}/sta.tsv")
            logs.append(log)
            for name, path in found.items():
                timed[name, mode, check] = path
                figure = figures[name, mode, check]
                theirs = figure["reference"]
                if path["reference"] and theirs and path["reference"] != theirs and path["latency"] is not None:
                    # a later reference moves an output's required time and an input's arrival alike
                    arrival = arrivals[theirs][1 if side == "max" else 0]
                    later = None if math.isinf(arrival) else path["latency"] - arrival
                    sign = (1 if figure["output"] else -1) * (1 if side == "max" else -1)
                    rest = None if later is None else path["slack"] - figure["row"]["slack"] - sign * later
                    budgets.setdefault((mode, process, path["reference"], theirs), []).append((later, rest))

    rows = []
    for name in ports:
        for mode in MODES:
            for check in CHECKS:
                side, report, process, corner = CHECKS[check]
                figure = figures[name, mode, check]
                row = figure["row"]
                start = point(row["start"]) if figure["output"] else name
                if figure["path"]:
                    timer, gap = f"in {report}", ""
                else:
                    path = timed[name, mode, check]
                    timer, gap = f"{path['slack']:+.1f}", f"{path['slack'] - row['slack']:+.1f}"
                rows.append([literal(name), mode, f"{check} {process}", f"{row['slack']:+.1f}", literal(start),
                             timer, gap])
    out.append(prose("Named ports, with the worst slack of each port's paths in sta.tsv of the mode and corner, "
                     "setup at SS and hold at FF:"))
    out.append("")
    out += table_text(["port", "mode", "check", "slack", "start point", "timer", "difference"], rows)
    out.append("")

    if timed:
        out.append(prose(f"The run's full path reports do not hold the paths with a timer figure. Each of them was "
                         f"timed in a plain timer session (sta) on the run's netlist "
                         f"({literal(os.path.normpath(args.netlist))}) and parasitics ({literal('parasitics/SS.spef')} "
                         f"or {literal('FF.spef')}), with the kit's libraries of the corner and the mode's "
                         f"constraints. Its logs are in {literal(os.path.dirname(logs[0]) or '.')}. The difference is "
                         f"the timer's slack less the run's."))
        out.append("")
    if budgets:
        out.append(prose("The ports' budgets refer to the clock pin of the register nearest the mean clock arrival, "
                         "and the timer took another register than the run did (sdc rows of sta.tsv). Later gives "
                         "how much later the timer clocks its own reference pin than the run's, and rest is the "
                         "largest part of a difference that this leaves unexplained:"))
        out.append("")
        references = []
        unclocked = []
        for (mode, process, ours, theirs), entries in sorted(budgets.items()):
            if any(later is None for later, _ in entries):
                references.append([mode, process, literal(ours), literal(theirs), "no arrival", ""])
                unclocked.append((mode, process, theirs))
                continue
            later = sorted({f"{later:+.1f}" for later, _ in entries})
            rest = max(abs(rest) for _, rest in entries)
            references.append([mode, process, literal(ours), literal(theirs), ", ".join(later), f"{rest:.1f}"])
        out += table_text(["mode", "corner", "timer's reference", "run's reference", "later", "rest"], references)
        out.append("")
        if unclocked:
            places = " and ".join(f"{mode} mode at {process}" for mode, process, _ in unclocked)
            out.append(prose(f"The timer gives no clock arrival at the run's reference pin in {places}, so there the "
                             f"part of the difference that the reference pin makes is not known."))
            out.append("")

    # one block for each port and mode, with the shift paths only where they run otherwise
    for name in ports:
        shown = {}
        for mode in MODES:
            paths = []
            sources = set()
            for check in CHECKS:
                side, report, process, corner = CHECKS[check]
                found = figures[name, mode, check]["path"]
                paths.append((f"{check} {process}", found or timed[name, mode, check]))
                sources.add(f"from {report}" if found else "timed in the plain timer")
            how = " and ".join(sorted(sources))
            if mode == "shift" and all(same_points(path, shown[label]) for label, path in paths):
                out.append(prose(f"In shift mode the paths of {literal(name)} run through the same points with the "
                                 f"same delays ({how})."))
                out.append("")
                continue
            shown = dict(paths)
            groups = [paths] if same_pins([path for _, path in paths]) else [[column] for column in paths]
            for group in groups:
                out.append(f"{literal(name)} in {mode} mode, {how}::")
                out.append("")
                out += block_lines(group)
                out.append("")
    return len(rows)


if __name__ == "__main__":
    main()
