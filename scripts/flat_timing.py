#!/usr/bin/env python3
"""Flat timing of the cull unit with both levels' netlists and parasitics in OpenSTA."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": ("SS", "max", "setup"), "fast": ("FF", "min", "hold")}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUMMARY_LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+(\S+)\s+\(\S+\)\s+(-?\d+\.\d+)$")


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


def corner_libraries(folder, corner, macros):
    found = [need(pathlib.Path(folder) / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}", "Liberty")
             for group, release in RELEASES.items() for flavour in ("LVT", "RVT", "SLVT")]
    return found + [need(path, "memory Liberty") for path in macros]


def region(point):
    if "/" not in point:
        return "ports"
    match = re.match(r"(u_slice\d+)/", point)
    return match.group(1) if match else "top"


def session(args, mode, corner, sdc, top_spef, top_netlist):
    label, side, check = CORNERS[corner]
    report = pathlib.Path(args.work) / f"{mode}_{corner}"
    report.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_REPORT=str(report),
                       FLAT_LIBS=" ".join(corner_libraries(args.libs, label, args.macro_libs)),
                       FLAT_TOP_NETLIST=top_netlist,
                       FLAT_SLICE_NETLIST=args.slice_netlist,
                       FLAT_TOP_SPEF=top_spef,
                       FLAT_SLICE_SPEF=args.slice_spef,
                       FLAT_ESTIMATE="1" if args.estimate else "0",
                       FLAT_SDC=sdc)
    log = report / "sta.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    name = f"{mode} {label} {check}"
    problems = []
    if result.returncode != 0 or "FLAT done" not in text:
        return name, None, [f"sta did not finish (exit {result.returncode}, see {log})"], []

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

    # Slack
    worst = re.search(rf"^worst slack {side} (-?\d+\.\d+)", text, re.M)
    total = re.search(rf"^tns {side} (-?\d+\.\d+)", text, re.M)
    if not worst or not total:
        return name, None, problems + ["no worst slack in the log"], []
    slack = float(worst.group(1))
    if slack < 0:
        problems.append(f"{check} slack {slack:+.2f} ps (TNS {float(total.group(1)):.2f} ps)")

    # Worst path of each region and crossing
    classes = {}
    lines = (report / "summary.rpt").read_text().splitlines()
    body = lines[2:] if len(lines) > 1 and lines[1].startswith("---") else None
    if body is None:
        problems.append("summary report has no header")
        body = []
    for line in body:
        if not line.strip():
            continue
        match = SUMMARY_LINE.match(line)
        if not match:
            problems.append(f"unparsed summary line: {line[:120]}")
            break
        start, end = region(match.group(1)), region(match.group(2))
        key = start if start == end else f"{start} to {end}"
        value = float(match.group(3))
        if key not in classes or value < classes[key][0]:
            classes[key] = (value, match.group(1), match.group(2))
    if not classes:
        problems.append("no paths in the summary report")
    figures = [f"{name}: worst {slack:+.2f} ps, TNS {float(total.group(1)):.2f} ps"]
    for key in sorted(classes):
        value, start, end = classes[key]
        figures.append(f"  {key:<18} {value:+8.2f} ps  {start} -> {end}")
    return name, slack, problems, figures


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
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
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
    modes = [entry.split("=", 1) for entry in args.sdc]
    for _, sdc in modes:
        need(sdc, "constraints")

    if args.estimate:
        print("flat timing: ESTIMATE, the top's parasitics come from placement and every clock is ideal")
        top_spef = str(work / "cull_unit_estimate.spef")
        top_netlist = str(work / "cull_unit_placed.v")
        environment = dict(os.environ,
                           FLAT_TOP_DATABASE=need(args.top_database, "top database"),
                           FLAT_LIBS=" ".join(corner_libraries(args.libs, "SS", args.macro_libs)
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

    jobs = [(mode, corner, sdc) for mode, sdc in modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job, top_spef, top_netlist), jobs))

    misses = []
    for name, slack, problems, figures in results:
        for line in figures:
            print(line)
        misses += [f"{name}: {problem}" for problem in problems]
    for miss in misses:
        print(f"miss: {miss}")
    worst = {check: min((slack for name, slack, _, _ in results if slack is not None and check in name),
                        default=None) for check in ("setup", "hold")}
    summary = ", ".join(f"{check} {value:+.2f} ps" if value is not None else f"{check} not measured"
                        for check, value in worst.items())
    scope = "estimate at placement" if args.estimate else "routed"
    if misses:
        fail(f"{summary} ({scope}, {len(misses)} misses)")
    print(f"flat timing: PASS {summary} ({scope}, modes {' '.join(mode for mode, _ in modes)})")


if __name__ == "__main__":
    main()
