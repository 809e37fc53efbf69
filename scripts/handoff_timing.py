#!/usr/bin/env python3
"""The top's hand-off netlist, SPEF and SDC timed in OpenSTA, one session a mode and corner."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
SCRIPT = pathlib.Path(__file__).with_name("handoff_timing.tcl")
# Cells with a layout but no timing view, which the netlist keeps
PHYSICAL_ONLY = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")


def corner_libraries(args, corner):
    """Restricted cell views of the corner and the memories' views."""
    label = CORNERS[corner]
    found = [pathlib.Path(args.libs) / f"asap7sc7p5t_{group}_{flavour}_{label}_nldm_{release}"
             for group, release in RELEASES.items() for flavour in ("LVT", "RVT", "SLVT")]
    found += [pathlib.Path(path) for path in args.macro_libs]
    return found


def session(args, mode, sdc, corner):
    """One OpenSTA session; returns its summary line and whether it passed."""
    label = f"{mode} {CORNERS[corner]}"
    work = pathlib.Path(args.work) / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    spef = args.spef.replace("CORNER", corner)
    sdc = sdc.replace("CORNER", corner)
    libraries = corner_libraries(args, corner)
    late = pathlib.Path(args.slice_lib.replace("CORNER", corner))
    early = pathlib.Path(args.slice_early_lib.replace("CORNER", corner))
    missing = [str(path) for path in [pathlib.Path(args.netlist), pathlib.Path(spef), pathlib.Path(sdc)] + libraries
               + [late, early] if not path.is_file()]
    if missing:
        return f"{label}: FAIL (missing {', '.join(missing)})", False

    environment = dict(os.environ, TIMING_LIBS=" ".join(str(path) for path in libraries),
                       TIMING_BLOCK_LATE=str(late), TIMING_BLOCK_EARLY=str(early),
                       TIMING_NETLIST=args.netlist, TIMING_DESIGN=args.design, TIMING_SPEF=spef,
                       TIMING_SDC=sdc, TIMING_REPORT=str(work), TIMING_SLEW_LIMIT=str(args.slew_limit))
    log = work / "session.log"
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        status = f"time-out after {args.timeout} s"
    log.write_text(text)

    problems = []
    if status != 0:
        problems.append(f"exit status {status}")
    for line in text.splitlines():
        unmatched = "not found" in line and (pathlib.Path(sdc).name in line or "module" in line)
        if line.startswith("Error") or (unmatched and not PHYSICAL_ONLY.search(line)):
            problems.append(line.strip())
            break

    figures = {}
    for line in text.splitlines():
        if line.startswith("TIMING "):
            words = line.split()
            figures[words[1]] = words[2:]
    for key in ("unannotated", "unconstrained", "setup", "hold", "slew"):
        if key not in figures:
            problems.append(f"no {key} figure in {log}")
    if problems:
        return f"{label}: FAIL ({'; '.join(problems)})", False

    unannotated = int(figures["unannotated"][0])
    unconstrained = int(figures["unconstrained"][0])
    parts = [f"{unconstrained} unconstrained endpoint{'' if unconstrained == 1 else 's'}"]
    if unannotated:
        problems.append(f"{unannotated} drivers with loads have no parasitics")
    if unconstrained:
        problems.append(f"{parts[0]}, see {work / 'unconstrained.rpt'}")
    for check in ("setup", "hold"):
        words = figures[check]
        if words[0] == "none":
            problems.append(f"no {check} path")
            parts.append(f"{check} none")
            continue
        slack = float(words[0])
        parts.append(f"{check} {slack:+.2f} ps ({words[1]} to {words[2]})")
        if slack < 0:
            problems.append(f"{check} missed by {-slack:.2f} ps")
    over, worst = int(figures["slew"][0]), figures["slew"][1]
    pin = figures["slew"][2] if len(figures["slew"]) > 2 else "none"
    parts.append(f"{over} pins over {args.slew_limit:g} ps (worst {worst} ps at {pin})")
    if over and corner in args.slew_corners:
        problems.append(f"{over} pins over {args.slew_limit:g} ps")
    verdict = f"FAIL ({'; '.join(problems)})" if problems else "PASS"
    return f"{label}: {', '.join(parts)}: {verdict}", not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="cull_unit")
    parser.add_argument("--spef", required=True, help="one file, or a pattern with CORNER")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode, a file or a pattern with CORNER")
    parser.add_argument("--libs", required=True, help="folder of the restricted cell views")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--slice-lib", required=True, help="the slice's late view, a pattern with CORNER")
    parser.add_argument("--slice-early-lib", required=True, help="the slice's early view, a pattern with CORNER")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--slew-limit", type=float, default=320)
    parser.add_argument("--slew-corners", nargs="+", default=["slow"])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    modes = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            print(f"handoff timing: FAIL --sdc {item} is not MODE=FILE")
            return 1
        modes.append((mode, path))

    passed = True
    for mode, sdc in modes:
        for corner in args.corners:
            line, ok = session(args, mode, sdc, corner)
            print(line, flush=True)
            passed &= ok
    print(f"handoff timing: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
