#!/usr/bin/env python3
"""Flat timing of the cull unit with both levels' netlists and parasitics in OpenSTA."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
CHECKS = (("setup", "max"), ("hold", "min"))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUMMARY_LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+(\S+)\s+\(\S+\)\s+(-?\d+\.\d+)$")
CASE_LINE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{?([\w ]+?)\}?\]$")


def fail(message):
    print(f"flat timing: FAIL {message}")
    sys.exit(1)


def need(path, what):
    if not pathlib.Path(path).is_file():
        fail(f"missing {what} {path}")
    return str(path)


# The platform's own choice of Liberty releases, for every threshold flavour
RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}


def corner_libraries(folder, corner, macros, work):
    found = [need(pathlib.Path(folder) / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}", "Liberty")
             for group, release in RELEASES.items() for flavour in ("LVT", "RVT", "SLVT")]
    found = [plain_clock_gates(path, work) if "_SEQ_" in path else path for path in found]
    return found + [need(path, "memory Liberty") for path in macros]


# The kit's clock gates carry conditions on their output arcs, and while the
# test enable is held high OpenSTA then launches and captures nothing behind a
# gate: shift mode had left 53,400 of 74,229 endpoints untimed. The copy drops
# the conditions.
def plain_clock_gates(source, work):
    target = pathlib.Path(work) / "liberty" / pathlib.Path(source).name
    target.parent.mkdir(parents=True, exist_ok=True)
    kept = []
    removed = depth = 0
    gate = False
    output = timing = None
    for line in pathlib.Path(source).read_text().splitlines(keepends=True):
        text = line.strip()
        if re.match(r"cell\s*\(", text):
            gate = False
        if text.startswith("clock_gating_integrated_cell"):
            gate = True
        if gate and output is None and re.match(r'pin\s*\(\s*"?GCLK"?\s*\)', text):
            output = depth
        if output is not None and timing is None and re.match(r"timing\s*\(\s*\)", text):
            timing = depth
        if timing is not None and text.startswith("when"):
            removed += 1
            continue
        kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing:
            timing = None
        if output is not None and depth <= output:
            output = None
    if not removed:
        fail(f"no clock gate conditions found in {source}")
    target.write_text("".join(kept))
    return str(target)


def slice_cases(path):
    """The values that a slice's constraints hold its ports at, as port value pairs."""
    cases = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if "case_analysis" not in line:
            continue
        match = CASE_LINE.match(line)
        if not match:
            fail(f"unparsed case analysis in {path}: {line}")
        cases += [(port, match.group(1)) for port in match.group(2).split()]
    if not cases:
        fail(f"no case analysis in {path}")
    return cases


def region(point):
    if "/" not in point:
        return "ports"
    match = re.match(r"(u_slice\d+)/", point)
    return match.group(1) if match else "top"


def session(args, mode, corner, sdc, cases, libraries, top_spef, top_netlist):
    label = CORNERS[corner]
    report = pathlib.Path(args.work) / f"{mode}_{corner}"
    report.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_REPORT=str(report),
                       FLAT_LIBS=" ".join(libraries),
                       FLAT_TOP_NETLIST=top_netlist,
                       FLAT_SLICE_NETLIST=args.slice_netlist,
                       FLAT_TOP_SPEF=top_spef,
                       FLAT_SLICE_SPEF=args.slice_spef,
                       FLAT_ESTIMATE="1" if args.estimate else "0",
                       FLAT_SDC=sdc,
                       FLAT_SLICE_CASES=" ".join(f"{port} {value}" for port, value in cases))
    log = report / "sta.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    name = f"{mode} {label}"
    problems = []
    if result.returncode != 0 or "FLAT done" not in text:
        return name, {}, [f"sta did not finish (exit {result.returncode}, see {log})"], []

    # Linking
    for module in re.findall(r"module (\S+) not found", text):
        if not PHYSICAL_ONLY.match(module):
            problems.append(f"unlinked cell {module}")
    slices = re.search(r"^FLAT slices (\d+)", text, re.M)
    if not slices or int(slices.group(1)) != args.slices:
        problems.append(f"{slices.group(1) if slices else 'no'} slice instances, {args.slices} expected")

    # Parasitics
    annotation = re.search(r"^FLAT unannotated (\d+) partial (\d+) dangling (\d+)", text, re.M)
    if not annotation:
        problems.append("no annotation count")
    elif int(annotation.group(1)) or int(annotation.group(2)):
        problems.append(f"{annotation.group(1)} unannotated and {annotation.group(2)} partly annotated nets")
    spef_warnings = len(re.findall(r"^Warning.*\.spef", text, re.M))
    if spef_warnings:
        problems.append(f"{spef_warnings} warnings while reading SPEF")

    # Port budgets
    clock_pins = re.search(r"^FLAT held clock pins (\d+) slice entries (\d+) memories", text, re.M)
    if not clock_pins or int(clock_pins.group(1)) < args.slices:
        problems.append("the slices' clock entries were not found")
    references = dict(re.findall(r"^FLAT reference (\S+) (\S+)$", text, re.M))
    if not args.estimate and "clk" not in references:
        problems.append("no reference register for clk")
    for clock, pin in references.items():
        if region(pin) not in ("top", "ports"):
            problems.append(f"reference register of {clock} inside a slice ({pin})")

    # Slice mode
    mode_pins = re.findall(r"^FLAT case (\S+) ([01]) ?(\S*)$", text, re.M)
    if len(mode_pins) != args.slices * len(cases):
        problems.append(f"{len(mode_pins)} slice mode pins reported, {args.slices * len(cases)} expected")
    for pin, value, seen in mode_pins:
        if seen != value:
            problems.append(f"slice pin {pin} at {seen or 'no load'}, its {mode} constraints hold {value}")

    # Endpoints without a check
    unconstrained = re.search(r"^FLAT unconstrained endpoints (\d+)", text, re.M)
    if not unconstrained:
        problems.append("no count of unconstrained endpoints")
    elif int(unconstrained.group(1)):
        problems.append(f"{unconstrained.group(1)} endpoints without a check (see {report / 'unconstrained.rpt'})")

    # Slack
    slacks = {}
    figures = []
    for check, side in CHECKS:
        worst = re.search(rf"^worst slack {side} (-?\d+\.\d+)", text, re.M)
        total = re.search(rf"^tns {side} (-?\d+\.\d+)", text, re.M)
        if not worst or not total:
            problems.append(f"no worst {check} slack in the log")
            continue
        slack = float(worst.group(1))
        if slack < 0:
            problems.append(f"{check} slack {slack:+.2f} ps (TNS {float(total.group(1)):.2f} ps)")

        # Worst path of each region and crossing
        classes = {}
        summary = report / f"{check}_summary.rpt"
        lines = summary.read_text().splitlines() if summary.is_file() else []
        body = lines[2:] if len(lines) > 1 and lines[1].startswith("---") else None
        if body is None:
            problems.append(f"{check} summary report has no header")
            body = []
        for line in body:
            if not line.strip():
                continue
            match = SUMMARY_LINE.match(line)
            if not match:
                problems.append(f"unparsed {check} summary line: {line[:120]}")
                break
            start, end = region(match.group(1)), region(match.group(2))
            key = start if start == end else f"{start} to {end}"
            value = float(match.group(3))
            if key not in classes or value < classes[key][0]:
                classes[key] = (value, match.group(1), match.group(2))
        if not classes:
            problems.append(f"no {check} paths in the summary report")
            continue
        value, start, end = min(classes.values())
        if abs(value - slack) > 0.01:
            problems.append(f"{check} summary's worst {value:+.2f} ps differs from the worst slack {slack:+.2f} ps")
        slacks[check] = slack
        endpoints = sum(1 for line in body if line.strip())
        figures.append(f"{name} {check}: worst {slack:+.2f} ps, TNS {float(total.group(1)):.2f} ps, "
                       f"{endpoints} endpoints, {start} -> {end}")
        for key in sorted(classes):
            value, start, end = classes[key]
            figures.append(f"  {key:<18} {value:+8.2f} ps  {start} -> {end}")
    return name, slacks, problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--top-spef", help="the top's routed SPEF")
    parser.add_argument("--top-database", help="the top's placed database, for --estimate")
    parser.add_argument("--estimate", action="store_true",
                        help="placement parasitics and ideal clocks at the top, for a top that is not routed")
    parser.add_argument("--rc", help="layer RC settings, for --estimate")
    parser.add_argument("--slice-lib", help="the slice's Liberty, for --estimate")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--libs", required=True, help="folder of the restricted standard-cell Liberty")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, the top's constraints of each mode")
    parser.add_argument("--slice-sdc", nargs="+", required=True, help="MODE=FILE, the slice's constraints of each mode")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("sta", "openroad"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} not found")
    need(args.slice_netlist, "slice netlist")
    need(args.slice_spef, "slice SPEF")
    top_sdc = dict(entry.split("=", 1) for entry in args.sdc)
    slice_sdc = dict(entry.split("=", 1) for entry in args.slice_sdc)
    for mode in MODES:
        if mode not in top_sdc or mode not in slice_sdc:
            fail(f"no constraints for mode {mode}")
    for mode in set(top_sdc) | set(slice_sdc):
        if mode not in MODES:
            fail(f"unknown mode {mode}")
    modes = [(mode, need(top_sdc[mode], "constraints"), slice_cases(need(slice_sdc[mode], "slice constraints")))
             for mode in MODES]

    if args.estimate:
        print("flat timing: ESTIMATE, the top's parasitics come from placement and every clock is ideal")
        top_spef = str(work / "cull_unit_estimate.spef")
        top_netlist = str(work / "cull_unit_placed.v")
        environment = dict(os.environ,
                           FLAT_TOP_DATABASE=need(args.top_database, "top database"),
                           FLAT_LIBS=" ".join(corner_libraries(args.libs, "SS", args.macro_libs, work)
                                              + [need(args.slice_lib, "slice Liberty")]),
                           FLAT_RC=need(args.rc, "RC settings"),
                           FLAT_TOP_SPEF=top_spef,
                           FLAT_TOP_NETLIST=top_netlist)
        with open(work / "estimate.log", "w") as out:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                     "scripts/flat_parasitics_estimate.tcl"],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment)
        if result.returncode != 0 or not pathlib.Path(top_spef).is_file():
            fail(f"the placement estimate did not finish (see {work / 'estimate.log'})")
    else:
        top_spef = need(args.top_spef, "top SPEF")
        top_netlist = need(args.top_netlist, "top netlist")

    libraries = {corner: corner_libraries(args.libs, CORNERS[corner], args.macro_libs, work) for corner in args.corners}
    jobs = [(mode, corner, sdc, cases, libraries[corner]) for mode, sdc, cases in modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job, top_spef, top_netlist), jobs))

    misses = []
    for name, slacks, problems, figures in results:
        for line in figures:
            print(line)
        misses += [f"{name}: {problem}" for problem in problems]
        misses += [f"{name}: {check} not timed" for check, _ in CHECKS if check not in slacks]
    for miss in misses:
        print(f"miss: {miss}")
    worst = {check: min((slacks[check] for _, slacks, _, _ in results if check in slacks), default=None)
             for check, _ in CHECKS}
    summary = ", ".join(f"{check} {value:+.2f} ps" if value is not None else f"{check} not measured"
                        for check, value in worst.items())
    scope = "estimate at placement" if args.estimate else "routed"
    corners = " ".join(CORNERS[corner] for corner in args.corners)
    if misses:
        fail(f"{summary} ({scope}, {corners}, {len(misses)} misses)")
    print(f"flat timing: PASS {summary} ({scope}, {corners}, modes {' '.join(MODES)})")


if __name__ == "__main__":
    main()
