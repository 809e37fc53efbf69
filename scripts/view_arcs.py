#!/usr/bin/env python3
"""Arcs of the Liberty views: every signal port timed against clk, clock tree paths as measured, early views."""

import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCK = "clk"
TOLERANCE = 1.0

# Ports that have no arc in the functional views, and why
HELD = "held at 0 by case analysis in the functional constraints"
WITHOUT_ARCS = {
    "cull_unit": {
        "scan_en": HELD,
        "test_mode": HELD,
        **{f"axi_{channel}addr[{bit}]": "not read, since registers are word-aligned"
           for channel in ("aw", "ar") for bit in range(2)},
        **{f"axi_wdata[{bit}]": "not read, since the writable fields lie in bits 5:0" for bit in range(6, 32)},
        **{f"axi_wstrb[{bit}]": "not read, since the writable fields lie in byte 0" for bit in range(1, 4)},
        **{f"axi_{channel}resp[{bit}]": "tied to 0, every response being OKAY"
           for channel in ("b", "r") for bit in range(2)},
    },
    "cull_slice": {
        "test_mode": HELD,
        **{f"idx_first[{bit}]": "not read, since the slice numbers triangles at its issue stage" for bit in range(6)},
        **{f"rec_data[{bit}]": "tied to 0, the unused top of the order queue word" for bit in range(53, 64)},
    },
}
SUPPLIES = {"VDD", "VSS"}

# The AXI4-Lite port of the top, on the control clock inside the block:
# inputs and outputs in all, and those that the logic reads or drives
AXI_PREFIX = "axi_"
AXI_PINS = {"cull_unit": ((57, 41), (24, 37))}

TOKEN = re.compile(
    r"(?P<open>(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{)"
    r"|(?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;)"
    r"|(?P<simple>(?P<simple_name>\w+)\s*:\s*(?P<simple_value>[^;\n]*?)\s*(?:;|\n))"
    r"|(?P<close>\})"
    r"|(?P<space>\s+|\\\n)"
)
TABLE_ROW = re.compile(r"^(nominal|derated) (rise|fall) (rise|fall) (-?\d+\.\d+) (-?\d+\.\d+)$")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = Group("file", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1].attributes[match.group("complex_name")] = match.group("complex_args")
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple_name")] = match.group("simple_value").strip().strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise ValueError("a closing brace without its group")
            stack.pop()
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups left open at the end")
    return root


# A slew table may dip by rounding between two loads (ps)
SLEW_NOISE = 0.01


def table_values(group):
    values = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", group.attributes.get("values", ""))
    if not values:
        raise ValueError(f"{group.kind} has no values")
    return [float(value) for value in values]


def scalar(group):
    values = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", group.attributes.get("values", ""))
    if len(values) != 1:
        raise ValueError(f"{group.kind} is not a scalar table")
    return float(values[0])


def ports_of(cell):
    """(name, direction, pin group) of every pin, bus members included."""
    ports = []
    for child in cell.children:
        if child.kind == "pin":
            ports.append((child.name, child.attributes.get("direction"), child))
        elif child.kind == "bus":
            for member in child.groups("pin"):
                direction = member.attributes.get("direction", child.attributes.get("direction"))
                ports.append((member.name, direction, member))
            if child.groups("timing"):
                raise ValueError(f"bus {child.name} carries timing groups of its own")
    return ports


def compact(names):
    """idx_first[0], ..., idx_first[5] as idx_first[0:5]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[name] = None
    parts = []
    for bus, bits in buses.items():
        if bits is None:
            parts.append(bus)
        elif len(bits) == 1 or sorted(bits) != list(range(min(bits), max(bits) + 1)):
            parts += [f"{bus}[{bit}]" for bit in bits]
        else:
            parts.append(f"{bus}[{min(bits)}:{max(bits)}]")
    return ", ".join(parts)


def read_table(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = TABLE_ROW.match(line)
        if not match:
            raise ValueError(f"unparsed line {number}: {line!r}")
        conditions, source_edge, sink_edge, earliest, latest = match.groups()
        rows[(conditions, source_edge, sink_edge)] = (float(earliest), float(latest))
    if not rows:
        raise ValueError("no rows")
    return rows


def read_insertion(path):
    """{corner: (earliest, latest)} over the sinks of clk and ctl_clk from the clock insertion table.

    The views time the control domain against clk, so their sessions count
    its sinks as clk's, while the table gives ctl_clk a row of its own, with
    its latency counted from the clk port as well.
    """
    cells = re.findall(r"^\s+(?:\* )?- (.*)$", path.read_text(), flags=re.M)
    rows = {}
    names = {short: corner for corner, short in CORNERS.items()}
    for index in range(0, len(cells) - 4, 5):
        corner, clock, earliest, latest = cells[index:index + 4]
        if corner in names and clock in (f"``{CLOCK}``", "``ctl_clk``"):
            rows.setdefault(names[corner], {})[clock.strip("`")] = (float(earliest), float(latest))
    missing = [f"{clock} at {corner}" for corner in CORNERS for clock in (CLOCK, "ctl_clk")
               if clock not in rows.get(corner, {})]
    if missing:
        raise ValueError(f"rows missing: {', '.join(missing)}")
    return {corner: (min(row[0] for row in clocks.values()), max(row[1] for row in clocks.values()))
            for corner, clocks in rows.items()}


class Check:
    def __init__(self):
        self.failed = False

    def fail(self, text):
        print(f"FAIL {text}")
        self.failed = True

    def passed(self, text):
        print(f"PASS {text}")

    def arcs(self, label, level, cell):
        """Setup and hold on every input, clock-to-output on every output."""
        exempt = WITHOUT_ARCS.get(level, {})
        findings = 0
        counts = {"input": 0, "output": 0}
        axi = {"input": 0, "output": 0}
        combinational = 0
        ports = ports_of(cell)
        for name in sorted(set(exempt) - {name for name, _, _ in ports}):
            self.fail(f"{label}: {name}, listed as without arcs, is not a pin of the view")
            findings += 1
        for name, direction, pin in ports:
            if name == CLOCK:
                continue
            if name in SUPPLIES:
                if pin.groups("timing"):
                    self.fail(f"{label}: supply pin {name} has arcs")
                    findings += 1
                continue
            timings = pin.groups("timing")
            combinational += sum(1 for timing in timings if timing.attributes.get("timing_type") == "combinational")
            if name in exempt:
                if timings:
                    self.fail(f"{label}: {name} has {len(timings)} arcs, but is listed as without arcs ({exempt[name]})")
                    findings += 1
                continue
            if direction == "input":
                wanted = {"setup_rising": ("rise_constraint", "fall_constraint"),
                          "hold_rising": ("rise_constraint", "fall_constraint")}
            elif direction == "output":
                wanted = {"rising_edge": ("cell_rise", "cell_fall")}
            else:
                self.fail(f"{label}: {name} has direction {direction}")
                findings += 1
                continue
            complete = True
            for timing_type, tables in wanted.items():
                found = [timing for timing in timings
                         if timing.attributes.get("timing_type") == timing_type
                         and timing.attributes.get("related_pin") == CLOCK]
                if not found:
                    self.fail(f"{label}: {name} is an {direction} without {timing_type} against {CLOCK}")
                    complete = False
                    continue
                for table in tables:
                    if not any(timing.groups(table) for timing in found):
                        self.fail(f"{label}: {name} {timing_type} against {CLOCK} has no {table}")
                        complete = False
            if complete:
                counts[direction] += 1
                if name.startswith(AXI_PREFIX):
                    axi[direction] += 1
            else:
                findings += 1

        reasons = {}
        for name, reason in exempt.items():
            reasons.setdefault(reason, []).append(name)
        reasons = "; ".join(f"{compact(names)} {reason}" for reason, names in reasons.items())
        text = (f"{label}: {counts['input']} inputs with setup and hold, {counts['output']} outputs with "
                f"clock-to-output, {combinational} combinational arcs; without arcs by design: {reasons or 'none'}")
        if findings:
            self.fail(f"{text}; incomplete ports {findings}")
        else:
            self.passed(text)
        if level in AXI_PINS:
            (inputs, outputs), (read, driven) = AXI_PINS[level]
            present = {direction: sum(1 for name, found, _ in ports if found == direction and name.startswith(AXI_PREFIX))
                       for direction in ("input", "output")}
            text = (f"{label}: AXI4-Lite {axi['input']} of {read} read inputs and {axi['output']} of {driven} "
                    f"driven outputs timed against {CLOCK}, of {present['input']} and {present['output']} pins")
            if (axi["input"], axi["output"], present["input"], present["output"]) == (read, driven, inputs, outputs):
                self.passed(text)
            else:
                self.fail(text)

    def clock_tree(self, label, cell, table):
        """Clock tree path arcs against the session's own latencies."""
        clock = [pin for name, _, pin in ports_of(cell) if name == CLOCK]
        if len(clock) != 1:
            self.fail(f"{label}: no pin {CLOCK}")
            return
        arcs = {}
        for timing in clock[0].groups("timing"):
            kind = timing.attributes.get("timing_type", "")
            if not kind.endswith("_clock_tree_path"):
                continue
            sense = timing.attributes.get("timing_sense", "")
            for edge in ("rise", "fall"):
                tables = timing.groups(f"cell_{edge}")
                if tables:
                    arcs[(kind.split("_")[0], sense, edge)] = scalar(tables[0])
        findings = 0
        for kind in ("min", "max"):
            for edge in ("rise", "fall"):
                if (kind, "positive_unate", edge) not in arcs:
                    self.fail(f"{label}: {CLOCK} has no positive unate {kind}_clock_tree_path {edge}")
                    findings += 1
        pairs = {("positive_unate", "rise"): ("rise", "rise"), ("positive_unate", "fall"): ("fall", "fall"),
                 ("negative_unate", "rise"): ("fall", "rise"), ("negative_unate", "fall"): ("rise", "fall")}
        compared = []
        for (sense, edge), (source_edge, sink_edge) in pairs.items():
            written = [arcs.get((kind, sense, edge)) for kind in ("min", "max")]
            measured = table.get(("nominal", source_edge, sink_edge)) if table else None
            if table and measured is None and written != [None, None]:
                self.fail(f"{label}: {CLOCK} {sense} {edge} arcs without a measured {source_edge} to {sink_edge} latency")
                findings += 1
            for kind, value, target in zip(("min", "max"), written, measured or ()):
                if value is None:
                    self.fail(f"{label}: {CLOCK} has no {sense} {kind}_clock_tree_path {edge}, measured {target:.3f}")
                    findings += 1
                elif abs(value - target) > TOLERANCE:
                    self.fail(f"{label}: {CLOCK} {kind}_clock_tree_path {edge} {value:.3f} differs from the "
                              f"measured {'earliest' if kind == 'min' else 'latest'} sink {target:.3f} ps")
                    findings += 1
            if None not in written:
                if written[1] < written[0]:
                    self.fail(f"{label}: {CLOCK} max_clock_tree_path {edge} {written[1]:.3f} below "
                              f"min_clock_tree_path {edge} {written[0]:.3f}")
                    findings += 1
                compared.append(f"{sense} {edge} {written[0]:.1f} to {written[1]:.1f}")
        text = f"{label}: clock tree path of {CLOCK} {'; '.join(compared) or 'none'} ps"
        if findings:
            self.fail(text)
        elif table:
            self.passed(f"{text}, the latencies measured in the view's session within {TOLERANCE:.0f} ps")
        else:
            print(f"{text}, not compared")

    def cell(self, label, level, lib, library_name):
        """The view's one cell, or None after a failure."""
        if not lib.is_file() or lib.stat().st_size == 0:
            self.fail(f"{label}: {lib} missing or empty")
            return None
        try:
            library = parse_liberty(lib.read_text())
        except ValueError as error:
            self.fail(f"{label}: {lib} does not parse: {error}")
            return None
        libraries = library.groups("library")
        cells = [cell for group in libraries for cell in group.groups("cell")]
        if len(cells) != 1 or cells[0].name != level:
            self.fail(f"{label}: {lib} holds cells {[cell.name for cell in cells]}, not {level} alone")
            return None
        if libraries[0].name != library_name:
            self.fail(f"{label}: {lib} is library {libraries[0].name}, not {library_name}")
            return None
        if libraries[0].attributes.get("time_unit") != "1ps":
            self.fail(f"{label}: time unit {libraries[0].attributes.get('time_unit')}, not 1ps")
            return None
        return cells[0]

    def early(self, label, late_cell, cell):
        """The early view's clock-to-output delays at or below the late view's, its output slews
        positive and growing with the load in both views, every other arc equal."""
        late_pins = {name: pin for name, _, pin in ports_of(late_cell)}
        pins = {name: pin for name, _, pin in ports_of(cell)}
        if set(pins) != set(late_pins):
            self.fail(f"{label}: pins {compact(sorted(set(pins) ^ set(late_pins)))} in one of the late and early views only")
            return
        findings = 0
        arcs = 0
        shifts = []
        slews = []
        for name, late_pin in late_pins.items():
            late_timings = late_pin.groups("timing")
            timings = pins[name].groups("timing")
            if len(timings) != len(late_timings):
                self.fail(f"{label}: {name} has {len(timings)} arcs in the early view, {len(late_timings)} in the late")
                findings += 1
                continue
            for late_timing, timing in zip(late_timings, timings):
                kind = late_timing.attributes.get("timing_type")
                if timing.attributes.get("timing_type") != kind:
                    self.fail(f"{label}: {name} arc {timing.attributes.get('timing_type')} in the early view "
                              f"where the late has {kind}")
                    findings += 1
                    continue
                for late_table in late_timing.children:
                    tables = timing.groups(late_table.kind)
                    if len(tables) != 1 or tables[0].attributes.get("index_1") != late_table.attributes.get("index_1"):
                        self.fail(f"{label}: {name} {kind} {late_table.kind} not in the early view with the same index")
                        findings += 1
                        continue
                    late_values = table_values(late_table)
                    values = table_values(tables[0])
                    if len(values) != len(late_values):
                        self.fail(f"{label}: {name} {kind} {late_table.kind} has {len(values)} values, "
                                  f"the late view {len(late_values)}")
                        findings += 1
                    elif kind == "rising_edge" and late_table.kind in ("cell_rise", "cell_fall"):
                        later = [(value, late) for value, late in zip(values, late_values) if value > late]
                        if later:
                            self.fail(f"{label}: {name} {late_table.kind} {later[0][0]:.3f} ps in the early view, "
                                      f"after the late view's {later[0][1]:.3f}")
                            findings += 1
                        shifts += [value - late for value, late in zip(values, late_values)]
                    elif kind == "rising_edge" and late_table.kind in ("rise_transition", "fall_transition"):
                        # The early view carries the earliest paths' own slews, which
                        # may lie on either side of the latest paths'; each view's
                        # table must be positive and grow with the load.
                        for view, table in (("early", values), ("late", late_values)):
                            falls = [(a, b) for a, b in zip(table, table[1:]) if b < a - SLEW_NOISE]
                            if min(table) <= 0 or falls:
                                first, second = falls[0] if falls else (min(table), min(table))
                                self.fail(f"{label}: {name} {late_table.kind} in the {view} view "
                                          + (f"falls from {first:.3f} to {second:.3f} ps as the load grows" if falls
                                             else f"has a value of {first:.3f} ps"))
                                findings += 1
                        slews += [value - late for value, late in zip(values, late_values)]
                    elif values != late_values:
                        self.fail(f"{label}: {name} {kind} {late_table.kind} differs from the late view")
                        findings += 1
                if kind == "rising_edge":
                    arcs += 1
        text = (f"{label}: {arcs} clock-to-output arcs, early less late {min(shifts, default=0):.2f} to "
                f"{max(shifts, default=0):.2f} ps, output slews early less late {min(slews, default=0):.2f} to "
                f"{max(slews, default=0):.2f} ps, the other arcs compared with the late view")
        if findings or not arcs:
            self.fail(text)
        else:
            self.passed(text)

    def view(self, label, level, corner, lib, table):
        late_cell = self.cell(label, level, lib, f"{level}_{corner}")
        if late_cell is None:
            return
        self.arcs(label, level, late_cell)
        try:
            self.clock_tree(label, late_cell, table)
        except ValueError as error:
            self.fail(f"{label}: clock tree path arcs: {error}")

        early = lib.with_name(f"{level}_{corner}_early.lib")
        early_cell = self.cell(f"{label}, early", level, early, f"{level}_{corner}_early")
        if early_cell is not None:
            try:
                self.early(f"{label}, early", late_cell, early_cell)
            except ValueError as error:
                self.fail(f"{label}, early: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", action="append", required=True, metavar="LEVEL=DIR",
                        help="a level's views folder, with LEVEL_CORNER.lib, LEVEL_CORNER_early.lib and LEVEL_CORNER_clock_tree.txt")
    parser.add_argument("--handoff", help="the hand-off folder, with LEVEL/LEVEL_CORNER.lib and LEVEL/LEVEL_CORNER_early.lib")
    parser.add_argument("--insertion", help="the top's clock insertion table, for the derated latencies")
    args = parser.parse_args()

    check = Check()
    tables = {}
    for entry in args.views:
        level, _, folder = entry.partition("=")
        for corner in CORNERS:
            path = pathlib.Path(folder) / f"{level}_{corner}_clock_tree.txt"
            try:
                tables[(level, corner)] = read_table(path)
            except (OSError, ValueError) as error:
                check.fail(f"{level} {corner}: clock tree table {path}: {error}")
                tables[(level, corner)] = None
            check.view(f"{level} {corner} views", level, corner, pathlib.Path(folder) / f"{level}_{corner}.lib",
                       tables[(level, corner)])
            if args.handoff:
                check.view(f"{level} {corner} hand-off", level, corner,
                           pathlib.Path(args.handoff) / level / f"{level}_{corner}.lib", tables[(level, corner)])

    # The derated latencies of the top's view sessions against the separate
    # clock insertion sessions, which keep ctl_clk as a clock of its own, so
    # the sessions' span is compared with that of both clocks' sinks
    if args.insertion:
        try:
            insertion = read_insertion(pathlib.Path(args.insertion))
        except (OSError, ValueError) as error:
            check.fail(f"clock insertion table {args.insertion}: {error}")
            insertion = {}
        for corner, measured in insertion.items():
            table = tables.get(("cull_unit", corner))
            if not table or ("derated", "rise", "rise") not in table:
                check.fail(f"cull_unit {corner}: no derated rising latency of the view session to compare")
                continue
            session = table[("derated", "rise", "rise")]
            text = (f"cull_unit {corner}: derated {CLOCK} latency of the view session {session[0]:.1f} to "
                    f"{session[1]:.1f} ps, clock insertion table (clk and ctl_clk) {measured[0]:.1f} to {measured[1]:.1f} ps")
            if all(abs(a - b) <= TOLERANCE for a, b in zip(session, measured)):
                check.passed(text)
            else:
                check.fail(text)

    print("view arcs: FAIL" if check.failed else "view arcs: PASS")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
