#!/usr/bin/env python3
"""A copy of a Liberty view with one port's setup or clock-to-output arc made later."""

import argparse
import pathlib
import re

TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"), "rising_edge": ("cell_rise", "cell_fall")}

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("--arc", choices=TABLES, default="setup_rising")
parser.add_argument("--add", type=float, required=True, help="ps added to every value of the arc's rise and fall tables")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

lines = pathlib.Path(args.source).read_text().splitlines(keepends=True)
start = next(i for i, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"?{re.escape(args.port)}"?\s*\)', line))
depth = 0
inside = False
table = None
changed = set()
for i in range(start, len(lines)):
    line = lines[i]
    if re.match(r"\s*timing\s*\(\s*\)", line):
        inside = False
    if f"timing_type : {args.arc};" in line:
        inside = True
    group = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
    if group:
        table = group.group(1)
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
    if inside and table in TABLES[args.arc] and match:
        values = ",".join(f"{float(value) + args.add:.5f}" for value in match.group(2).split(","))
        lines[i] = f"{match.group(1)}{values}{match.group(3)}"
        changed.add(table)
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break
if changed != set(TABLES[args.arc]):
    raise SystemExit(f"no {args.arc} arc with rise and fall tables on {args.port}")
pathlib.Path(args.target).write_text("".join(lines))
