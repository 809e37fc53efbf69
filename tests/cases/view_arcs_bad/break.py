#!/usr/bin/env python3
"""A copy of the top's views with five faults that the view check must find."""

import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])


def drop_arcs(path, port):
    text = path.read_text()
    start = text.index(f'pin("{port}") {{')
    end = text.index("\n    }\n", start)
    pin = re.sub(r"      timing\(\) \{\n.*?\n      \}\n", "", text[start:end] + "\n", flags=re.S)
    if "timing()" in pin or pin == text[start:end] + "\n":
        sys.exit(f"break: the arcs of {port} were not found in the expected form in {path}")
    path.write_text(text[:start] + pin.rstrip("\n") + text[end:])


# One AXI4-Lite input without its setup and hold arcs, in both slow views
drop_arcs(folder / "cull_unit_slow.lib", "axi_wdata[5]")
drop_arcs(folder / "cull_unit_slow_early.lib", "axi_wdata[5]")

# The typical early view without the clock-to-output arc of surv_valid[0]
drop_arcs(folder / "cull_unit_typical_early.lib", "surv_valid[0]")

# The slow early view's rising clock-to-output of surv_data[40] 50 ps later
# than the late view's
slow = folder / "cull_unit_slow.lib"
early = folder / "cull_unit_slow_early.lib"
pattern = r'(pin\("surv_data\[40\]"\) \{.*?timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)'
late = re.search(pattern, slow.read_text(), flags=re.S)
text = early.read_text()
found = re.search(pattern, text, flags=re.S)
if not late or not found:
    sys.exit("break: no rising clock-to-output table of surv_data[40] in the slow views")
values = ",".join(f"{float(value) + 50:.5f}" for value in late.group(2).split(","))
early.write_text(text[:found.start(2)] + values + text[found.end(2):])

# The slow early view's rising output slew of surv_data[41] at the largest
# load set to half of its value at the smallest
pattern = r'(pin\("surv_data\[41\]"\) \{.*?timing_type : rising_edge;.*?rise_transition\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)'
text = early.read_text()
found = re.search(pattern, text, flags=re.S)
if not found:
    sys.exit("break: no rising output slew table of surv_data[41] in the slow early view")
values = [float(value) for value in found.group(2).split(",")]
if len(values) < 2 or values[0] <= 0:
    sys.exit("break: the rising output slew table of surv_data[41] has fewer than two loads or a first value at or below 0")
values[-1] = values[0] / 2
early.write_text(text[:found.start(2)] + ",".join(f"{value:.5f}" for value in values) + text[found.end(2):])

# The latest rising sink of the fast view's clock tree put 50 ps before the earliest
fast = folder / "cull_unit_fast.lib"
text = fast.read_text()
values = {}
for kind in ("min", "max"):
    found = re.findall(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([^"]*)"\)', text)
    if len(found) != 1:
        sys.exit(f"break: {len(found)} rising {kind}_clock_tree_path values in the fast view, not one")
    values[kind] = found[0]
early = f"{float(values['min']) - 50:.5f}"
text = re.sub(r'(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*', rf"\g<1>{early}", text)
fast.write_text(text)
