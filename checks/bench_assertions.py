#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

NAME = "assertions"
MODELS = ("asap7_cells.v", "fakeram_256x64.v")
VIEWS = ("views/fakeregfile_64x64.v", "views/fakeregfile_128x64.v")

# a simulator's $error, $fatal and failed assertions, and the bench's own ERROR lines
ERROR_LINE = re.compile(r"^\s*%?(error|fatal)\b|assertion failed", re.I)


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def prepare(args):
    if not os.path.isfile(args.design):
        fail(f"no file {args.design}")
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        rtl_files = list(design["files"])
        includes = list(design.get("inc") or []) + list(bench.get("inc") or [])
        top = bench["top"]
        bench_files = list(bench["files"])
        timescale = bench["timescale"]
        runs = list(bench["plusargs"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{args.design} gives no bench ({error})")
    if not rtl_files or not bench_files or not runs:
        fail(f"{args.design} lists no rtl files, bench files or runs")
    if not re.fullmatch(r"[A-Za-z_]\w*", str(top)):
        fail(f"bench top '{top}' is not a module name")
    if not re.fullmatch(r"\d+[munpf]?s/\d+[munpf]?s", str(timescale)):
        fail(f"bench timescale '{timescale}' is not UNIT/PRECISION")
    for run in runs:
        if not isinstance(run, str) or not run.strip() or "\n" in run:
            fail(f"run {run!r} is not one line of plusargs")
    runs = [run.strip() for run in runs]
    only = [run.strip() for run in args.only]
    if only:
        missing = [run for run in only if run not in runs]
        if missing:
            fail(f"{args.design} has no run {missing[0]!r}")
        runs = [run for run in runs if run in only]

    # the rtl from another folder where one is given, so that a changed copy can be run
    rtl_files = [os.path.join(args.rtl, os.path.basename(path)) if os.path.dirname(path) == "rtl" else path
                 for path in rtl_files]
    sources = [os.path.join(args.models, name) for name in MODELS] + list(VIEWS) + rtl_files + args.bind + bench_files
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("".join(f"+incdir+{path}\n" for path in includes))
        out.write("".join(f"{path}\n" for path in sources))
    with open(os.path.join(args.out, "runs.txt"), "w") as out:
        out.write("".join(f"{run}\n" for run in runs))
    with open(os.path.join(args.out, "bench.sh"), "w") as out:
        out.write(f"top={top}\ntimescale={timescale}\n")
    bound = f", with {' '.join(args.bind)} bound in" if args.bind else ""
    print(f"{NAME}: {len(runs)} runs of {top} on {len(rtl_files)} rtl files from {args.rtl}{bound}")


def first_error(lines):
    for index, line in enumerate(lines):
        if ERROR_LINE.search(line):
            # an indented line below carries the time and scope of the message
            text = [line.strip()]
            for more in lines[index + 1:index + 3]:
                if not more[:1].isspace() or not more.strip():
                    break
                text.append(more.strip())
            return " ".join(text)
    return None


def judge_run(out, index, plusargs, run_limit):
    def read(suffix):
        path = os.path.join(out, "runs", f"{index}.{suffix}")
        return open(path, errors="replace").read() if os.path.isfile(path) else None

    status = read("exit")
    log = read("log")
    ran = read("args")
    if status is None or log is None:
        return "no result from the simulator"
    if ran is not None and ran.strip() != plusargs:
        return f"the simulator ran '{ran.strip()}'"
    status = status.strip()
    lines = log.splitlines()
    error = first_error(lines)
    problems = []
    if status == "timeout":
        problems.append(f"stopped after {run_limit} s")
    elif status != "0":
        problems.append(f"exit status {status}")
    if error:
        problems.append(error)
    if "BENCH FAIL" in lines:
        problems.append("BENCH FAIL")
    elif "BENCH PASS" not in lines:
        problems.append("no BENCH PASS line")
    return ", ".join(problems)


def judge(args):
    runs_path = os.path.join(args.out, "runs.txt")
    if not os.path.isfile(runs_path):
        fail(f"no file {runs_path}")
    runs = [line.strip() for line in open(runs_path) if line.strip()]
    if not runs:
        fail(f"{runs_path} lists no run")

    status_path = os.path.join(args.out, "simulator.exit")
    status = open(status_path).read().strip() if os.path.isfile(status_path) else None
    failed = []
    for index, plusargs in enumerate(runs):
        problem = judge_run(args.out, index, plusargs, args.run_limit)
        if problem:
            print(f"FAIL {NAME}: {plusargs}: {problem}")
            failed.append(plusargs)
        else:
            print(f"PASS {NAME}: {plusargs}")

    log = os.path.join(args.out, "simulator.log")
    if status == "124":
        fail(f"the runs did not end within {args.limit} s, see {log}")
    if status is None:
        fail(f"the simulator left no exit status, see {log}")
    if failed:
        fail(f"{len(failed)} of {len(runs)} runs failed, see {args.out}/runs")
    if status != "0":
        fail(f"the simulator ended with exit status {status}, see {log}")
    print(f"PASS {NAME}: {len(runs)} of {len(runs)} runs passed with the rtl's assertions on")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_parser = commands.add_parser("prepare", help="argument file, runs and bench top from design.json")
prepare_parser.add_argument("--design", default="design.json")
prepare_parser.add_argument("--rtl", default="rtl", help="folder that takes the place of rtl/")
prepare_parser.add_argument("--models", required=True, help="folder of the generated cell and memory models")
prepare_parser.add_argument("--bind", action="append", default=[], help="checker file that binds into the rtl")
prepare_parser.add_argument("--only", action="append", default=[], help="one line of plusargs of design.json to run")
prepare_parser.add_argument("--out", required=True)
judge_parser = commands.add_parser("judge", help="one verdict a run from its exit status and its log")
judge_parser.add_argument("--out", required=True)
judge_parser.add_argument("--limit", type=int, required=True, help="seconds for all runs")
judge_parser.add_argument("--run-limit", type=int, required=True, help="seconds a run")
args = parser.parse_args()

if args.command == "prepare":
    prepare(args)
else:
    judge(args)
