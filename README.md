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

The picture is the slice as routed and filled for its third to fifth
sign-off runs (the fifth rebuilt it unchanged): the four position banks in
the west column, the logic spread over the core, and the pins on the east
edge, which faces the top's spine. The routed top is in
`runs/cull_unit_layout.png` (cells, memories and the slices' outlines) and
`runs/cull_unit_routed.png` (its GDS with the slices merged, as its third
sign-off run read it).

**The design is not signed off.** Both levels build from a clean build
folder to GDS (the slice in 55 minutes on six threads, repeating its
recorded figures exactly; the top in about two hours), and each has had a
full sign-off run on its latest layout. The slice's fifth run
(`runs/cull_slice_signoff5.rst`) is SIGNOFF OPEN with 23 checks passing,
setup (+10.7 ps) and hold (+3.1 ps) among them; what is open (routing, drc,
lvs, clocks, electrical) comes from its unfinished detailed routing (two
passes; it does not converge on M2 to M5). The top's third run
(`runs/cull_unit_signoff3.rst`, seventh build) passes 17 checks, among them
equivalence from synthesis to layout, gatesim on the synthesized and final
netlists, setup in every mode and corner (+10.3 ps at SS), port skew, power
(215.5 mW) and static drop (1.33% VDD, 1.48% VSS); it misses hold by up to
11.0 ps (position inputs at FF, a slice output at SS), and its routing,
DRC, LVS shorts, clock and signal slews come from the unfinished detailed
routing. Every miss is listed in `signoff/pending` and below.

## Targets and results

Measured figures name the run (commit) that made them; `runs/runs.csv` has
the table of runs and `runs/*.rst` the records. Sign-off figures are
`signoff run`'s. Flow figures come from the flow's own session (both corners
at once, estimated parasitics) and are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice +10.7 ps in sign-off after the ECO round (146 cells one flavour faster on the routed database; -32.4 ps before it). Top +10.3 ps in sign-off (+139.3 ps at TT, +207.7 ps at FF; outputs +140.2 ps) after its ECO round (3,051 cells one flavour faster; -84.4 ps before it in the flow's estimate); flat timing of both final netlists -54.72 ps on one path (scan_in[14] into slice 3 in functional mode), +10.17 ps inside the top, +10.68 ps inside a slice | slice 386354a (`runs/cull_slice_signoff5.rst`); top 5fbb408 (`runs/cull_unit_signoff3.rst`) |
| Hold at FF, 8 ps uncertainty | slice +3.1 ps in sign-off (met at every corner in both modes). Top -10.7 ps at FF at position input registers (49 endpoints, -11.0 ps in shift mode) and -10.0 ps at SS from a slice output into the hierarchical-Z buffer (16 endpoints); flat timing -6.02 ps at FF | 386354a; 5fbb408 |
| Sign-off (`signoff run`, both levels, every check) | slice: SIGNOFF OPEN, 23 checks passed; open routing, drc, lvs, clocks, electrical, each on the pending list. Top: SIGNOFF FAIL, 17 checks passed; failing only on pending rows written before this layout (their items now pass: gatesim, power, ir, constrained, port skew, setup) and open routing, drc, lvs, slack (hold), clocks (slew), electrical, rtl (not proved), levels, record; its rows are written afresh from this run | 386354a (`runs/cull_slice_signoff5.rst`); 5fbb408 (`runs/cull_unit_signoff3.rst`) |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 | bench `workload`, 53d041b |
| Two a cycle with nothing culled (at least 2.0) | 2.169 | bench `nocull`, 53d041b |
| Latency at most 24 cycles | 19 | bench `latency`, 53d041b |
| Random index triples, lookup-bound workload (no bound) | 3.877, 3.336 | bench `random`, `hiz`, 53d041b |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.28% in sign-off at the workload's 30.0 mW. Top 1.33% VDD, 1.48% VSS in sign-off at the workload's 215.5 mW (200.8 mW of it the memories and slices), from the planned feed points | 386354a; 5fbb408 |
| Zero withdrawn cells, SLVT at most 32% | slice 0 and 0.5% of logic after the ECO round, top 0 and 2.6% of logic, each on its final database and netlist | 386354a; 5fbb408 |
| Outline near 1.6:1, channels at most 12 um | 332.208 x 209.52 um (1.59); channels 2.16 um | fa5df0a |
| Slice start utilization 52% | 51% after placement (61% after scan, tree and hold repair) | 1e141d7 (`runs/cull_slice_spread.rst`) |
| Cells: 22,000 a slice and 16,000 at the top (estimate) | slice 31,534 after synthesis (+43%), 38,630 placed; top 37,916 after synthesis (+137%), 46,383 placed (6,018 of them hold buffers from the tree step); 200,903 placed cells at all levels | 386354a; 5fbb408 |
| Scan: full scan, 16 chains | slice: 7,208 flops on four chains, flush passes on the final netlist. Top: the top's flops and its lockup latches close the sixteen chains of 2,226 to 2,227 flops; the flush through all sixteen passes on the final netlists of both levels (1,046 bits, no miss) | 386354a; 5fbb408 |
| DRC and LVS | slice: 990 DRC markers over 8 rules, 10,065 router markers, 347 shorts. Top, on its GDS with the slices merged: 1,535 DRC markers over 17 rules in its own shapes, 8,485 router markers, 458 shorts | 386354a; 5fbb408 |
| Testbench | 12 runs pass on RTL and on the synthesized and final netlists at both levels (gatesim); coverage 100% lines, 99.67% branches at the top, 100% and 100% in the slice; mutants pass at both levels | 386354a, 5fbb408 |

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

- Hold of the routed top is not closed: -10.7 ps at FF on 49 position
  input registers (their budget of 0 ps counts from the mean clock arrival)
  and -10.0 ps at SS on 16 hierarchical-Z depth registers fed by a slice
  output, which the flow's estimate after global route read as met (+2.1
  ps); the second is not diagnosed. Hold is repaired to 0 ps at global
  route and lost in the reroute and detailed routing, and the ECO round's
  flavour swaps cannot add delay. A round that adds delay cells and routes
  again is written (`flow/scripts/top_eco.tcl`) but is not in the flow: its
  router redid the whole first pass. A hold margin of 30 ps on the position
  inputs in the tree step (`TOP_PORT_HOLD_MARGIN`) left no room for one
  position register at the spine's west edge (DPL-0036), so it is 0.
- The tree step's late-gate move had taken the AXI read data's clock gate
  off the control clock's branch in the seventh build's first tree, which
  sign-off's equivalence check caught (`runs/cull_unit_signoff2.rst`); gates
  now move only on the core clock's own tree. The AXI gate, behind the
  control clock gate, stays where the tree builder put it, and the tree
  step then inserted 6,018 hold buffers. A variant that moves such a gate
  within its own gate's tree was tried at the tree step and is not in the
  repository (`runs/cull_unit_build7.rst`).
- The flow's constraints leave the control clock out, but they are read on
  top of the functional constraints that every stage's database carries,
  which define it, so the flow times the control domain as a divided clock
  in its two-corner session after all, with the latency mix that this brings
  at the fast corner.
- Detailed routing converges at neither level. The slice's two passes leave
  10,556 violations (`runs/cull_slice_route_spread.rst`), most beside the
  east pins above the field held at 50% in placement; holding that field
  along the whole pin span stalled global routing's reroute. The top's two
  passes leave 8,808. The sign-off layouts stop after two passes; their
  DRC markers, LVS shorts, router markers, clock slew (80.3 ps on 14 of
  6,816 clock pins at the top) and signal slews come from it.
- The rtl check leaves 1,739 of the top's registers and 480 memory inputs
  unproved: 297 RTL registers have no partner in the flat netlist (merged
  or renamed by synthesis), so what they feed is not proved. It is not
  seen to differ: gatesim passes all twelve runs on both netlists, and
  equivalence from synthesis to layout passes.
- The top's DRC on its GDS with the slices merged needs more memory than
  the machine's 47 GB: the third run was killed in DRC (a process at 48.4
  GB) and ran again with 32 GB of swap added to the machine (23 minutes in
  all). The second run's layout had passed within 47 GB.
- The top's figures are not recorded (`--record`), since its layout is not
  final; the check record stays open.
- The top's global placement diverges in every run and reverts to a snapshot
  near 19% overflow, which detailed placement legalises
  (`runs/cull_unit_place.rst`). The cause is not found.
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
- The slice builds ran on six threads, and the top's on eight to global
  route and twelve from detailed routing on; `make signoff` runs both on
  eight, and the router's result depends on the thread count.
- The top's Liberty views have no arc on the AXI4-Lite port, whose clock is
  generated inside the block, and the clock tree path arcs that
  write_timing_model puts on `clk` disagree with the measured insertion
  delay (416.7 ps minimum and 233.6 ps maximum at SS, against 395.9 to
  584.6 ps). The top's LEF shows the supply only as strap ends on the west
  and east edges, not at the M9 feed points (`runs/cull_unit_handoff_read.rst`).
- CI takes about 14 minutes (7 of 7 steps passed in a clean clone with an
  empty HOME, beside a detailed route of the top), against an aim of 20.

## What is here

| Folder | Contents |
|---|---|
| `doc/` | Specification (the plan, with floorplan, clocking and derived sizes), interface, protocol models, design review, integration notes, the top's pin order (generated) |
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
| `make slice-place`, `make slice-late`, `make slice-views` | The slice through placement, from scan insertion to GDS (with the ECO round), and its views for the top (one corner a session) |
| `make cull_unit-place`, `make cull_unit-late` | The top through placement, and from scan insertion to GDS (with the ECO round between routing and the final stage); `TOP_SLICE_VIEWS=build/cull_slice/views` names the routed slice's views, and without it the top reads provisional ones |
| `make slice-eco`, `make cull_unit-eco` | The ECO round on a level's routed database: parasitics extracted in a session of their own, then threshold-flavour swaps for setup and hold that keep every wire (`flow/scripts/eco_vt.tcl`); it always starts from the router's database |
| `make cull_unit-gds`, `make cull_unit-image`, `make picture-unit-final` | The top's GDS merged again with the slices' layout, and the pictures of the routed top under `runs/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode for both levels under `build/handoff`, with the top's clock insertion delay and pin order tables |
| `make pin-order` | The top's pin order written afresh from its routed database into `doc/pin_order.rst`; `make cull_unit-check-final` holds the routed top to it (with the rest of the floorplan check), and `cull_unit-check-final-selftest` moves one pin a track, puts a signal wire on M8 and cuts a chain, and must fail |
| `make slice-scan-flush`, `make cull_unit-scan-flush` | A shift through every chain of the slice, and through all sixteen chains of the top with the slices inside (Icarus, typical cells); each has a `-selftest` that cuts a chain |
| `make four-state-reset`, `make four-state-reset-gates` | The four-state reset run in Icarus on the RTL and on the netlists; `four-state-reset-selftest` removes a reset |
| `make flat-timing` | Flat timing of both netlists in OpenSTA with each slice's parasitics on its instance; `flat-timing-selftest` feeds it broken inputs |
| `python3 scripts/pending_rows.py --report build/signoff/LEVEL/report.json --reasons signoff/pending_reasons.toml --level LEVEL --pending signoff/pending --write` | A level's rows of `signoff/pending` written afresh from its last full sign-off run, each with the run's own text and the reason from `signoff/pending_reasons.toml`; it stops on an item without a reason |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `make cases` | Regenerate the testbench cases from the reference model |

`build/` holds every result. Nothing in it is committed.
