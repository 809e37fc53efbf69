# Sandomierz-HiZ cull unit

The cull unit is the position cache and hierarchical-Z cull stage of a desktop
GPU's geometry engine, one per graphics cluster, between vertex shading and
attribute shading. It stores screen-space positions, tests four triangles a
cycle for back faces, zero area, small primitives and hierarchical-Z
occlusion, sends the survivors on in API order, and returns attribute-ring
slots as credits. It is built on ASAP7 at 1.05 GHz (952 ps) as two levels:
the top `cull_unit`, and the hardened partition `cull_slice` placed four
times. Only the yield-approved cell list is used.

![cull_slice routed](runs/cull_slice_layout.png)

The picture is the slice as routed and filled for its second sign-off run:
the four position banks in the west column, the logic spread over the core,
and the pins on the east edge, which faces the top's spine. The top's
placement is in `runs/cull_unit_place.png`.

**The design is not signed off.** The slice has been built from the frozen
RTL to GDS, and its second full sign-off run fails, mainly because detailed
routing does not converge on its four routing layers. The top has been
scanned (sixteen chains) and has its clock tree; its global route was still
repairing timing when this pass ended, so the top has no detailed routing,
GDS or sign-off run yet. Every miss is listed in `signoff/pending` and below.

## Targets and results

Measured figures name the run (commit) that made them; `runs/runs.csv` has
the table of runs and `runs/*.rst` the records. Sign-off figures are
`signoff run`'s. Flow figures come from the flow's own session (both corners
at once, estimated parasitics) and are estimates; the top's flow figures use
the slice views of the first sign-off run.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice -55.1 ps in sign-off on 9 of 14,874 endpoints (TNS -153 ps), the detours of its capped routing; +0.9 ps at global route. Top -39.9 ps after its clock tree, -93.8 ps after repair at global route | slice 8905ec0 (`runs/cull_slice_signoff2.rst`); top ab6fccb (`runs/cull_unit_cts.rst`) |
| Hold at FF, 8 ps uncertainty | slice +3.2 ps in sign-off (met at every corner in both modes). Top -84.0 ps after its tree, on control-clock paths that the flow's two-corner session times with slow delays | 8905ec0; ab6fccb |
| Sign-off (`signoff run`, both levels, every check) | slice: SIGNOFF FAIL, 19 checks passed; failed routing, drc, lvs, slack, open rtl, clocks, electrical. Top: not run | 8905ec0 (`runs/cull_slice_signoff2.rst`) |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 | bench `workload`, 53d041b |
| Two a cycle with nothing culled (at least 2.0) | 2.169 | bench `nocull`, 53d041b |
| Latency at most 24 cycles | 19 | bench `latency`, 53d041b |
| Random index triples, lookup-bound workload (no bound) | 3.877, 3.336 | bench `random`, `hiz`, 53d041b |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.28% in sign-off at the workload's 30.1 mW. Top VDD 1.26%, VSS 0.99% (grid-only estimate at placement, slices at 24.2 mW) | 8905ec0; 1524b20 (`runs/cull_unit_grid.rst`) |
| Zero withdrawn cells, SLVT at most 32% | slice 0 and 0.3% of logic on the final database and netlist; top 0 and 0% on a scanned placement of its development build | 8905ec0; 21a4dde |
| Outline near 1.6:1, channels at most 12 um | 332.208 x 209.52 um (1.59); channels 2.16 um | fa5df0a |
| Slice start utilization 52% | 51% after placement (61% after scan, tree and hold repair) | 1e141d7 (`runs/cull_slice_spread.rst`) |
| Cells: 22,000 a slice and 16,000 at the top (estimate) | slice 31,534 after synthesis (+43%); top 37,286 to 38,160 (+133% to +139%) | 8905ec0; f894e4d |
| Scan: full scan, 16 chains | slice: 7,208 flops on four chains, flush passes on the final netlist. Top: 6,795 flops and 20 lockup latches close the sixteen chains of 2,226 to 2,227 flops; the flush through all sixteen passes on the top's scanned placement with the routed slice's netlist (1,045 bits, no miss) | 8905ec0; 21a4dde, 4b35de8 |
| DRC and LVS | slice: 917 DRC markers over 8 rules, 18,104 router markers, 339 shorts, every well tapped. Top: not run | 8905ec0 |
| Testbench | 12 runs pass on RTL and on both slice netlists; coverage 100% lines, 99.67% branches at the top, 99.46% and 97.10% in the slice; mutants pass at both levels | 8905ec0, ead6729 |

Both levels are bigger than estimated. The slice holds a 64-entry vertex
cache in two halves (so that a batch change costs no cycle), its
two-multiplier area test and the depth wait queue, all in flip-flops; about a
quarter of its cells are the 7,200 flops. The top's own logic is dominated by
the hierarchical-Z buffer (lookup buffers, the four-by-eight crossbar, per-bank
merge and write-back registers and compares) and the ring scoreboard (1,024
kill bits with their 64-bit read window). No logic was found that serves no
function, so the design was neither cut nor padded, and the floorplan was
sized from the synthesis counts (die 332 x 210 um against the planned
304 x 196).

## RTL freeze

The RTL is frozen as of commit 53d041b, the last change to `rtl/` (the
slice's last was 1551325, the triangle queue depth of 10). Every layout and
sign-off figure from here on is built from that RTL. A later RTL change needs
a reason from a sign-off or flow report, a review finding or a failing test,
and its commit message says which.

## Open items

- The slice's detailed routing does not converge on M2 to M5: five passes of
  20 minutes went from 42,022 to 9,013 violations
  (`runs/cull_slice_route_spread.rst`), so its sign-off layout stops after two
  passes. Most markers lie at the lower half of the east pin edge and in the
  bank column, where the banks' M4 pins sit 24 nm from their own supply bars.
  The setup miss, the slews and the clock slews at TT follow from it.
- The slice's `rtl` check found 808 registers whose next state differed from
  the RTL's: every one sits behind a clock gate that synthesis infers, whose
  test enable synthesis ties to test_mode, an input the RTL's enables lack.
  With test_mode held at its functional 0 as inserted logic (both levels'
  configurations), the check passes on the second sign-off run's slice
  netlist (`signoff run signoff/cull_slice.toml --only rtl`, 108 s).
- The top stops at global routing in this pass: setup reads -472 ps on
  global-route parasitics before repair and -93.8 ps after it, against
  -39.9 ps after the tree. The worst endpoint both times is a survivor merge
  output register whose clock gate the tree left about 100 ps ahead of the
  registers' mean (397 against 504 ps at SS on the launching order queue
  register); the tree step moves late gates up the tree but does not yet
  delay early ones. Its detailed routing,
  GDS, views, sign-off run, flat timing and the flushes and four-state run on
  its final netlist all wait for it. Its flow reads the slice views of the
  first sign-off run, whose outline and pins are the current slice's.
- The flow's own session times the control clock's path at FF with the slow
  corner's delays (`runs/cull_unit_cts.rst`), so its hold repair chases misses
  of up to 84 ps on control-clock paths that one-corner timing does not show.
- The top's global placement diverges in every run and reverts to a snapshot
  near 19% overflow, which detailed placement legalises
  (`runs/cull_unit_place.rst`). The cause is not found.
- The top's drop estimate (VDD 1.26%) takes the slices at 24.2 mW, where their
  workload run gives 30.1 mW.
- The control clock gate's enable register has no reset, so in four-state
  simulation it is unknown until three cycles after reset; the control
  domain's reset still reaches its registers, because Icarus counts a change
  from 0 to unknown as a rising edge. A strict four-state simulator would
  leave the control domain unknown.
- Mutant survivors that no test from the ports can reach are listed in the
  CI log of the `mutants` check; each changes only timing that the
  interface leaves free, or guards against a race that the runs never produce
  (the batch end's wait for its kill).
- Two protections cannot be seen from the ports, because the race they guard
  against never happens in the runs: the merge's wait for a batch's kill
  before its batch end (an RTL assertion and the project's `--assert` runs
  watch it instead), and the held write response of a second clear request
  (the core takes a request faster than the AXI4-Lite round trip).
- The queue depth of 10 lowers the rates of the unbounded random and
  lookup-bound runs from 4.0 to 3.88 and 3.34 (`runs/queue_depth.rst`).

## What is here

| Folder | Contents |
|---|---|
| `doc/` | Specification (the plan, with floorplan, clocking and derived sizes), interface, protocol models, design review, integration notes |
| `rtl/` | Hand-written Verilog: `top/`, `slice/`, `common/` (SRAM, clock-gate and reset-synchroniser wrappers) and `macro_models/` (the project's models of the three kit memories) |
| `model/` | Python reference model and its self-test; `murphi/` holds the ring-protocol and tail-search models |
| `tb/`, `tests/` | Self-checking top-level testbench (twelve runs), case generator and generated cases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks (synthesis, floorplan, macros, pins, power grid, scan, clock tree, repair) |
| `scripts/` | Cell list and its check, floorplan check, CI and sign-off steps, four-state reset run, flat timing, layout picture |
| `signoff/` | Sign-off configurations, the specification's limits, pending misses |
| `runs/` | Table of runs, a record of each run that decided something, layout pictures |

## Tools

The sign-off is the machine's `signoff` command (version 1.6d was used), which
the project needs but does not contain. The flow needs OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and
Python 3. `make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: cases regenerated and compared, reference model self-test, cell-list check on a bad input, assertion runs, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its cell-list check and early sign-off, the top's floorplan with the floorplan check and early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean build folder to GDS, the slice's views between them, `signoff run` at each level, the cell-list checks on the final databases, the hand-off views, and the project's own checks (scan flushes, four-state reset on the netlists, flat timing at SS and FF). Hours on eight threads; the last line counts the steps that failed |
| `make slice-place`, `make slice-late`, `make slice-views` | The slice through placement, from scan insertion to GDS, and its views for the top (one corner a session) |
| `make cull_unit-place`, `make cull_unit-late` | The top through placement, and from scan insertion to GDS; `TOP_SLICE_VIEWS=build/cull_slice/views` names the routed slice's views, and without it the top reads provisional ones |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels under `build/handoff` |
| `make slice-scan-flush`, `make cull_unit-scan-flush` | A shift through every chain of the slice, and through all sixteen chains of the top with the slices inside (Icarus, typical cells); each has a `-selftest` that cuts a chain |
| `make four-state-reset`, `make four-state-reset-gates` | The four-state reset run in Icarus on the RTL and on the netlists; `four-state-reset-selftest` removes a reset |
| `make flat-timing` | Flat timing of both netlists in OpenSTA with each slice's parasitics on its instance; `flat-timing-selftest` feeds it broken inputs |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `make cases` | Regenerate the testbench cases from the reference model |

`build/` holds every result. Nothing in it is committed.
