#!/usr/bin/env python3
"""Port timing of each level's Liberty views against its hand-off netlist and SPEF."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

LEVELS = ("cull_slice", "cull_unit")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PERIOD = 952.0
TOLERANCE_SHARE = 0.02
TOLERANCE_PS = 3.0
SESSION_SECONDS = 1200
FIGURES = {"input": ("setup", "hold"), "output": ("latest", "earliest")}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PORT_LINE = re.compile(r"^ACCURACY port (\S+) (input|output) max (\S+) min (\S+)$")
CASE_LINE = re.compile(r"^set_case_analysis ([01]) \[(get_ports|get_pins) (\{[^{}]+\}|[^\s{}\[\]]+)\]$")

# The platform's own choice of Liberty releases, for every threshold flavour
RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
MEMORIES = {"cull_slice": ("fakeram7_128x64",), "cull_unit": ("fakeram_256x64", "fakeregfile_128x64")}


class Missing(Exception):
    pass


def need(path, what):
    if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
        raise Missing(f"missing {what} {path}")
    return str(path)


def cell_libraries(folder, corner, level):
    found = [need(pathlib.Path(folder) / f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_{release}", "Liberty")
             for group, release in RELEASES.items() for flavour in ("LVT", "RVT", "SLVT")]
    return found + [need(pathlib.Path(folder) / f"{memory}.lib", "memory Liberty") for memory in MEMORIES[level]]


def mode_cases(path):
    """Case analysis of the functional constraints, as value and name pairs on ports and on pins."""
    cases = {"get_ports": [], "get_pins": []}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if "case_analysis" not in line:
            continue
        match = CASE_LINE.match(line)
        if not match:
            raise Missing(f"unparsed case analysis in {path}: {line}")
        cases[match.group(2)] += [(match.group(1), name) for name in match.group(3).strip("{}").split()]
    if not cases["get_ports"]:
        raise Missing(f"no case analysis on ports in {path}")
    return cases


def view_ports(path, level):
    """Ports of the view's cell as name, direction and bus range (None for a single pin)."""
    types = {}
    ports = []
    stack = []
    records = {}
    for line in pathlib.Path(path).read_text().splitlines():
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "type" and len(stack) == 2:
                records[2] = types.setdefault(name, {})
            elif kind in ("bus", "pin") and len(stack) == 3 and stack[1] == ("cell", level):
                records[3] = {"name": name, "kind": kind}
                ports.append(records[3])
        elif attribute and len(stack) in records:
            records[len(stack)][attribute.group(1)] = attribute.group(2)
        for _ in range(line.count("}")):
            if stack:
                records.pop(len(stack), None)
                stack.pop()
    result = []
    for port in ports:
        if port.get("direction") not in ("input", "output"):
            raise Missing(f"port {port['name']} of {path} has no direction")
        width = None
        if port["kind"] == "bus":
            bus_type = types.get(port.get("bus_type"))
            if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise Missing(f"bus {port['name']} of {path} has no range")
            width = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        result.append((port["name"], port["direction"], width))
    if not result:
        raise Missing(f"no cell {level} with ports in {path}")
    return result


def supply_pins(path):
    """Pins that the abstract gives as power or ground."""
    text = pathlib.Path(path).read_text()
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            pins.add(name)
    if not pins:
        raise Missing(f"no supply pin in {path}")
    return pins


def write_wrapper(ports, level, path):
    """One instance of the block with every port taken to a wrapper port of the same name."""
    lines = [f"module chip_slot ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {level} u_{level} (", f"    {connections}", "  );", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def session(name, work, environment):
    log = pathlib.Path(work) / f"{name}.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "2",
                                     "scripts/model_accuracy.tcl"],
                                    stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Missing(f"{name} session timed out after {SESSION_SECONDS} s (see {log})")
    text = log.read_text()
    if result.returncode != 0 or "ACCURACY done" not in text:
        raise Missing(f"{name} session did not finish (exit {result.returncode}, see {log})")
    for module in re.findall(r"module (\S+) not found", text):
        if not PHYSICAL_ONLY.match(module):
            raise Missing(f"{name} session: unlinked cell {module} (see {log})")
    spef_warnings = len(re.findall(r"^Warning.*\.spef", text, re.M))
    if spef_warnings:
        raise Missing(f"{name} session: {spef_warnings} warnings while reading SPEF (see {log})")
    if environment["ACCURACY_SPEF"]:
        annotation = re.search(r"^ACCURACY unannotated (\d+) partial (\d+)$", text, re.M)
        if not annotation:
            raise Missing(f"{name} session: no count of unannotated drivers (see {log})")
        if annotation.group(1) != "0" or annotation.group(2) != "0":
            raise Missing(f"{name} session: {annotation.group(1)} unannotated and {annotation.group(2)} "
                          f"partly annotated drivers with loads (see {log})")
    ports = {}
    clocks = re.findall(r"^ACCURACY clock (\S+)$", text, re.M)
    for line in text.splitlines():
        if not line.startswith("ACCURACY port"):
            continue
        match = PORT_LINE.match(line)
        if not match:
            raise Missing(f"{name} session: unparsed line {line} (see {log})")
        port, direction, worst_max, worst_min = match.groups()
        slacks = [None if value == "none" else float(value) for value in (worst_max, worst_min)]
        if direction == "input":
            figures = [PERIOD - slacks[0] if slacks[0] is not None else None,
                       -slacks[1] if slacks[1] is not None else None]
        else:
            figures = [PERIOD - slacks[0] if slacks[0] is not None else None, slacks[1]]
        ports[port] = (direction, dict(zip(FIGURES[direction], figures)))
    if not ports:
        raise Missing(f"{name} session: no port figures (see {log})")
    return ports, clocks, time.time() - start


def compare(view, netlist, supplies):
    """Differences of every figure, the outliers, the ports found in one session only and those without a path."""
    rows = []
    outliers = []
    one_sided = []
    no_path = []
    for port in sorted(set(view) | set(netlist)):
        if port in supplies and port not in netlist and all(value is None for value in view[port][1].values()):
            continue
        if port not in view or port not in netlist:
            one_sided.append(f"{port}: a port of the {'netlist' if port in netlist else 'view'} only")
            continue
        direction, view_figures = view[port]
        netlist_direction, netlist_figures = netlist[port]
        if direction != netlist_direction:
            one_sided.append(f"{port}: {direction} in the view, {netlist_direction} in the netlist")
            continue
        if all(value is None for value in list(view_figures.values()) + list(netlist_figures.values())):
            no_path.append(port)
            continue
        for figure in FIGURES[direction]:
            ours, theirs = view_figures[figure], netlist_figures[figure]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                one_sided.append(f"{port} {figure}: no path in the {'view' if ours is None else 'netlist'}, "
                                 f"{ours if ours is not None else theirs:.2f} ps in the "
                                 f"{'netlist' if ours is None else 'view'}")
                continue
            difference = ours - theirs
            limit = max(TOLERANCE_SHARE * abs(theirs), TOLERANCE_PS)
            row = (port, figure, ours, theirs, difference, limit)
            rows.append(row)
            if abs(difference) > limit:
                outliers.append(row)
    return rows, outliers, one_sided, no_path


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="hand-off folder with one folder a level")
    parser.add_argument("--libs", required=True, help="folder of the restricted Liberty and the memories' views")
    parser.add_argument("--constraints", default="constraints", help="folder of the levels' mode constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True, help="the .rst report to write")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--loads", type=float, nargs="+", default=[0.0, 4.0, 16.0],
                        help="fF on every output, one comparison at each")
    parser.add_argument("--jobs", type=int, default=3, help="comparisons side by side")
    parser.add_argument("--input-transition", type=float, default=10.0, help="ps on every input")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    handoff = pathlib.Path(args.handoff)
    started = time.time()

    def check(load, level, corner):
        """One level at one corner and one load: its label, summary, comparison and failures."""
        label = f"{level} {corner} {load:g} fF"
        tag = f"{level}_{corner}_{load:g}fF"
        failures = []
        boundary = {"ACCURACY_PERIOD": f"{PERIOD:g}", "ACCURACY_LOAD": f"{load:g}",
                    "ACCURACY_INPUT_TRANSITION": f"{args.input_transition:g}"}
        try:
            cases = mode_cases(need(pathlib.Path(args.constraints) / f"{level}_func.sdc", "constraints"))
            port_cases = " ".join(f"{value} {name}" for value, name in cases["get_ports"])
            pin_cases = " ".join(f"{value} {name}" for value, name in cases["get_pins"])
            view = need(handoff / level / f"{level}_{corner}.lib", "view")
            early_view = need(handoff / level / f"{level}_{corner}_early.lib", "early view")
            netlist = need(handoff / level / f"{level}.v", "netlist")
            spef = need(handoff / level / f"{level}.spef", "SPEF")
            supplies = supply_pins(need(handoff / level / f"{level}.lef", "abstract"))
            libraries = cell_libraries(args.libs, corner, level)
            block_views = {"ACCURACY_LATE_LIBS": "", "ACCURACY_EARLY_LIBS": ""}
            if level == "cull_unit":
                block_views = {
                    "ACCURACY_LATE_LIBS": need(handoff / "cull_slice" / f"cull_slice_{corner}.lib", "slice view"),
                    "ACCURACY_EARLY_LIBS": need(handoff / "cull_slice" / f"cull_slice_{corner}_early.lib",
                                                "slice early view")}

            # Session A, the view inside a wrapper
            wrapper = work / f"{tag}_wrapper.v"
            write_wrapper(view_ports(view, level), level, wrapper)
            view_figures, view_clocks, view_seconds = session(
                f"{tag}_view", work,
                dict(boundary, ACCURACY_LIBS="", ACCURACY_LATE_LIBS=view, ACCURACY_EARLY_LIBS=early_view,
                     ACCURACY_NETLIST=str(wrapper), ACCURACY_TOP="chip_slot",
                     ACCURACY_SPEF="", ACCURACY_PORT_CASES=port_cases, ACCURACY_PIN_CASES=""))

            # Session B, the netlist with its parasitics
            netlist_figures, netlist_clocks, netlist_seconds = session(
                f"{tag}_netlist", work,
                dict(boundary, **block_views, ACCURACY_LIBS=" ".join(libraries), ACCURACY_NETLIST=netlist,
                     ACCURACY_TOP=level, ACCURACY_SPEF=spef, ACCURACY_PORT_CASES=port_cases,
                     ACCURACY_PIN_CASES=pin_cases))
        except Missing as problem:
            return label, f"not compared, {problem}", None, [f"{label}: {problem}"]

        rows, outliers, one_sided, no_path = compare(view_figures, netlist_figures, supplies)
        supplies_in_view = sorted(supplies & set(view_figures))
        if sorted(view_clocks) != sorted(netlist_clocks):
            one_sided.append(f"clock ports {' '.join(view_clocks)} in the view, "
                             f"{' '.join(netlist_clocks)} in the netlist")
        ports = len({row[0] for row in rows})
        worst = max(rows, key=lambda row: abs(row[4]), default=None)
        worst_text = f"{worst[4]:+.2f} ps ({worst[0]} {worst[1]})" if worst else "none"
        summary = (f"{ports} ports compared, worst difference {worst_text}, "
                   f"{len(outliers)} outliers, {len(one_sided)} with a path in one session only; "
                   f"no path in either: {', '.join(no_path) or 'none'}; clock {' '.join(netlist_clocks)}; "
                   f"supply pins of the view, not timed: {', '.join(supplies_in_view) or 'none'} "
                   f"(view {view_seconds:.0f} s, netlist {netlist_seconds:.0f} s)")
        for port, figure, ours, theirs, difference, limit in outliers:
            failures.append(f"{label}: outlier {port} {figure}: view {ours:.2f} ps, netlist {theirs:.2f} ps, "
                            f"difference {difference:+.2f} ps, limit {limit:.2f} ps")
        failures += [f"{label}: one session only: {text}" for text in one_sided]
        return label, summary, (rows, outliers, one_sided), failures

    # Every load, level and corner, a few at a time (each session has two threads)
    jobs = [(load, level, corner) for load in args.loads for level in args.levels for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: check(*job), jobs))
    results = [(label, summary, compared) for label, summary, compared, _ in outcomes]
    failures = [failure for _, _, _, found in outcomes for failure in found]

    # Report
    lines = ["Model accuracy of the Liberty views", "===================================", "",
             "Each level's Liberty views were timed in OpenSTA inside a wrapper with one instance of the block, "
             "the late view read for the latest paths and the early view for the earliest (read_liberty -max "
             "and -min), and its hand-off netlist with its SPEF, with the slices' views read the same way at "
             "the top, at the same corner and under the same constraints: "
             f"``clk`` at {PERIOD:g} ps and propagated, every input and output delay 0 ps against ``clk``, "
             f"the same load on every output ({', '.join(f'{load:g}' for load in args.loads)} fF, one comparison at "
             f"each), {args.input_transition:g} ps transition on every input, the "
             "functional constraints' case analysis, and no derate or uncertainty.", "",
             "An input's figures are its setup and hold requirements (the period less the worst setup slack, "
             "and the negated worst hold slack), an output's its latest and earliest arrival after the clock "
             f"edge. A figure is an outlier when the view and the netlist differ by more than "
             f"{TOLERANCE_SHARE * 100:g}% of the netlist's figure or {TOLERANCE_PS:g} ps, whichever is larger.", "",
             "The views' form sets some limits. write_timing_model writes each setup and hold value as a "
             "scalar, so the views do not follow the input transition. Their clock-to-output tables run over "
             "the load only; the flow writes them from the latest (late view) and earliest (early view) "
             "arrivals that its own session measured at 0, 2, 4, 8, 16, 32 and 64 fF. "
             "The clock tree path arcs apply only to an ideal clock and do not enter here.", ""]
    lines += rst_table("Summary", ["Level and corner", "Result"], [[label, summary] for label, summary, _ in results])
    worst_rows = []
    for label, _, compared in results:
        if compared is None:
            continue
        cells = [label]
        for figure in FIGURES["input"] + FIGURES["output"]:
            found = [row for row in compared[0] if row[1] == figure]
            worst = max(found, key=lambda row: abs(row[4]), default=None)
            cells.append(f"{worst[4]:+.2f} (``{worst[0]}``)" if worst else "no figure")
        worst_rows.append(cells)
    lines += rst_table("Worst difference of each figure, view less netlist (ps)",
                       ["Level and corner"] + [figure.capitalize() for figure in FIGURES["input"] + FIGURES["output"]],
                       worst_rows)
    for label, _, compared in results:
        if compared is None:
            continue
        rows, outliers, one_sided = compared
        if outliers:
            lines += rst_table(f"Outliers, {label} (ps)",
                               ["Port", "Figure", "View", "Netlist", "Difference", "Limit"],
                               [[f"``{port}``", figure, f"{ours:.2f}", f"{theirs:.2f}", f"{difference:+.2f}",
                                 f"{limit:.2f}"] for port, figure, ours, theirs, difference, limit in outliers])
        if one_sided:
            lines += [f"Found in one session only, {label}:", ""] + [f"- {text}" for text in one_sided] + [""]
    verdict = "FAIL" if failures else "PASS"
    lines += [f"Result: {verdict}, {len(failures)} findings, {time.time() - started:.0f} s.", ""]
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines))

    for label, summary, _ in results:
        print(f"{label}: {summary}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"model accuracy: {verdict} (report {report})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
