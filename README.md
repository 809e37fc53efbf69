# Sandomierz-HiZ cull unit

The cull unit is the position cache and hierarchical-Z cull stage of a desktop
GPU's geometry engine, one per graphics cluster, between vertex shading and
attribute shading. It stores screen-space positions, tests four triangles a
cycle for back faces, zero area, small primitives and hierarchical-Z
occlusion, sends the survivors on in API order, and returns attribute-ring
slots as credits. It is built on ASAP7 at 1.05 GHz (952 ps) as two levels:
the top `cull_unit`, and the hardened partition `cull_slice` placed four
times. Only the yield-approved cell list is used.

![cull_unit after placement](runs/cull_unit_place.png)

The picture is the top after global and detailed placement: the four slices
(sand) in the corners, mirrored so that their pins face the spine, and in the
spine the eight hierarchical-Z banks and the four order queues (green) among
the top's own cells (blue).

**The design is not signed off.** Both levels are placed at full size. The
slice has gone on through scan, clock tree, routing and GDS, and its first
full sign-off run failed, mainly on unfinished detailed routing; the top is
placed only. Every miss is listed in `signoff/pending` and below.

## Targets and results

Measured figures name the run (commit) that made them; `runs/runs.csv` has
the table of runs and `runs/*.rst` the records. Timing before the clock tree
uses ideal clocks and placement parasitics; the top's slices are provisional
views (budget arcs), so the top's figures are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice +5.7 ps in sign-off on the routed slice (queue depth 16), +106.6 ps after placement at queue depth 10. Top -3.9 ps after placement (TNS -4.3 ps) | slice 6208ff4, 48c5dbb; top fa5df0a |
| Hold at FF, 8 ps uncertainty | slice -7.7 ps in sign-off, on 20 scan hops; top -7.4 ps before any clock tree | 6208ff4; fa5df0a |
| Sign-off (`signoff run`, both levels, every check) | slice: SIGNOFF FAIL on a layout built from RTL f16eedf with routing stopped after two passes; every failing item is in `signoff/pending`. Top: not run, placed only | 6208ff4 (`runs/cull_slice_signoff.rst`) |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 | bench `workload`, 53d041b |
| Two a cycle with nothing culled (at least 2.0) | 2.169 | bench `nocull`, 53d041b |
| Latency at most 24 cycles | 19 | bench `latency`, 53d041b |
| Random index triples, lookup-bound workload (no bound) | 3.877, 3.336 | bench `random`, `hiz`, 53d041b |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.28% in sign-off at the workload's 30.0 mW; top VDD 1.75%, VSS 1.49% (grid-only estimate, slices taken at 24.2 mW) | 6208ff4; 44245c2 |
| Zero withdrawn cells, SLVT at most 32% | slice 0 and 0% (placed); top 0 and 0% (placed, 36% LVT, 64% RVT) | 48c5dbb; fa5df0a |
| Outline near 1.6:1, channels at most 12 um | 332.208 x 209.52 um (1.59); channels 2.16 um | fa5df0a |
| Slice start utilization 52% | 51% after placement at queue depth 10 | 48c5dbb |
| Cells: 22,000 a slice and 16,000 at the top (estimate) | slice 31,538 after synthesis at queue depth 10 (+43%); top 37,286 to 38,160 (+133% to +139%) | 48c5dbb; f894e4d |
| Scan: full scan, 16 chains | slice: 7,598 flops on four chains, flush passes; top: not inserted | 0459c1d |
| DRC and LVS | slice: 693 DRC markers over 7 rules, 10,778 router markers, 235 shorts and 5,569 n-wells without a tap (rows unfilled); top: not run | 6208ff4 |

Both levels are bigger than estimated. The slice holds a 64-entry vertex
cache in two halves (so that a batch change costs no cycle), its
two-multiplier area test and the depth wait queue, all in flip-flops; about a
quarter of its cells are the 7,600 flops. The top's own logic is dominated by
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

- The top has no clock tree, scan, routing or GDS yet; its slices are
  provisional views.
- The slice's detailed routing did not converge (11,247 violations after two
  passes of 25 minutes, crowded beside the east pins), and its rows are not
  filled, because the cell list leaves only even-width fillers and the placer
  leaves odd gaps. Its layout is built from RTL f16eedf, before the queue
  depth went to 10, so its `rtl` check fails too.
- The slice-level mutant draw catches 70% of all and 55% of control mutants
  (`runs/cull_slice_signoff.rst`); the top-level draws pass.
- The top's global placement diverges in every run and reverts to a snapshot
  near 19% overflow, which detailed placement legalises
  (`runs/cull_unit_place.rst`). The cause is not found.
- The top's static drop on VDD is 1.75% against its 1.5% share.
- Flat timing across the levels, the four-state reset simulation and the
  top's scan flush are not written yet.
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
| `scripts/` | Cell list and its check, floorplan check, CI steps, layout picture |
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
