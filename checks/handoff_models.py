#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

NAME = "handoff_models"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Read the slow and fast timing models back into the timer.")
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--parent", required=True, help="netlist of a parent that holds the block once")
parser.add_argument("--design", required=True)
parser.add_argument("--grade", required=True, help="the speed grade that the models are for")
parser.add_argument("--period", type=float, required=True, help="the grade's clk period, ps")
parser.add_argument("--flow", default="flow")
parser.add_argument("--timer", default="sta -no_splash -exit")
parser.add_argument("--log", required=True, help="prefix of the timer's logs")
args = parser.parse_args()

figures = {}
for corner, model in (("slow", args.slow), ("fast", args.fast)):
    # the model must name the grade and corner as its library, and the period that it was written for
    try:
        with open(model) as handle:
            head = handle.read(4096)
    except OSError as error:
        fail(f"no file {model}: {error.strerror}")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", head, re.M)
    if not library or library.group(1) != f"{args.grade}_{corner}":
        fail(f"{model}: library {library.group(1) if library else 'not found'}, not the {corner} model of grade"
             f" {args.grade} ({args.grade}_{corner})")
    written = re.search(r"for a clk period of (\S+) ps", head)
    if not written or abs(float(written.group(1)) - args.period) > 0.01:
        fail(f"{model}: written for a clk period of {written.group(1) if written else 'no stated'} ps, not the"
             f" {args.period:g} ps of grade {args.grade}")

    environment = dict(os.environ, HANDOFF_MODEL=model, HANDOFF_PARENT=args.parent, DESIGN=args.design,
                       FLOW_DIR=args.flow, HANDOFF_PERIOD_PS=f"{args.period:g}")
    try:
        run = subprocess.run(shlex.split(args.timer) + ["checks/handoff_model.tcl"], env=environment,
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not run on {model}: {error}")
    log = f"{args.log}_{corner}.log"
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            print(line)
            sys.exit(1)
    if run.returncode != 0:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
        fail(f"the timer ended with {run.returncode} on {model}: {errors[0] if errors else 'no message'} (see {log})")
    # a warning while reading or linking means a pin or arc the timer could not place
    warnings = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"(Warning|Error)\b", line)]
    if warnings:
        fail(f"{model}: {warnings[0]} ({len(warnings)} warnings, see {log})")

    found = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:2] == ["model", "pins"]:
            found["pins"], found["ports"] = int(words[2]), int(words[4])
        elif line.startswith("model ") and words[2] == "area":
            found["cell"], found["area"], found["die"] = words[1], float(words[3]), float(words[5])
        elif words[:2] == ["model", "arcs"]:
            clock, side = words[2], words[3]
            early = float(words[9]) if len(words) > 9 else None
            late = float(words[10]) if len(words) > 10 else None
            found[(clock, side)] = (int(words[5]), int(words[7]), early, late)
    expected = ["pins", "area"] + [(clock, side) for clock in ("clk", "hclk") for side in ("max", "min")]
    missing = [str(key) for key in expected if key not in found]
    if missing:
        fail(f"{model}: the timer printed no figure for {', '.join(missing)}, see {log}")
    if abs(found["area"] - found["die"]) > 0.01:
        fail(f"{model}: cell area {found['area']:.3f} um2, not the die's {found['die']:.3f} um2")
    if found["pins"] != found["ports"]:
        fail(f"{model}: {found['pins']} of the parent's {found['ports']} ports reach a pin of the model")
    for clock in ("clk", "hclk"):
        outputs, inputs, _, _ = found[(clock, "max")]
        if outputs == 0 or inputs == 0:
            fail(f"{model}: no arc of {clock} at an output or an input")
    figures[corner] = found
    arcs = ", ".join(f"{clock} {found[(clock, 'max')][0]} outputs and {found[(clock, 'max')][1]} inputs"
                     for clock in ("clk", "hclk"))
    print(f"PASS {NAME}: {model} ({found['cell']}, library {args.grade}_{corner}, clk at {args.period:g} ps) loads and"
          f" links to all {found['ports']} ports of the parent, area {found['area']:.3f} um2 as the die's, arcs of {arcs}")

# the same arcs at both corners, each clock's outputs earlier at the fast one
for key in figures["slow"]:
    if isinstance(key, tuple) and figures["slow"][key][:2] != figures["fast"][key][:2]:
        fail(f"{key[0]} {key[1]}: the slow model has {figures['slow'][key][:2]} outputs and inputs, the fast one"
             f" {figures['fast'][key][:2]}")
for clock in ("clk", "hclk"):
    slow = figures["slow"][(clock, "max")][3]
    fast = figures["fast"][(clock, "max")][3]
    slow_early = figures["slow"][(clock, "min")][2]
    fast_early = figures["fast"][(clock, "min")][2]
    if not fast < slow or not fast_early < slow_early:
        fail(f"{clock}: clock to output is {fast_early:.1f} to {fast:.1f} ps in the fast model against"
             f" {slow_early:.1f} to {slow:.1f} ps in the slow one")
    print(f"PASS {NAME}: {clock} to output {slow_early:.1f} to {slow:.1f} ps slow, {fast_early:.1f} to {fast:.1f} ps fast")
