#!/usr/bin/env python3
"""Control clock runs of the cull unit in Icarus, on RTL or on gate-level netlists."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess

import four_state_reset as common
from four_state_reset import fail, run

common.CHECK = "control clock"

BENCH = "tb/control_clock_reset_tb.sv"

# Runs
# Cycles count falling edges of clk from time 0, where both resets start low.
# Every run releases the power-up resets, checks CONTROL at its default,
# writes 0x2A and reads it back; a run with a later reset reads CONTROL again
# 12 cycles after it, expecting the default after a control reset and 0x2A
# after a core reset alone. Parity 1 moves ctl_phase by one cycle against
# every reset edge.
RUNS = {}


def add_run(name, description, parity=0, **settings):
    RUNS[name] = {"description": description, "parity": parity, **settings}


for parity in (0, 1):
    add_run(f"powerup_together_p{parity}", "both power-up resets released together", parity)
    add_run(f"powerup_core_first_p{parity}", "power-up core reset released 5 cycles before the control reset",
            parity, powerup_core_release=16, powerup_ctl_release=21)
    add_run(f"powerup_control_first_p{parity}", "power-up control reset released 5 cycles before the core reset",
            parity, powerup_core_release=21, powerup_ctl_release=16)
    add_run(f"core_alone_p{parity}", "core reset alone", parity, core_assert=64, core_release=72)
    add_run(f"control_alone_p{parity}", "control reset alone", parity, ctl_assert=64, ctl_release=73)
    add_run(f"both_together_p{parity}", "both resets, asserted and released together", parity,
            core_assert=64, core_release=73, ctl_assert=64, ctl_release=73)
    add_run(f"both_core_first_p{parity}", "core reset asserted and released first", parity,
            core_assert=64, core_release=70, ctl_assert=65, ctl_release=75)
    add_run(f"both_control_first_p{parity}", "control reset asserted and released first", parity,
            core_assert=65, core_release=75, ctl_assert=64, ctl_release=70)
    for level, word in ((1, "high"), (0, "low")):
        add_run(f"control_held_{word}_p{parity}", f"control reset alone, ctl_phase held {word} around it", parity,
                ctl_assert=64, ctl_release=73, hold_level=level, hold_start=62, hold_end=75)

for parity in (0, 1):
    add_run(f"phase_held_high_p{parity}", "ctl_phase held high for 11 cycles, no reset", parity,
            hold_level=1, hold_start=64, hold_end=75)

# Known misses
# With ctl_phase held through the power-up resets every input is constant,
# and in four-state simulation no register can then leave the unknown state
# and still alternate, so the gate's enable stays unknown until the resets
# release. Silicon starts from 0 or 1 and runs the gate. These runs must fail
# on the unknown enable alone; any other miss, or a pass, fails the check.
KNOWN_MISS = ("ctl_phase held through the power-up resets: every input is constant, so four-state simulation "
              "cannot make the gate's enable known before the release")
# What the unknown enable shows as: unknown edges no later than the edge
# after the resets release, and no pair of edges judged in the control reset
UNKNOWN_ENABLE = re.compile(r"^(gate enable or ctl_clk unknown at |only \d+ reset pairs judged|gate enable x before "
                            r"|ctl_clk x in the |ctl_clk went from [01x] to [01x] at )")
KNOWN_MISS_LAST_EDGE = 20
for level, word in ((1, "high"), (0, "low")):
    add_run(f"powerup_held_{word}", f"ctl_phase held {word} from time 0 until the power-up resets release",
            hold_level=level, hold_start=0, hold_end=16, known_miss=KNOWN_MISS)

SUMMARY = re.compile(r"^summary of run (\S+): (\d+) edges, (\d+) ctl_clk edges, (\d+) known samples, (\d+) pulse pairs, "
                     r"(\d+) pairs in control reset, (\d+) phase edges, (\d+) registers, (\d+) register samples, "
                     r"(\d+) ready checks, (\d+) accesses, (\d+) unknown edges, last at (\d+), (\d+) misses$", re.M)
FIELDS = ("edges", "ctl_clk_edges", "known_samples", "pulse_pairs", "reset_pairs", "phase_edges", "registers",
          "register_samples", "ready_checks", "accesses", "unknown_edges", "last_unknown_edge", "misses")

# Registers that load only with a transfer may stay unknown until one comes
TRANSFER_ONLY = re.compile(r"\bentry[01]\b|\baxi_rdata\b|\.entry[01][\[$]|\.axi_rdata[\[$]")


def rtl_registers(work, rtl_root, sources):
    """Registers clocked by ctl_clk, from the RTL elaborated by Yosys."""
    design = work / "rtl.json"
    files = " ".join(str(source) for source in sources)
    run(["yosys", "-q", "-m", "slang", "-p",
         f"read_slang {files} --top cull_unit; proc; flatten; write_json {design}"], work / "yosys.log")
    module = json.loads(design.read_text())["modules"]["cull_unit"]
    names = {}
    for name, net in module["netnames"].items():
        names.setdefault(tuple(net["bits"]), []).append(name)
    clock = module["netnames"].get("ctl_clk")
    if not clock:
        fail("no net ctl_clk in the elaborated RTL")
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$buf", "$_BUF_"):
            for index, bit in enumerate(cell["connections"]["Y"]):
                drivers[bit] = cell["connections"]["A"][index]

    def root(bit):
        for _ in range(64):
            if bit not in drivers:
                break
            bit = drivers[bit]
        return bit

    registers = []
    for cell in module["cells"].values():
        if "dff" not in cell["type"] or "CLK" not in cell["connections"]:
            continue
        if root(cell["connections"]["CLK"][0]) != root(clock["bits"][0]):
            continue
        output = tuple(cell["connections"]["Q"])
        candidates = [name for name in names.get(output, []) if not name.startswith("$")]
        if not candidates:
            fail(f"a register on ctl_clk has no name ({cell['type']} driving bits {output[:4]})")
        name = min(candidates, key=len)
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            fail(f"cannot address register {name} from the bench")
        registers.append((name, f"dut.{name}"))
    return registers


def cell_outputs(models):
    """Output pins of every cell model."""
    outputs = {}
    for model in models:
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", model.read_text(), re.M | re.S):
            pins = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(\w+)", body))
            outputs[name] = pins
    return outputs


def instance_path(name, pin):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"


def netlist_instances(netlist):
    text = netlist.read_text()
    top = re.search(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S)
    if not top:
        fail(f"no module in {netlist}")
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", top.group(2), re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances.append((cell, name.lstrip("\\"), connections))
    assigns = dict((left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip())
                   for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", top.group(2), re.M))
    return top.group(1), instances, assigns


def netlist_registers(netlist, models, gate):
    """Flops whose clock comes from ctl_clk through buffers and clock gates."""
    top, instances, assigns = netlist_instances(netlist)
    outputs = cell_outputs(models)
    drivers = {}
    loads = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (cell, name, connections)
            else:
                loads.setdefault(net, []).append(pin)
    by_name = {name: (cell, connections) for cell, name, connections in instances}
    if gate not in by_name or not by_name[gate][0].startswith("ICG"):
        fail(f"no clock gate {gate} in {netlist}")
    if by_name[gate][1].get("GCLK") != "ctl_clk":
        fail(f"the clock gate {gate} drives {by_name[gate][1].get('GCLK')}, not ctl_clk")

    registers = []
    scan_only = 0
    for cell, name, connections in instances:
        if cell.startswith("ICG") or "CLK" not in connections:
            continue
        pins = [pin for pin in ("QN", "Q") if pin in connections and pin in outputs.get(cell, ())]
        if not pins:
            continue
        net = connections["CLK"]
        for _ in range(64):
            if net == "ctl_clk":
                break
            if net in assigns:
                net = assigns[net]
                continue
            driver = drivers.get(net)
            if not driver:
                break
            if re.match(r"(BUF|HB)", driver[0]):
                net = driver[2].get("A")
            elif driver[0].startswith("ICG"):
                net = driver[2].get("CLK")
            else:
                break
        if net != "ctl_clk":
            continue

        # A lockup latch that feeds only scan inputs holds no function
        sinks = [pin for output in pins for pin in loads.get(connections[output], [])]
        if sinks and all(pin == "SI" for pin in sinks):
            scan_only += 1
            continue
        registers.append((name, instance_path(name, pins[0])))
    print(f"{top}: {len(instances)} instances, {scan_only} on ctl_clk left out as they feed only scan inputs")
    return registers


def write_paths(work, gate_path, registers):
    kept = [(name, path) for name, path in registers if not TRANSFER_ONLY.search(name)]
    left = [name for name, _ in registers if TRANSFER_ONLY.search(name)]
    if not kept:
        fail("no register found on ctl_clk")
    (work / "control_clock_paths.vh").write_text(f"`define GATE_ENABLE {gate_path}.ENA\n"
                                                 f"`define GATE_CLOCK {gate_path}.GCLK\n")
    lines = []
    for name, path in kept:
        label = name.replace("\\", "").replace('"', "")
        lines.append(f'    `REGISTER({path}, "{label}")\n')
    (work / "control_clock_registers.vh").write_text("".join(lines))
    groups = sorted(set(re.sub(r"[\[$].*", "", name) for name in left))
    print(f"registers on ctl_clk: {len(registers)}, {len(kept)} checked, {len(left)} left out as transfer-only "
          f"({' '.join(groups)})")
    return len(kept)


def plusargs(name, settings):
    arguments = [f"+run={name}"]
    for key, value in settings.items():
        if key != "description":
            arguments.append(f"+{key}={value}")
    return arguments


def simulate(work, name):
    log = work / f"{name}.log"
    with open(log, "w") as out:
        result = subprocess.run(["vvp", "-n", str(work / "bench.vvp"), *plusargs(name, RUNS[name])],
                                stdout=out, stderr=subprocess.STDOUT)
    return name, result.returncode, log


def judge(name, returncode, log, registers):
    """Misses of one run, with the summary's figures."""
    text = log.read_text()
    summary = SUMMARY.search(text)
    if returncode != 0 or not summary or summary.group(1) != name:
        return [f"did not finish (exit {returncode}, see {log})"], {}
    figures = dict(zip(FIELDS, (int(value) for value in summary.groups()[1:])))
    settings = RUNS[name]
    problems = []
    if figures["unknown_edges"]:
        problems.append(f"gate enable or ctl_clk unknown at {figures['unknown_edges']} rising edges of clk, "
                        f"the last at edge {figures['last_unknown_edge']}")

    # judged counts
    expected_accesses = 5 if settings.get("core_release", 0) or settings.get("ctl_release", 0) else 4
    for field, least in (("known_samples", 100), ("pulse_pairs", 100), ("reset_pairs", 4), ("phase_edges", 40),
                         ("register_samples", 100), ("ready_checks", 1)):
        if figures[field] < least:
            problems.append(f"only {figures[field]} {field.replace('_', ' ')} judged (at least {least})")
    if figures["registers"] != registers:
        problems.append(f"{figures['registers']} registers in the bench, {registers} written")
    if figures["accesses"] != expected_accesses:
        problems.append(f"{figures['accesses']} accesses made, {expected_accesses} planned")

    # misses
    listed = re.findall(r"^miss: (.*)", text, re.M)
    if figures["misses"] > len(listed):
        problems.append(f"{figures['misses'] - len(listed)} misses not listed")
    problems += listed
    return problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-root", default=".", help="folder holding the rtl tree")
    parser.add_argument("--netlists", nargs="*", help="gate-level netlists, top first; RTL when absent")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of one corner, for cell models")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--runs", nargs="*", help="a subset of the runs, by name")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp", "yosys"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} not found")
    names = args.runs or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        fail(f"no such run: {' '.join(unknown)}")

    rtl_root = pathlib.Path(args.rtl_root)
    top, sources = common.rtl_sources(rtl_root)
    if args.netlists:
        netlists = [pathlib.Path(name) for name in args.netlists]
        for netlist in netlists:
            if not netlist.is_file():
                fail(f"missing netlist {netlist}")
        macros = sorted((rtl_root / "rtl/macro_models").glob("*.v"))
        models = common.cell_models(work, args.libs, netlists)
        gate = "u_control_clock.u_gate.u_icg"
        registers = netlist_registers(netlists[0], models, gate)
        gate_path = f"dut.\\{gate} "
        sources = models + macros + netlists
        level = "gate level"
    else:
        registers = rtl_registers(work, rtl_root, sources)
        gate_path = "dut.u_control_clock.u_gate.u_icg"
        level = "RTL"
    checked = write_paths(work, gate_path, registers)

    run(["iverilog", "-g2012", "-s", "control_clock_reset_tb", "-I", str(work), "-o", str(work / "bench.vvp"),
         BENCH, *map(str, sources)], work / "build.log")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, returncode, log in pool.map(lambda name: simulate(work, name), names):
            results[name] = judge(name, returncode, log, checked)

    failed = []
    known = []
    for name in names:
        problems, figures = results[name]
        if RUNS[name].get("known_miss") and figures:
            if not problems:
                problems = ["passed, but it is listed as a known miss"]
            elif (problems[0].startswith("gate enable or ctl_clk unknown")
                  and figures["last_unknown_edge"] <= KNOWN_MISS_LAST_EDGE
                  and all(UNKNOWN_ENABLE.match(problem) for problem in problems)):
                print(f"{name}: known miss, {problems[0]}: {RUNS[name]['known_miss']}")
                known.append(name)
                continue
        if figures:
            print(f"{name}: {RUNS[name]['description']}, {figures['ctl_clk_edges']} ctl_clk edges in {figures['edges']}, "
                  f"{figures['known_samples']} known samples, {figures['reset_pairs']} pairs in control reset, "
                  f"{figures['phase_edges']} phase edges, {figures['register_samples']} register samples, "
                  f"{figures['accesses']} accesses: {'FAIL' if problems else 'pass'}")
        else:
            print(f"{name}: FAIL")
        for problem in problems[:6]:
            print(f"{name}: {problem}")
        if problems:
            failed.append(name)

    if failed:
        fail(f"{level}: {len(failed)} of {len(names)} runs failed: {' '.join(failed)}")
    listed = f", {len(known)} known misses: {' '.join(known)}" if known else ""
    print(f"control clock: PASS {level}, {len(names) - len(known)} of {len(names)} runs{listed}, "
          f"{checked} registers on ctl_clk")


if __name__ == "__main__":
    main()
