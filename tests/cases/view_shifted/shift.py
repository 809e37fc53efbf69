#!/usr/bin/env python3
"""A copy of a Liberty view with one port's setup or clock-to-output arc made later.

With --per-ff the values grow with the table's index from its first point, so
that a clock-to-output arc stays as it was at the first load and goes wrong
at the larger ones."""

import argparse
import pathlib
import re

TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"), "rising_edge": ("cell_rise", "cell_fall")}

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("--arc", choices=TABLES, default="setup_rising")
parser.add_argument("--add", type=float, required=True, help="ps added to every value of the arc's rise and fall tables")
parser.add_argument("--per-ff", type=float, default=0.0,
                    help="ps more for each fF of the table's index past its first point")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

lines = pathlib.Path(args.source).read_text().splitlines(keepends=True)
start = next(i for i, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"?{re.escape(args.port)}"?\s*\)', line))
depth = 0
index = []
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
    index_line = re.match(r'\s*index_1\("([^"]*)"\);', line)
    if index_line:
        index = [float(value) for value in index_line.group(1).split(",")]
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
    if inside and table in TABLES[args.arc] and match:
        old = [float(value) for value in match.group(2).split(",")]
        if args.per_ff and len(index) != len(old):
            raise SystemExit(f"the {table} table of {args.port} has no index of its own")
        values = ",".join(f"{value + args.add + args.per_ff * ((index[k] - index[0]) if args.per_ff else 0):.5f}"
                          for k, value in enumerate(old))
        lines[i] = f"{match.group(1)}{values}{match.group(3)}"
        changed.add(table)
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break
if changed != set(TABLES[args.arc]):
    raise SystemExit(f"no {args.arc} arc with rise and fall tables on {args.port}")
pathlib.Path(args.target).write_text("".join(lines))
