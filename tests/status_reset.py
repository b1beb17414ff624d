#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

NAME = "status_reset"
TOP = "crummock_cc_status_reset_tb"
MODELS = ("asap7_cells.v", "fakeram_256x64.v")
VIEWS = ("views/fakeregfile_64x64.v", "views/fakeregfile_128x64.v")
BENCH_MODELS = ("tb/crummock_cc_shader_engine.sv", "tb/crummock_cc_l2_slice.sv", "tb/crummock_cc_ahb_manager.sv")
BENCH = "tests/status_reset_tb.sv"
POINTS = "points.svh"

HCLK_PERIOD_NS = 2.5
PHASES = 16
SPAN_HCLK_PERIODS = 3
WIDTH_NS = 1.5

# The first flop of the synchronizer is found by the name that synthesis gives it. A force on its pin D would
# also force the net behind it, which feeds the core, so the cell model's own copy of D is forced instead.
SYNC_FLOP = re.compile(r"^\s*(\w+)\s+(\\u_regs\.u_core_ready_sync\.stage1\S*)\s*\(", re.M)
CELL_INPUT = "delayed_D"

RESULT_FIELDS = ("offset_ns", "width_ns", "fall_ns", "hclk_phase", "clk_phase", "low_edges", "write_backs_before",
                 "polls", "polls_before", "widest_gap_ns", "first_status", "status_at_fall", "idle_early",
                 "idle_early_status", "idle_early_first", "core_reset_first", "core_reset_cleared", "busy_cleared",
                 "busy_cleared_in_reset", "late_checks", "late_misses", "errors", "watch_ended")
HEX_FIELDS = ("first_status", "status_at_fall", "idle_early_status")

MODEL_ERROR = re.compile(r"^ERROR (?:[\d.]+ ns )?(l2|shader|ahb|status): ")
SIMULATOR_ERROR = re.compile(r"^\s*%?(error|fatal)\b|\b(error|fatal):|assertion failed", re.I)


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def clock_period(path):
    try:
        clocks = json.load(open(path))["clocks"]
        periods = [float(clock["period_ns"]) for clock in clocks if clock["port"] == "clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} gives no clocks ({error})")
    if len(periods) != 1 or periods[0] <= 0:
        fail(f"{path} gives {len(periods)} periods of clk, not one")
    return periods[0]


# the fall of rst_n at sixteen points spread over three hclk periods, each at a different sixteenth of hclk
def planned_runs(period):
    runs = []
    for index in range(PHASES):
        offset = index * SPAN_HCLK_PERIODS * HCLK_PERIOD_NS / PHASES
        runs.append({"index": index, "offset": offset, "period": period,
                     "plusargs": f"+period_ns={period:.3f} +offset_ns={offset:.5f} +width_ns={WIDTH_NS:.3f}"})
    return runs


def escaped(name):
    return name + " " if name.startswith("\\") else name


# the flop input to force and the net that drives it in a netlist, as defines for the bench
def netlist_points(netlist, models):
    text = open(netlist, errors="replace").read()
    flops = SYNC_FLOP.findall(text)
    if len(flops) != 1:
        fail(f"{len(flops)} flops named u_regs.u_core_ready_sync.stage1 in {netlist}, expected one")
    cell, instance = flops[0]
    start = text.index(instance)
    body = text[start:text.index(");", start)]
    source = re.search(r"\.D\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)", body)
    if not source:
        fail(f"no net on pin D of {instance} in {netlist}")
    model = re.search(rf"^module {cell}\b.*?^endmodule", open(models, errors="replace").read(), re.M | re.S)
    if not model or not re.search(rf"\bwire\b[^;]*\b{CELL_INPUT}\b", model.group(0)):
        fail(f"the cell model of {cell} in {models} has no {CELL_INPUT}")
    return f"dut.{escaped(instance)}.{CELL_INPUT}", f"(dut.{escaped(source.group(1).strip())})"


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
    if args.netlist:
        force, source = netlist_points(args.netlist, sources[0])
        points = os.path.join(args.out, POINTS)
        with open(points, "w") as out:
            out.write(f"`define STATUS_RESET_FORCE {force}\n`define STATUS_RESET_SOURCE {source}\n")
        sources.insert(-1, points)
        print(f"{NAME}: the late core_ready is forced onto {force}, from {source}")
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("".join(f"{path}\n" for path in sources))
    with open(os.path.join(args.out, "runs.txt"), "w") as out:
        out.write("".join(f"{run['plusargs']}\n" for run in runs))
    with open(os.path.join(args.out, "view.txt"), "w") as out:
        out.write(view + "\n")
    print(f"{NAME}: {len(runs)} runs of {TOP} on the {view}")


def read_run(out, index):
    def read(suffix):
        path = os.path.join(out, "runs", f"{index}.{suffix}")
        return open(path, errors="replace").read() if os.path.isfile(path) else None
    return read("exit"), read("log"), read("args")


def parse_result(line):
    fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    missing = [name for name in RESULT_FIELDS if name not in fields]
    if missing:
        return None, f"the RESULT line lacks {', '.join(missing)}"
    values = {}
    try:
        for name in RESULT_FIELDS:
            if name in HEX_FIELDS:
                values[name] = int(fields[name], 16)
            elif re.fullmatch(r"-?\d+", fields[name]):
                values[name] = int(fields[name])
            else:
                values[name] = float(fields[name])
    except ValueError:
        return None, f"unparsed RESULT line: {line[:200]}"
    return values, None


# one run's facts from its log, or the reason that it could not be judged
def parse_run(out, index, run):
    status, log, ran = read_run(out, index)
    if status is None or log is None:
        return None, "no result from the simulator"
    if ran is not None and ran.strip() != run["plusargs"]:
        return None, f"the simulator ran '{ran.strip()}'"
    status = status.strip()
    if status == "timeout":
        return None, "stopped at the time limit of the run"

    lines = log.splitlines()
    facts = {"messages": [], "assertions": [], "limit": "BENCH LIMIT" in lines}
    results = []
    clocks = []
    for line in lines:
        if MODEL_ERROR.match(line):
            facts["messages"].append(line.strip())
        elif re.search(r"assertion failed", line, re.I):
            facts["assertions"].append(line.strip())
        elif SIMULATOR_ERROR.search(line):
            return None, f"simulator error: {line.strip()}"
        elif line.startswith("RESULT "):
            results.append(line)
        elif line.startswith("CLOCK "):
            clocks.append(line)

    if len(clocks) != 1 or not re.fullmatch(r"CLOCK period_ns=[\d.]+", clocks[0]):
        return None, f"{len(clocks)} CLOCK lines, expected one"
    if abs(float(clocks[0].split("=")[1]) - run["period"]) > 0.0005:
        return None, f"the bench ran clk at {clocks[0].split('=')[1]} ns, not {run['period']:.3f} ns"
    if "BENCH DONE" not in lines and not facts["limit"]:
        return None, "no BENCH DONE line"
    if len(results) != 1:
        return None, f"{len(results)} RESULT lines, expected one"
    values, problem = parse_result(results[0])
    if problem:
        return None, problem
    if abs(values["offset_ns"] - run["offset"]) > 0.0005:
        return None, f"the run reports a fall {values['offset_ns']} ns after the hclk edge, not {run['offset']:.4f} ns"
    facts.update(values)
    if status != "0" and not facts["assertions"]:
        return None, f"exit status {status}"
    return facts, None


def status_text(value):
    return f"{value:#x} (BUSY {value & 1}, CORE_RESET {value >> 1 & 1})"


# faults of a run, each as (kind, text); a bench that could not set up the case is a fault of kind "setup"
def faults_of(facts):
    faults = []
    if facts["limit"]:
        faults.append(("hang", "the run passed its cycle limit"))
    if facts["assertions"]:
        faults.append(("assertion", "; ".join(facts["assertions"][:2])))
    if facts["errors"] or facts["messages"]:
        faults.append(("models", f"{facts['errors']} errors of the bench and its models: "
                                 f"{'; '.join(facts['messages'][:3])}"))

    # the case as planned: a FLUSH that is running when rst_n falls, read on every hclk cycle, and the late input
    if facts["polls_before"] < 1 or not facts["first_status"] & 1:
        faults.append(("setup", f"STATUS read {status_text(facts['first_status'])} right after the FLUSH write"))
    elif not facts["status_at_fall"] & 1:
        faults.append(("setup", f"the FLUSH ended before the fall, STATUS read {status_text(facts['status_at_fall'])}"))
    if facts["write_backs_before"] < 1:
        faults.append(("setup", "the FLUSH sent no write-back before the fall"))
    if facts["low_edges"] < 1:
        faults.append(("setup", "no rising edge of clk sampled rst_n low"))
    if facts["widest_gap_ns"] > HCLK_PERIOD_NS + 0.001:
        faults.append(("setup", f"two STATUS reads were {facts['widest_gap_ns']} ns apart, not one hclk cycle"))
    if facts["late_checks"] < 1 or facts["late_misses"]:
        faults.append(("setup", f"the synchronizer input was not core_ready one hclk period late ("
                                f"{facts['late_misses']} misses in {facts['late_checks']} changes)"))
    if not facts["watch_ended"]:
        faults.append(("hang", "the STATUS reads did not end"))

    # STATUS across the reset, times from the fall of rst_n
    first = facts["core_reset_first"]
    if facts["idle_early"]:
        faults.append(("idle", f"STATUS read {status_text(facts['idle_early_status'])} at "
                               f"{facts['idle_early_first']:+.2f} ns, before CORE_RESET first read 1"
                               + (f" at {first:+.2f} ns" if first >= 0 else "")
                               + f", in {facts['idle_early']} read{'s' if facts['idle_early'] != 1 else ''}"))
    if first < 0:
        faults.append(("status", f"STATUS.CORE_RESET never read 1 in {facts['polls']} reads"))
    else:
        if facts["busy_cleared"] < 0:
            faults.append(("status", "STATUS.BUSY never cleared"))
        elif not facts["busy_cleared_in_reset"]:
            faults.append(("status", f"STATUS.BUSY cleared at {facts['busy_cleared']:+.2f} ns, after CORE_RESET had "
                                     "returned to 0"))
        if facts["core_reset_cleared"] < 0:
            faults.append(("hang", "STATUS.CORE_RESET did not return to 0 within 1000 clk cycles of the fall"))
    return faults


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

    failed = []
    unjudged = []
    for index, run in enumerate(runs):
        facts, problem = parse_run(args.out, index, run)
        label = f"case {index:2d}, fall {run['offset']:.3f} ns after an hclk edge"
        if problem:
            unjudged.append(index)
            failed.append(index)
            print(f"{label}: FAIL [unjudged]: {problem}, see {args.out}/runs/{index}.log")
            continue
        label += f" ({facts['hclk_phase']:.3f} of hclk, {facts['clk_phase']:.3f} of clk)"
        faults = faults_of(facts)
        if faults:
            kinds = sorted({kind for kind, _ in faults})
            if "setup" in kinds:
                unjudged.append(index)
            failed.append(index)
            print(f"{label}: FAIL [{', '.join(kinds)}]: {'; '.join(text for _, text in faults)}")
        else:
            print(f"{label}: pass, BUSY read 1 until CORE_RESET read 1 at {facts['core_reset_first']:+.2f} ns, "
                  f"BUSY cleared at {facts['busy_cleared']:+.2f} ns and CORE_RESET at "
                  f"{facts['core_reset_cleared']:+.2f} ns, {facts['polls']} reads")
    if failed:
        fail(f"{len(failed)} of {len(runs)} cases failed on the {view}"
             + (f", {len(unjudged)} of them not judged" if unjudged else ""))
    print(f"PASS {NAME}: {len(runs)} cases on the {view}: STATUS never read BUSY 0 with CORE_RESET 0 for the FLUSH "
          "that the reset ended, and BUSY cleared during the reset")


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
args = parser.parse_args()

if args.command == "prepare":
    prepare(args)
else:
    judge(args)
