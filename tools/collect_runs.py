#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("batch", help="output folder of poppy batch")
parser.add_argument("out")
args = parser.parse_args()

rows_path = os.path.join(args.batch, "rows.txt")
records_path = os.path.join(args.batch, "records.txt")
for path in (rows_path, records_path):
    if not os.path.isfile(path):
        sys.exit(f"collect_runs: no file {path}")
os.makedirs(args.out, exist_ok=True)

for line in open(rows_path):
    row, _, plusargs = line.rstrip("\n").partition(" ")
    with open(os.path.join(args.out, f"{row}.args"), "w") as out:
        out.write(plusargs + "\n")

# A record is "ROW V EXIT status=N" for a run that ended, and "ROW V NONE timeout" for one that was stopped.
collected = 0
for line in open(records_path):
    fields = line.split()
    if not fields:
        continue
    row = fields[0]
    if fields[2:3] == ["EXIT"] and len(fields) == 4 and fields[3].startswith("status="):
        status = fields[3][len("status="):]
    elif "timeout" in fields:
        status = "timeout"
    else:
        status = "unknown record: " + " ".join(fields[1:])
    with open(os.path.join(args.out, f"{row}.exit"), "w") as out:
        out.write(status + "\n")
    with open(os.path.join(args.out, f"{row}.log"), "w") as out:
        for stream in ("stdout", "stderr"):
            path = os.path.join(args.batch, "rows", row, stream)
            if os.path.isfile(path):
                out.write(open(path, errors="replace").read())
    collected += 1

print(f"collect_runs: {collected} runs from {args.batch}")
