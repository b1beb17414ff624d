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

# edges of clk at which rst_n is low: the short pulses are the listed miss, three edges are the control
SHORT = (1, 2)
CONTROL = 3

RESULT_FIELDS = ("edges", "crossed", "ar", "aw", "w", "r", "b", "sh_rd", "sh_wr", "sh_ret", "withdrawn",
                 "stale_r", "stale_b", "l2_errors", "shader_errors", "bench_errors", "reads_left", "quiet",
                 "status", "err_status")

MODEL_ERROR = re.compile(r"^ERROR [\d.]+ ns (l2|shader|ahb|pulse): ")
ASSERTION_FAILED = re.compile(r"assertion failed", re.I)
ASSERTION_LABEL = re.compile(r"\b(\w+)\s*:\s*assert\s+property\b")
SIMULATOR_ERROR = re.compile(r"^\s*%?(error|fatal)\b|\b(error|fatal):|assertion failed", re.I)


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def prepare(args):
    try:
        design = json.load(open(args.design))
        rtl_files = list(design["files"])
        model = design["model"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.design} gives no rtl files or reference model ({error})")
    rtl_files = [os.path.join(args.rtl, os.path.basename(path)) if os.path.dirname(path) == "rtl" else path
                 for path in rtl_files]
    sources = ([os.path.join(args.models, name) for name in MODELS] + list(VIEWS) + rtl_files + [model]
               + list(BENCH_MODELS) + [BENCH])
    for path in sources:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("".join(f"{path}\n" for path in sources))
    with open(os.path.join(args.out, "runs.txt"), "w") as out:
        out.write("".join(f"+low_edges={edges}\n" for edges in SHORT + (CONTROL,)))
    print(f"{NAME}: {len(SHORT) + 1} runs of {TOP} on {len(rtl_files)} rtl files from {args.rtl}")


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


# one run's facts from its log, or the reason that it gave none
def parse_run(out, index, edges, labels):
    status, log, ran = read_run(out, index)
    if status is None or log is None:
        return None, "no result from the simulator"
    if ran is not None and ran.strip() != f"+low_edges={edges}":
        return None, f"the simulator ran '{ran.strip()}'"
    status = status.strip()
    if status == "timeout":
        return None, "stopped at the time limit"

    lines = log.splitlines()
    facts = {"model_errors": [], "assertions": [], "moves": []}
    results = []
    for index_line, line in enumerate(lines):
        if MODEL_ERROR.match(line):
            facts["model_errors"].append(line.strip())
        elif ASSERTION_FAILED.search(line):
            # the label of a failed assertion of the rtl is on the line or on one of the two below it
            text = " ".join(lines[index_line:index_line + 3])
            names = [label for label in labels if re.search(rf"\b{label}\b", text)]
            if not names:
                return None, f"simulator error: {line.strip()}"
            facts["assertions"].extend(names)
        elif SIMULATOR_ERROR.search(line):
            return None, f"simulator error: {line.strip()}"
        elif line.startswith("RESULT "):
            results.append(line)
        elif line.startswith("EDGE ") and " moved:" in line:
            facts["moves"].append(line)
    if "BENCH DONE" not in lines:
        return None, "no BENCH DONE line"
    if len(results) != 1:
        return None, f"{len(results)} RESULT lines, expected one"
    fields = dict(item.split("=", 1) for item in results[0].split()[1:] if "=" in item)
    missing = [name for name in RESULT_FIELDS if name not in fields]
    if missing:
        return None, f"the RESULT line lacks {', '.join(missing)}"
    try:
        facts.update({name: int(fields[name]) for name in RESULT_FIELDS if name not in ("status", "err_status")})
        facts["status"] = int(fields["status"], 16)
        facts["err_status"] = int(fields["err_status"], 16)
    except ValueError:
        return None, f"unparsed RESULT line: {results[0]}"
    if facts["edges"] != edges:
        return None, f"the run reports {facts['edges']} edges, expected {edges}"

    # a failed assertion of the rtl ends the run with a nonzero status, and nothing else that it may show does
    if status != "0" and not facts["assertions"]:
        return None, f"exit status {status}"
    return facts, None


def counted(count, word):
    return f"{count} {word}{'s' if count != 1 else ''}"


def edges_text(count):
    return counted(count, "rising edge")


def moves_text(facts):
    moved = []
    for row in facts["moves"]:
        edge = row.split()[1]
        moved.append(f"edge {edge}:{row.split(' moved:', 1)[1]}")
    return "; ".join(moved)


def harm_text(facts):
    parts = []
    if facts["withdrawn"]:
        parts.append(f"{counted(facts['withdrawn'], 'AXI valid')} withdrawn without a handshake")
    if facts["stale_r"] or facts["stale_b"]:
        parts.append(f"afterwards the block took {counted(facts['stale_r'], 'R beat')} and "
                     f"{counted(facts['stale_b'], 'B response')} of IDs that it had not requested since the reset")
    if facts["model_errors"]:
        parts.append(f"{counted(len(facts['model_errors']), 'model error')}, the first '{facts['model_errors'][0]}'")
    if facts["assertions"]:
        parts.append(f"rtl assertion {', '.join(sorted(set(facts['assertions'])))} failed")
    if not facts["quiet"]:
        parts.append("the traffic after the reset did not end")
    if facts["reads_left"]:
        parts.append(f"{counted(facts['reads_left'], 'read')} never returned")
    return "; ".join(parts)


def judge(args):
    runs_path = os.path.join(args.out, "runs.txt")
    if not os.path.isfile(runs_path):
        fail(f"no file {runs_path}")
    planned = [line.strip() for line in open(runs_path) if line.strip()]
    expected = [f"+low_edges={edges}" for edges in SHORT + (CONTROL,)]
    if planned != expected:
        fail(f"{runs_path} lists {planned}, expected {expected}")
    status_path = os.path.join(args.out, "simulator.exit")
    status = open(status_path).read().strip() if os.path.isfile(status_path) else None
    if status is None:
        fail(f"the simulator left no exit status, see {args.out}/simulator.log")
    if status == "124":
        fail(f"the runs did not end within the time limit, see {args.out}/simulator.log")

    labels = assertion_labels(args.rtl)
    if not labels:
        fail(f"no assertion labels in {args.rtl}")
    problems = []
    facts_of = {}
    for index, edges in enumerate(SHORT + (CONTROL,)):
        facts, problem = parse_run(args.out, index, edges, labels)
        if problem:
            problems.append(f"rst_n low at {edges_text(edges)}: {problem}, see {args.out}/runs/{index}.log")
        else:
            facts_of[edges] = facts
    if problems:
        fail("; ".join(problems))

    control = facts_of[CONTROL]
    control_harm = harm_text(control)
    if control["crossed"] or control_harm or control["bench_errors"]:
        fail(f"the control with rst_n low at {edges_text(CONTROL)} is not clean: "
             f"{counted(control['crossed'], 'transfer')} crossed the reset ({moves_text(control) or 'none'}); "
             f"{control_harm or 'no other harm'}")
    print(f"{NAME}: rst_n low at {edges_text(CONTROL)} (control): no transfer crossed the reset, and the traffic "
          "after it ended with no model error")

    gone = []
    for edges in SHORT:
        facts = facts_of[edges]
        if facts["bench_errors"]:
            fail(f"rst_n low at {edges_text(edges)}: the bench could not set up the case, see {args.out}/runs")
        if facts["crossed"] or facts["withdrawn"]:
            print(f"listed miss: rst_n low at {edges_text(edges)} of clk, hresetn high: "
                  f"{counted(facts['crossed'], 'transfer')} crossed the reset while the other side was out of it, "
                  f"counting edges from the first that saw rst_n low ({moves_text(facts) or 'none'}); "
                  f"{harm_text(facts)}; ERR_STATUS read {facts['err_status']:#x} at the end")
        else:
            gone.append(edges)
    if gone:
        other = "; ".join(f"at {edges_text(edges)} {harm_text(facts_of[edges])}" for edges in gone
                          if harm_text(facts_of[edges]))
        fail(f"the case no longer shows the fault: with rst_n low at {' and '.join(map(str, gone))} edges no transfer "
             "crossed the reset and no valid was withdrawn, so the listed miss is fixed or the bench no longer "
             f"reaches it{'; but ' + other if other else ''}")
    print(f"PASS {NAME}: the listed miss still shows at {' and '.join(map(str, SHORT))} edges, and the control at "
          f"{CONTROL} edges is clean")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_parser = commands.add_parser("prepare", help="argument file and runs")
prepare_parser.add_argument("--design", default="design.json")
prepare_parser.add_argument("--rtl", default="rtl", help="folder that takes the place of rtl/")
prepare_parser.add_argument("--models", required=True, help="folder of the generated cell and memory models")
prepare_parser.add_argument("--out", required=True)
judge_parser = commands.add_parser("judge", help="verdict from the runs' logs")
judge_parser.add_argument("--out", required=True)
judge_parser.add_argument("--rtl", default="rtl", help="the rtl that ran, for the labels of its assertions")
args = parser.parse_args()

if args.command == "prepare":
    prepare(args)
else:
    judge(args)
