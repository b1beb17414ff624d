#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import sys

NAME = "reset_pulse"
TOP = "crummock_cc_reset_pulse_tb"
MODELS = ("asap7_cells.v", "fakeram_256x64.v")
VIEWS = ("views/fakeregfile_64x64.v", "views/fakeregfile_128x64.v")
BENCH_MODELS = ("tb/crummock_cc_shader_engine.sv", "tb/crummock_cc_l2_slice.sv", "tb/crummock_cc_ahb_manager.sv")
BENCH = "tests/reset_pulse_tb.sv"

SHORT_NS = 0.3

# limits taken from the Interface of crummock-cc, section Reset, widened by one STATUS read (two hclk cycles)
# and half an hclk cycle of alignment
CORE_RESET_RISE_NS = 12.0 + 5.0 + 1.25
CORE_RESET_CLEAR_NS = 3 * 2.5 + 5.0 + 1.25
SWEEP_CYCLES = 190
SWEEP_TOLERANCE = 0.1
INTERVAL_POLLS = 40

RESULT_FIELDS = ("edges", "in_flight", "crossed", "valid", "ready", "stale_r", "stale_b", "reopened", "reopen_edge",
                 "low_count", "fall_ns", "reopen_ns", "polls", "core_reset_first", "core_reset_cleared",
                 "core_reset_zero_early", "core_reset_again", "busy_in_reset", "idle_in_reset", "idle_in_reset_first",
                 "busy_after", "busy_cleared", "busy_again", "held", "held_status", "status_before", "command_lead",
                 "errors_before", "errors_interval", "errors_after", "reads_left", "quiet", "flushed", "status",
                 "err_status")
HEX_FIELDS = ("held_status", "status_before", "status", "err_status")
INTERVAL_FIELDS = ("core_reset_first", "polls", "moves", "returns", "wr_closed", "errors", "filling_returned",
                   "clean_returned")

MODEL_ERROR = re.compile(r"^ERROR (?:[\d.]+ ns )?(l2|shader|ahb|pulse): ")
ASSERTION_FAILED = re.compile(r"assertion failed", re.I)
ASSERTION_LABEL = re.compile(r"\b(\w+)\s*:\s*assert\s+property\b")
SIMULATOR_ERROR = re.compile(r"^\s*%?(error|fatal)\b|\b(error|fatal):|assertion failed", re.I)


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def clock_period(path):
    """The core clock's period in ns, from the grade's design description."""
    try:
        clocks = json.load(open(path))["clocks"]
        periods = [float(clock["period_ns"]) for clock in clocks if clock["port"] == "clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} gives no clocks ({error})")
    if len(periods) != 1 or periods[0] <= 0:
        fail(f"{path} gives {len(periods)} periods of clk, not one")
    return periods[0]


# edges of clk that sample rst_n low (0 for a pulse between two edges), the phase of the fall after an edge,
# the all-valid edge to take (0 for the first), and the command around the pulse, at one clk period
def planned_runs(period):
    runs = []
    for edges in (1, 2, 3, 4):
        for index, phase in enumerate((0.1, 0.3, 0.6)):
            runs.append({"edges": edges, "phase": phase, "skip": index % 2, "command": "none"})
    for phase in (0.1, 0.4, 0.65):
        runs.append({"edges": 0, "phase": phase, "skip": 0, "command": "none"})
    for edges, command in ((1, "flush"), (1, "invalidate"), (1, "held"), (4, "flush")):
        runs.append({"edges": edges, "phase": 0.3, "skip": 0, "command": command})
    for run in runs:
        run["period"] = period
        run["plusargs"] = (f"+period_ns={period:.3f} +edges={run['edges']} +phase={run['phase']:.2f} +skip={run['skip']}"
                           f" +command={run['command']}" + ("" if run["edges"] else f" +short_ns={SHORT_NS}"))
        if run["edges"]:
            name = f"{run['edges']} edge{'s' if run['edges'] > 1 else ''}, fall at {run['phase']:.2f}"
        else:
            name = f"{SHORT_NS} ns between edges, fall at {run['phase']:.2f}"
        name += {"none": "", "flush": ", FLUSH before", "invalidate": ", INVALIDATE before",
                 "held": ", FLUSH held"}[run["command"]]
        run["name"] = name
    return runs


def prepare(args):
    try:
        design = json.load(open(args.design))
        design_files = list(design["files"])
        model = design["model"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.design} gives no rtl files or reference model ({error})")
    if args.netlist:
        design_files = [args.netlist]
        view = f"netlist {args.netlist}"
    else:
        design_files = [os.path.join(args.rtl, os.path.basename(path)) if os.path.basename(os.path.dirname(path)) == "rtl"
                        else path for path in design_files]
        view = f"rtl {args.rtl}"
    period = clock_period(args.design)
    view += f" at a clk period of {period:.3f} ns"
    sources = ([os.path.join(args.models, name) for name in MODELS] + list(VIEWS) + design_files + [model]
               + list(BENCH_MODELS) + [BENCH])
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    runs = planned_runs(period)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("".join(f"{path}\n" for path in sources))
    with open(os.path.join(args.out, "runs.txt"), "w") as out:
        out.write("".join(f"{run['plusargs']}\n" for run in runs))
    with open(os.path.join(args.out, "view.txt"), "w") as out:
        out.write(view + "\n")
    print(f"{NAME}: {len(runs)} runs of {TOP} on the {view}")


def assertion_labels(rtl):
    labels = set()
    for path in glob.glob(os.path.join(rtl, "*.sv")):
        labels.update(ASSERTION_LABEL.findall(open(path, errors="replace").read()))
    return labels


def read_run(out, index):
    def read(suffix):
        path = os.path.join(out, "runs", f"{index}.{suffix}")
        return open(path, errors="replace").read() if os.path.isfile(path) else None
    return read("exit"), read("log"), read("args")


def fields_of(line, names, what):
    fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    missing = [name for name in names if name not in fields]
    if missing:
        return None, f"the {what} line lacks {', '.join(missing)}"
    values = {}
    try:
        for name in names:
            if name in HEX_FIELDS:
                values[name] = int(fields[name], 16)
            elif re.fullmatch(r"-?\d+", fields[name]):
                values[name] = int(fields[name])
            else:
                values[name] = float(fields[name])
    except ValueError:
        return None, f"unparsed {what} line: {line[:200]}"
    return values, None


# one run's facts from its log, or the reason that it could not be judged
def parse_run(out, index, run, labels):
    status, log, ran = read_run(out, index)
    if status is None or log is None:
        return None, "no result from the simulator"
    if ran is not None and ran.strip() != run["plusargs"]:
        return None, f"the simulator ran '{ran.strip()}'"
    status = status.strip()
    if status == "timeout":
        return None, "stopped at the time limit of the run"

    lines = log.splitlines()
    facts = {"messages_first": [], "messages_interval": [], "messages_after": [], "assertions": [],
             "valid_lines": [], "crossed_lines": [], "ready_lines": [], "stale_lines": [], "in_flight_text": "",
             "clock_lines": [], "limit": False}
    results = []
    intervals = []
    stage = "first"
    for number, line in enumerate(lines):
        if line.startswith("PULSE 2"):
            stage = "after"
        elif line.startswith("PULSE 1"):
            stage = "interval" if run["edges"] == 0 else "after"
        if MODEL_ERROR.match(line):
            facts[f"messages_{stage}"].append(line.strip())
        elif ASSERTION_FAILED.search(line):
            # the label of a failed assertion of the rtl is on the line or on one of the two below it
            text = " ".join(lines[number:number + 3])
            names = [label for label in labels if re.search(rf"\b{label}\b", text)]
            if not names:
                return None, f"simulator error: {line.strip()}"
            facts["assertions"].extend(names)
        elif SIMULATOR_ERROR.search(line):
            return None, f"simulator error: {line.strip()}"
        elif line.startswith("RESULT "):
            results.append(line)
        elif line.startswith("RESULT_INTERVAL "):
            intervals.append(line)
        elif line.startswith("INFLIGHT "):
            facts["in_flight_text"] = line.split(":", 1)[1] if ":" in line else line
        elif line.startswith("VALID "):
            facts["valid_lines"].append(line[len("VALID "):])
        elif line.startswith("CROSS "):
            facts["crossed_lines"].append(line[len("CROSS "):].rstrip(";"))
        elif line.startswith("READY "):
            facts["ready_lines"].append(line[len("READY "):])
        elif line.startswith("STALE "):
            facts["stale_lines"].append(line[len("STALE "):])
        elif line.startswith("CLOCK "):
            facts["clock_lines"].append(line)
        elif line == "BENCH LIMIT":
            facts["limit"] = True

    # the bench must have run at the planned period
    if len(facts["clock_lines"]) != 1:
        return None, f"{len(facts['clock_lines'])} CLOCK lines, expected one"
    clock, problem = fields_of(facts["clock_lines"][0], ("period_ns",), "CLOCK")
    if problem:
        return None, problem
    if abs(clock["period_ns"] - run["period"]) > 0.0005:
        return None, f"the bench ran clk at {clock['period_ns']} ns, not {run['period']:.3f} ns"
    if facts["limit"]:
        facts["hang"] = "the run passed its limit of 60000 cycles"
        return facts, None
    if "BENCH DONE" not in lines:
        return None, "no BENCH DONE line"
    if len(results) != 1:
        return None, f"{len(results)} RESULT lines, expected one"
    values, problem = fields_of(results[0], RESULT_FIELDS, "RESULT")
    if problem:
        return None, problem
    facts.update(values)
    if run["edges"] == 0:
        if len(intervals) != 1 and facts["in_flight"] == 8:
            return None, f"{len(intervals)} RESULT_INTERVAL lines, expected one"
        if intervals:
            values, problem = fields_of(intervals[0], INTERVAL_FIELDS, "RESULT_INTERVAL")
            if problem:
                return None, problem
            facts["interval_result"] = values
    if facts["edges"] != run["edges"]:
        return None, f"the run reports {facts['edges']} edges, expected {run['edges']}"

    # a failed assertion of the rtl ends the run with a nonzero status, and nothing else that it may show does
    if status != "0" and not facts["assertions"]:
        return None, f"exit status {status}"
    return facts, None


def counted(count, word):
    return f"{count} {word}{'s' if count != 1 else ''}"


def messages(lines, limit=3):
    shown = "; ".join(lines[:limit])
    return shown + (f" and {len(lines) - limit} more" if len(lines) > limit else "")


# faults of a run, each as (kind, text); a bench that could not set up the case is a fault of kind "setup"
def faults_of(run, facts):
    faults = []
    if facts["limit"]:
        faults.append(("hang", facts["hang"]))
        if facts["messages_first"] or facts["messages_after"]:
            faults.append(("models", messages(facts["messages_first"] + facts["messages_after"])))
        return faults
    if facts["in_flight"] != 8:
        faults.append(("setup", f"only {facts['in_flight']} of 8 ports were in flight at the pulse"))
        return faults
    if facts["errors_before"] or facts["messages_first"]:
        faults.append(("setup", f"{counted(facts['errors_before'], 'model error')} before the pulse: "
                                f"{messages(facts['messages_first'])}"))
    if facts["low_count"] != max(run["edges"], 1):
        faults.append(("setup", f"rst_n was sampled low at {facts['low_count']} edges"))

    if facts["valid"] or facts["valid_lines"]:
        faults.append(("valid", "a valid output was not 0 at an edge where it must be: "
                                f"{messages(facts['valid_lines'], 4)}"))
    if facts["crossed"] or facts["crossed_lines"]:
        faults.append(("crossed", "transfers crossed the reset, made at edges where the other side was out of reset "
                                  f"before the block had reopened: {messages(facts['crossed_lines'], 4)}"))
    if facts["ready"] or facts["ready_lines"]:
        faults.append(("ready", "a shader port was open while the core was in reset: "
                                f"{messages(facts['ready_lines'])}"))
    if facts["stale_r"] or facts["stale_b"]:
        faults.append(("stale", f"the block took {counted(facts['stale_r'], 'R beat')} and "
                                f"{counted(facts['stale_b'], 'B response')} of IDs that it no longer held: "
                                f"{messages(facts['stale_lines'], 2)}"))
    if facts["errors_after"] or facts["messages_after"]:
        faults.append(("models", f"{counted(facts['errors_after'], 'model error')} after the reset: "
                                 f"{messages(facts['messages_after'])}"))
    if facts["assertions"]:
        faults.append(("assertion", f"rtl assertion {', '.join(sorted(set(facts['assertions'])))} failed"))

    if not facts["reopened"]:
        faults.append(("hang", "the write port did not open within 1000 cycles of the pulse"))
    elif not facts["quiet"] or facts["reads_left"]:
        faults.append(("hang", f"the traffic after the reset did not end within 8000 cycles, "
                               f"{counted(facts['reads_left'], 'read')} never returned"))
    elif not facts["flushed"]:
        faults.append(("hang", "the FLUSH after the reset did not end"))

    faults.extend(status_faults(run, facts))
    return faults


# STATUS across the judged pulse, times in ns from the fall of rst_n
def status_faults(run, facts):
    faults = []
    first = facts["core_reset_first"]
    cleared = facts["core_reset_cleared"]
    if facts["reopened"]:
        if first < 0:
            faults.append(("status", f"STATUS.CORE_RESET never read 1 in {facts['polls']} reads"))
        elif first > CORE_RESET_RISE_NS:
            faults.append(("status", f"STATUS.CORE_RESET first read 1 at {first} ns, later than "
                                     f"{CORE_RESET_RISE_NS} ns after the fall"))
        if facts["core_reset_zero_early"]:
            faults.append(("status", "STATUS.CORE_RESET read 0 before the write port opened"))
        if first >= 0 and cleared < 0:
            faults.append(("status", "STATUS.CORE_RESET did not return to 0"))
        elif cleared - facts["reopen_ns"] > CORE_RESET_CLEAR_NS:
            faults.append(("status", f"STATUS.CORE_RESET read 1 until {cleared - facts['reopen_ns']:.1f} ns after "
                                     f"the write port opened, more than {CORE_RESET_CLEAR_NS} ns"))
        if facts["core_reset_again"]:
            faults.append(("status", "STATUS.CORE_RESET read 1 again after it had cleared"))
        if first >= 0 and cleared >= 0 and max(run["edges"], 1) == 1:
            cycles = (cleared - first) / run["period"]
            if abs(cycles - SWEEP_CYCLES) > SWEEP_TOLERANCE * SWEEP_CYCLES:
                faults.append(("status", f"STATUS.CORE_RESET read 1 for {cycles:.0f} clk cycles after a pulse of the "
                                         f"shortest length, not about {SWEEP_CYCLES}"))

    command = run["command"]
    if command == "none" and (facts["busy_in_reset"] or facts["busy_after"] or facts["busy_again"]):
        faults.append(("command", "STATUS.BUSY read 1 with no command written"))
    if command in ("flush", "invalidate"):
        if not facts["status_before"] & 1:
            faults.append(("command", f"STATUS read {facts['status_before']:#x} after CMD was written, BUSY 0"))
        if not facts["idle_in_reset"]:
            faults.append(("command", "STATUS.BUSY never read 0 while STATUS.CORE_RESET read 1, so the command "
                                      "was not ended by the reset"))
        if facts["busy_after"] or facts["busy_again"]:
            faults.append(("command", "STATUS.BUSY read 1 after the reset, so the command ran again"))
    if command == "held":
        if not facts["held"]:
            faults.append(("setup", "no CMD was written while STATUS.CORE_RESET read 1"))
        elif facts["held_status"] & 3 != 3:
            faults.append(("command", f"STATUS read {facts['held_status']:#x} after CMD was written in the reset, "
                                      "not BUSY and CORE_RESET"))
        if facts["idle_in_reset"]:
            faults.append(("command", f"STATUS.BUSY read 0 while STATUS.CORE_RESET read 1, at "
                                      f"{facts['idle_in_reset_first']} ns, so the held command was lost"))
        if facts["busy_cleared"] < 0:
            faults.append(("command", "the held command did not end after the reset sweep"))
        if facts["busy_again"]:
            faults.append(("command", "STATUS.BUSY read 1 again after the held command ended"))
    return faults


# a pulse that no edge samples resets the L2 slice and the shader engine but not the core
def interval_faults(facts):
    interval = facts.get("interval_result")
    if interval is None:
        return [("setup", "no RESULT_INTERVAL line")]
    if interval["polls"] < INTERVAL_POLLS:
        return [("setup", f"only {interval['polls']} STATUS reads after the pulse")]
    if interval["core_reset_first"] >= 0:
        return [("status", f"STATUS.CORE_RESET read 1 at {interval['core_reset_first']} ns after a pulse that no "
                           "edge sampled, so the core was reset")]
    return []


def interval_text(facts):
    interval = facts.get("interval_result")
    if interval is None:
        return "no interval"
    return (f"STATUS.CORE_RESET read 0 in all {interval['polls']} reads over 400 cycles; the block went on with "
            f"{counted(interval['moves'], 'handshake')} ({interval['returns']} with a return) to an L2 slice and a "
            f"shader engine that had dropped their transfers, with sh_wr_ready low at {interval['wr_closed']} edges; "
            f"of the reads sent after the pulse, {interval['filling_returned']} of 4 to lines whose fills were in "
            f"flight and {interval['clean_returned']} of 1 to a clean line returned; the models reported "
            f"{counted(interval['errors'], 'error')}, not judged"
            + (f" (first: {facts['messages_interval'][0]})" if facts["messages_interval"] else "")
            + "; a pulse of 1.5 ns then reset the block")


def judge(args):
    runs = planned_runs(clock_period(args.design))
    runs_path = os.path.join(args.out, "runs.txt")
    if not os.path.isfile(runs_path):
        fail(f"no file {runs_path}")
    planned = [line.strip() for line in open(runs_path) if line.strip()]
    if planned != [run["plusargs"] for run in runs]:
        fail(f"{runs_path} does not list the runs of this check")
    view_path = os.path.join(args.out, "view.txt")
    view = open(view_path).read().strip() if os.path.isfile(view_path) else "unknown view"
    status_path = os.path.join(args.out, "simulator.exit")
    status = open(status_path).read().strip() if os.path.isfile(status_path) else None
    if status is None:
        fail(f"the simulator left no exit status, see {args.out}/simulator.log")
    if status == "124":
        fail(f"the runs did not end within the time limit, see {args.out}/simulator.log")

    labels = assertion_labels(args.rtl) if args.rtl else set()
    if args.rtl and not labels:
        fail(f"no assertion labels in {args.rtl}")
    failed = []
    unjudged = []
    sweeps = {}
    for index, run in enumerate(runs):
        facts, problem = parse_run(args.out, index, run, labels)
        if problem:
            unjudged.append(run["name"])
            failed.append(run["name"])
            print(f"run {run['name']}: FAIL [unjudged]: {problem}, see {args.out}/runs/{index}.log")
            continue
        faults = interval_faults(facts) if run["edges"] == 0 and not facts["limit"] else []
        faults += faults_of(run, facts)
        if facts["in_flight_text"]:
            print(f"run {run['name']}: in flight at the edge before the fall:{facts['in_flight_text']}")
        if run["edges"] == 0 and not facts["limit"]:
            print(f"run {run['name']}: after the pulse {interval_text(facts)}")
        if run["command"] != "none" and not facts["limit"]:
            print(f"run {run['name']}: {command_text(run, facts)}")
        if not facts["limit"] and facts["reopened"]:
            sweeps[run["name"]] = facts["reopen_edge"] - facts["low_count"]
        if faults:
            kinds = sorted({kind for kind, _ in faults})
            if "setup" in kinds:
                unjudged.append(run["name"])
            failed.append(run["name"])
            print(f"run {run['name']}: FAIL [{', '.join(kinds)}]: {'; '.join(text for _, text in faults)}")
        else:
            print(f"run {run['name']}: pass, the write port opened {facts['reopen_edge'] - facts['low_count']} edges "
                  f"after the last low edge, STATUS.CORE_RESET read 1 from {facts['core_reset_first']} to "
                  f"{facts['core_reset_cleared']} ns")

    # the sweep lasts as long after a pulse of the shortest length as after any other
    if len(set(sweeps.values())) > 1:
        lengths = ", ".join(f"{name}: {length}" for name, length in sweeps.items())
        print(f"run all: FAIL [sweep]: the write port opened at different distances from the last low edge ({lengths})")
    if failed or len(set(sweeps.values())) > 1:
        fail(f"{len(failed)} of {len(runs)} runs failed on the {view}"
             + (f", {len(unjudged)} of them not judged" if unjudged else "")
             + (", and the reset sweep was not the same length in every run" if len(set(sweeps.values())) > 1 else ""))
    print(f"PASS {NAME}: {len(runs)} runs on the {view}: no valid output at an edge where it must be 0, no transfer "
          "across the reset, the traffic after it correct and complete, STATUS and commands as the interface states")


def command_text(run, facts):
    if run["command"] == "held":
        return (f"CMD written at STATUS.CORE_RESET, STATUS then {facts['held_status']:#x}; BUSY read 1 in "
                f"{facts['busy_in_reset']} reads during the reset and cleared {facts['busy_cleared']} ns after the fall")
    return (f"CMD written {facts['command_lead']} ns before the fall, STATUS then {facts['status_before']:#x}; BUSY "
            f"first read 0 at {facts['idle_in_reset_first']} ns while CORE_RESET read 1, and read 1 in "
            f"{facts['busy_after'] + facts['busy_again']} reads after the reset")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_parser = commands.add_parser("prepare", help="argument file and runs")
prepare_parser.add_argument("--design", required=True, help="the grade's design description")
prepare_parser.add_argument("--rtl", default="rtl", help="folder that takes the place of rtl/")
prepare_parser.add_argument("--netlist", help="gate netlist that takes the place of the rtl")
prepare_parser.add_argument("--models", required=True, help="folder of the generated cell and memory models")
prepare_parser.add_argument("--out", required=True)
judge_parser = commands.add_parser("judge", help="verdict from the runs' logs")
judge_parser.add_argument("--out", required=True)
judge_parser.add_argument("--design", required=True, help="the grade's design description, for the clk period")
judge_parser.add_argument("--rtl", help="the rtl that ran, for the labels of its assertions; none for a netlist")
args = parser.parse_args()

if args.command == "prepare":
    prepare(args)
else:
    judge(args)
