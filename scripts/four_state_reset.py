#!/usr/bin/env python3
"""Four-state reset run of the cull unit in Icarus, on RTL or on gate-level netlists."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

BENCH = "tb/four_state_reset_tb.sv"

# The clock gate's latch is a statetable in Liberty, which Yosys leaves out
GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


# The control clock runs share these steps and set their own name here
CHECK = "four-state reset"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (see {log})")


def rtl_sources(root):
    design = json.loads(pathlib.Path("design.json").read_text())
    sources = [root / name for name in design["files"]]
    sources += sorted((root / "rtl/macro_models").glob("*.v"))
    sources.append(pathlib.Path("tb/icgx1_model.v"))
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")
        # Every register must start unknown, so no source may set one
        if re.search(r"^\s*initial\b", source.read_text(), re.M):
            fail(f"{source} has an initial block")
    return design["top"], sources


def cell_models(work, libraries, netlists):
    if not libraries:
        fail("no Liberty files for the cell models")
    cells = work / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libraries)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], work / "cells.log")
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", netlist.read_text(), re.M))
    extra = []
    for name in sorted(used - defined):
        if name.startswith("ICG"):
            extra.append(GATE_MODEL.format(name=name))
        elif re.search(r"^(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name}; endmodule\n")
        else:
            fail(f"no model for cell {name}")
    (work / "extra_cells.v").write_text("".join(extra))
    print(f"cell models: {len(used)} cell types, {len(used - defined)} written here")
    return [cells, work / "extra_cells.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-root", default=".", help="folder holding the rtl tree")
    parser.add_argument("--netlists", nargs="*", help="gate-level netlists, top first; RTL when absent")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of one corner, for cell models")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "yosys"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} not found")

    top, sources = rtl_sources(pathlib.Path(args.rtl_root))
    if args.netlists:
        netlists = [pathlib.Path(name) for name in args.netlists]
        for netlist in netlists:
            if not netlist.is_file():
                fail(f"missing netlist {netlist}")
        models = sorted(pathlib.Path(args.rtl_root, "rtl/macro_models").glob("*.v"))
        sources = cell_models(work, args.libs, netlists) + models + netlists
        level = "gate level"
    else:
        level = "RTL"

    run(["iverilog", "-g2012", "-s", "four_state_reset_tb", "-o", str(work / "bench.vvp"), BENCH,
         *map(str, sources)], work / "build.log")

    # Ports of the block, as Icarus reads them
    compiled = (work / "bench.vvp").read_text()
    scope = re.search(rf'^\S+ \.scope module, "dut" "{top}" .*?\n(.*?)^\S', compiled, re.M | re.S)
    ports = re.findall(r'\.port_info \d+ /(INPUT|OUTPUT|INOUT) \d+ "(\w+)"', scope.group(1) if scope else "")
    if not ports:
        fail(f"no ports of {top} found in {work / 'bench.vvp'}")
    print(f"ports of {top}: {len(ports)}")

    results = []
    for ready in (1, 0):
        log = work / f"ready{ready}.log"
        run(["vvp", "-n", str(work / "bench.vvp"), f"+ready={ready}"], log)
        text = log.read_text()
        listed = {}
        for kind, name in re.findall(r"^(control|data|input) (\w+)", text, re.M):
            listed.setdefault(name, kind)
        unlisted = [name for _, name in ports if name not in listed]
        if unlisted:
            fail(f"ports neither control nor data: {' '.join(unlisted)}")
        for direction, name in ports:
            if (direction == "INPUT") != (listed[name] == "input"):
                fail(f"port {name} ({direction.lower()}) is listed as {listed[name]}")
        summary = re.search(r"^four-state summary: (\d+) control ports, (\d+) data ports, (\d+) inputs, "
                            r"(\d+) cycles after reset, (\d+) unknown control samples, (\d+) unknown data beats",
                            text, re.M)
        if not summary:
            fail(f"the run with ready inputs at {ready} did not finish (see {log})")
        controls, cycles, unknown_control, unknown_data = (int(summary.group(i)) for i in (1, 4, 5, 6))
        if controls == 0 or cycles == 0:
            fail(f"the run with ready inputs at {ready} checked nothing")
        for line in re.findall(r"^unknown: .*", text, re.M)[:5]:
            print(f"ready {ready}: {line}")
        results.append((ready, unknown_control, unknown_data))

    checked = [name for name in re.findall(r"^control (\w+)", text, re.M)]
    print(f"control outputs checked: {' '.join(checked)}")
    misses = [f"{control} unknown control samples and {data} unknown data beats with ready inputs at {ready}"
              for ready, control, data in results if control or data]
    if misses:
        fail(f"{level}: " + "; ".join(misses))
    print(f"four-state reset: PASS {level}, {len(checked)} control outputs known in each of {cycles} cycles "
          f"after reset, with ready inputs held at 1 and at 0")


if __name__ == "__main__":
    main()
