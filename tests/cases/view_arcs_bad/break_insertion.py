#!/usr/bin/env python3
"""Copy of the top's clock insertion table with every FF earliest sink 5 ps later."""
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
out = []
corner = None
column = 0
for line in lines:
    match = re.match(r"^(\s+)(\* )?- (.*)$", line)
    if match:
        column = 0 if match.group(2) else column + 1
        if column == 0:
            corner = match.group(3)
        elif column == 2 and corner == "FF":
            line = f"{match.group(1)}- {float(match.group(3)) + 5:.1f}"
    out.append(line)
if out == lines:
    sys.exit("break_insertion: no FF row changed")
open(target, "w").write("\n".join(out) + "\n")
