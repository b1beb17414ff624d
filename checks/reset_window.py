#!/usr/bin/env python3
"""Run the timer at the slow and fast corners and give the rst_n sampling window: from the earliest time
before a clk edge at which a change of rst_n can miss a flop's setup to the latest time after it at which
it can still break a hold, over every flop that samples the pin."""
import argparse
import os
import re
import subprocess
import sys

NAME = "reset_window"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--flow", required=True)
parser.add_argument("--timer", required=True, help="the timer's command line, without the script")
parser.add_argument("--period", type=float, required=True, help="the clk period that the timer takes, ps")
parser.add_argument("--limit", type=float, required=True, help="the specification's bound on the window, ps")
parser.add_argument("--flops", type=int, required=True, help="the number of flops that must sample rst_n")
parser.add_argument("--log", required=True)
args = parser.parse_args()

widths = {}
for corner in ("slow", "fast"):
    env = {**os.environ, "WINDOW_CORNER": corner, "WINDOW_NETLIST": args.netlist, "WINDOW_SPEF": args.spef,
           "WINDOW_PERIOD_PS": f"{args.period:g}", "DESIGN": args.design, "FLOW_DIR": args.flow}
    try:
        run = subprocess.run(args.timer.split() + ["checks/reset_window.tcl"], env=env, capture_output=True,
                             text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not run at the {corner} corner: {error}")
    output = run.stdout + run.stderr
    with open(f"{args.log}_{corner}.log", "w") as handle:
        handle.write(output)
    for line in run.stdout.splitlines():
        if line.startswith("FAIL "):
            print(line)
            sys.exit(1)
    if run.returncode != 0:
        fail(f"the timer ended with {run.returncode} at the {corner} corner (see {args.log}_{corner}.log)")
    period = re.search(rf"^window {corner} period (\S+)$", run.stdout, re.M)
    if not period or abs(float(period.group(1)) - args.period) > 0.01:
        fail(f"the timer gave clk a period of {period.group(1) if period else 'nothing'} at the {corner} corner,"
             f" not {args.period:g} ps (see {args.log}_{corner}.log)")
    rows = re.findall(rf"^window {corner} (\S+) (-?[0-9.]+) (-?[0-9.]+)$", run.stdout, re.M)
    if len(rows) != args.flops:
        fail(f"{len(rows)} flops sample rst_n at the {corner} corner, {args.flops} expected"
             f" ({', '.join(row[0] for row in rows)})")
    # a change at time t after the edge is missed by a flop's setup from t = setup slack - period, and
    # breaks its hold until t = -(hold slack)
    opens = min(float(setup) - args.period for _, setup, _ in rows)
    closes = max(-float(hold) for _, _, hold in rows)
    widths[corner] = closes - opens
    for pin, setup, hold in rows:
        print(f"{NAME}: {corner} {pin}: rst_n must not change from {float(setup) - args.period:+.1f} to"
              f" {-float(hold):+.1f} ps about the edge")
    print(f"{NAME}: {corner} window {opens:.1f} to {closes:.1f} ps around the edge, {widths[corner]:.1f} ps wide")

worst = max(widths.values())
if worst > args.limit:
    fail(f"the window is {worst:.1f} ps wide, over the specification's {args.limit:g} ps")
print(f"PASS {NAME}: the window is at most {worst:.1f} ps wide (slow {widths['slow']:.1f}, fast {widths['fast']:.1f}),"
      f" within the specification's {args.limit:g} ps, over {args.flops} flops, timed at a clk period of {args.period:g} ps")
