#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]

# Power groups and attributes are taken out of cells and pins only. The library's units, defaults and
# power templates stay, since nothing refers to them once the tables are gone.
POWER_GROUPS = {"internal_power", "leakage_power", "switching_power"}
POWER_ATTRIBUTE = re.compile(r"^\w*_power$")


def read(path):
    with open(path) as handle:
        return handle.read()


# derivation, on the text, so that every kept line stays as the kit wrote it

def strip_power(text):
    lines = text.splitlines(keepends=True)
    result = []
    depth = 0
    skip_to = None
    for line in lines:
        code = re.sub(r'"[^"]*"', '""', line)
        opening = code.count("{")
        closing = code.count("}")
        if skip_to is not None:
            depth += opening - closing
            if depth <= skip_to:
                skip_to = None
            continue
        group = re.match(r"^\s*(\w+)\s*\([^)]*\)\s*\{", code)
        attribute = re.match(r"^\s*(\w+)\s*:", code)
        if depth >= 2 and group and group.group(1) in POWER_GROUPS:
            skip_to = depth
            depth += opening - closing
            if depth <= skip_to:
                skip_to = None
            continue
        if depth >= 2 and attribute and POWER_ATTRIBUTE.match(attribute.group(1)) and opening == closing == 0:
            continue
        depth += opening - closing
        result.append(line)
    if depth != 0:
        raise ValueError("unbalanced braces")
    return "".join(result)


# check, on a parse of both files

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+)')
    position = 0
    found = []
    while position < len(text):
        match = pattern.match(text, position)
        if match is None:
            if text[position:].strip():
                raise ValueError("can't read '%s'" % text[position:position + 40].strip())
            break
        found.append(match.group(1))
        position = match.end()
    return found


def parse(items, position=0, depth=0):
    statements = []
    while position < len(items):
        word = items[position]
        if word == "}":
            if depth == 0:
                raise ValueError("unbalanced '}'")
            return statements, position + 1
        name = word
        position += 1
        if position < len(items) and items[position] == ":":
            end = items.index(";", position)
            statements.append(("attribute", name, tuple(items[position + 1:end]), None))
            position = end + 1
        elif position < len(items) and items[position] == "(":
            end = items.index(")", position)
            arguments = tuple(items[position + 1:end])
            position = end + 1
            if position < len(items) and items[position] == "{":
                body, position = parse(items, position + 1, depth + 1)
                statements.append(("group", name, arguments, body))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                statements.append(("complex", name, arguments, None))
        else:
            raise ValueError("unexpected '%s' after '%s'" % (items[position] if position < len(items) else "end", name))
    if depth != 0:
        raise ValueError("a group is not closed")
    return statements, position


def is_power(statement, depth):
    kind, name, _, _ = statement
    if depth < 2:
        return False
    if kind == "group":
        return name in POWER_GROUPS
    return kind == "attribute" and bool(POWER_ATTRIBUTE.match(name))


def without_power(statements, depth=0, counts=None):
    kept = []
    for statement in statements:
        if is_power(statement, depth):
            if counts is not None:
                counts[statement[1]] = counts.get(statement[1], 0) + 1
            continue
        kind, name, arguments, body = statement
        if body is not None:
            body = without_power(body, depth + 1, counts)
        kept.append((kind, name, arguments, body))
    return kept


def count(statements, names):
    total = 0
    for kind, name, _, body in statements:
        total += name in names
        if body is not None:
            total += count(body, names)
    return total


def first_difference(left, right, path=""):
    for index in range(max(len(left), len(right))):
        if index >= len(left):
            return "%s: the view adds %s %s" % (path, right[index][0], right[index][1])
        if index >= len(right):
            return "%s: the view lacks %s %s" % (path, left[index][0], left[index][1])
        a, b = left[index], right[index]
        where = "%s/%s(%s)" % (path, a[1], ",".join(a[2])) if a[0] == "group" else "%s/%s" % (path, a[1])
        where = where.lstrip("/")
        if a[:3] != b[:3]:
            return "%s: %s in the kit, %s %s %s in the view" % (where, " ".join(a[2]), b[0], b[1], " ".join(b[2]))
        if a[3] is not None:
            found = first_difference(a[3], b[3], where)
            if found:
                return found
    return None


def check_view(kit_path, view_path):
    kit, _ = parse(tokens(read(kit_path)))
    view, _ = parse(tokens(read(view_path)))
    removed = {}
    expected = without_power(kit, counts=removed)
    faults = []
    if without_power(view) != view:
        faults.append("power groups or attributes remain")
    difference = first_difference(expected, view)
    if difference:
        faults.append(difference)
    if not removed:
        faults.append("the kit's view has no power groups to take out")
    timing = count(view, {"timing"})
    pins = count(view, {"pin", "bus"})
    summary = "%d timing groups, %d pins and buses kept; %s removed" % (
        timing, pins, ", ".join("%d %s" % (number, name) for name, number in sorted(removed.items())))
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="+", default=MACROS)
    parser.add_argument("--check", action="store_true", help="only check the views in --out")
    args = parser.parse_args()

    failed = 0
    for macro in args.macros:
        kit_path = os.path.join(args.platform, "lib", "NLDM", macro + ".lib")
        view_path = os.path.join(args.out, macro + ".lib")
        try:
            if not args.check:
                os.makedirs(args.out, exist_ok=True)
                text = strip_power(read(kit_path))
                with open(view_path, "w") as handle:
                    handle.write(text)
            faults, summary = check_view(kit_path, view_path)
        except (OSError, ValueError) as error:
            faults, summary = ["%s" % error], ""
        if faults:
            failed += 1
            print("FAIL macro_views: %s: %s" % (macro, "; ".join(faults)))
        else:
            print("macro_views: %s: %s" % (macro, summary))
    if failed:
        return 1
    print("PASS macro_views: %d views differ from the kit's only in their power groups" % len(args.macros))
    return 0


if __name__ == "__main__":
    sys.exit(main())
