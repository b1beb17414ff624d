#!/usr/bin/env python3
import re
import sys

PORT = "scan_out"


def strip(text):
    start = re.search(r"\bmodule\b", text).start()
    header_end = text.index(";", start)
    header = text[:header_end]
    names = re.search(r"\((.*)\)\s*$", header, re.S)
    if not names:
        raise SystemExit("no port list in the netlist's first module")
    ports = [name.strip() for name in names.group(1).split(",")]
    if PORT not in ports:
        raise SystemExit("the netlist has no port %s" % PORT)
    kept = ",\n    ".join(name for name in ports if name != PORT)
    header = header[:names.start(1)] + kept + header[names.end(1):]

    body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % PORT, r"\1wire\2 %s;" % PORT, text[header_end:], count=1, flags=re.M)
    if count != 1:
        raise SystemExit("no output declaration of %s" % PORT)
    return header + body


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: strip_scan_outputs.py NETLIST COPY")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2], "w") as handle:
        handle.write(strip(text))


if __name__ == "__main__":
    main()
