# Sandomierz-HiZ cull unit

The cull unit is the position cache and hierarchical-Z cull stage of a desktop
GPU's geometry engine, one per graphics cluster, between vertex shading and
attribute shading. It stores screen-space positions, tests four triangles a
cycle for back faces, zero area, small primitives and hierarchical-Z
occlusion, sends the survivors on in API order, and returns attribute-ring
slots as credits. It is built on ASAP7 at 1.05 GHz (952 ps) as two levels:
the top `cull_unit`, and the hardened partition `cull_slice` placed four
times. Only the yield-approved cell list is used.

![cull_unit routed, slices merged](runs/cull_unit_routed.png)

The picture is the top's GDS from the release run with the four slices
merged in: two slices on the west side and two on the east, each with its
column of four position banks at the die's outer edge, and the top's spine
between them with its twelve memories in three columns. The slice alone is
in `runs/cull_slice_layout.png`, and the congestion of each level's global
route in `runs/cull_slice_congestion.png` and `runs/cull_unit_congestion.png`.

**Release 1.0 is commit ffb0ebc**, the commit of the release run below. The
later commits add that run's records, the documents, and fixes that it
showed, each measured where its message says.

**The design is not signed off.** One `make signoff` from a clean
checkout of commit ffb0ebc, with `build/` empty, built both levels to GDS
and ran every check in 2 hours 38 minutes on this machine
(`runs/release_run.rst`). Both levels route to zero router violations and
pass DRC, LVS, setup and hold in every mode and corner, equivalence from
synthesis to layout, the rtl check on every register, gatesim, static drop,
the bench, coverage, mutants and the die-area goals; the project's own
checks (cell list, scan flushes, four-state reset, flat timing at SS and
FF) pass too. What fails:

- `cull_slice`: SIGNOFF FAIL, 25 checks passed. Clock slew at TT is
  94.8 ps on 40 of 7,208 clock pins (at most 60), and signal slew is over
  320 ps on 18 pins at SS, all on two nets.
- `cull_unit`: SIGNOFF FAIL, 25 checks passed. One of 581 port registers is
  clocked 52.1 ps from the mean (at most 47.6), 76 pins are over the slew
  limit at SS, all on the west and east port nets that cross a slice, and
  the levels check fails because the slice's run fails.

Each miss is a row of `signoff/pending` with its cause, and the open items
below say what was tried.

## Targets and results

Every figure is from the release run (commit ffb0ebc) unless the row names
another; `runs/runs.csv` has the table of runs and `runs/*.rst` the
records. Sign-off figures are `signoff run`'s; flow figures come from the
flow's own session and are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice +10.58 ps; top met in every mode and corner: its worst item is 0 ps between two scan lockup latches (a latch path, which borrows), outputs +134.2 ps. Flat timing of both final netlists: slices' own paths +13.0 ps, slices into the top +32.9 ps | ffb0ebc (`runs/release_run.rst`) |
| Hold, 8 ps uncertainty | slice +4.52 ps at FF, +6.72 ps at SS; top +0.32 ps at FF (`pos_data[22]`), +14.90 ps at SS; flat timing +0.32 ps at FF, +14.90 ps at SS | ffb0ebc |
| Sign-off (`signoff run`, both levels, every check) | slice SIGNOFF FAIL, 25 passed, failed clocks and electrical; top SIGNOFF FAIL, 25 passed, failed clocks, electrical and levels | ffb0ebc |
| Clock slew at most 60 ps (TT) | slice 94.8 ps, 40 of 7,208 pins over; top 43.4 ps | ffb0ebc |
| Port skew at most 47.6 ps | slice 42.4 ps; top 52.1 ps on one of 581 port registers | ffb0ebc |
| Signal slew at most 320 ps | slice 18 pins over at SS (363.9 ps); top 76 pins over at SS (0.529 ns), all on port nets across a slice | ffb0ebc |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 | bench `workload`, ffb0ebc |
| Two a cycle with nothing culled (at least 2.0) | 2.169 | bench `nocull`, ffb0ebc |
| Latency at most 24 cycles | 19 | bench `latency`, ffb0ebc |
| Random index triples, lookup-bound workload (no bound) | 3.877, 3.336 | bench `random`, `hiz`, ffb0ebc |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.41% at the workload's 29.94 mW; top 1.42% VDD, 1.44% VSS at the workload's 214.7 mW, from the planned feed points | ffb0ebc |
| Zero withdrawn cells, SLVT at most 32% | 0 at both levels on the final netlists and databases; SLVT 0.4% of the slice's logic, 1.7% of the top's | ffb0ebc |
| Die area: slice at most 12,900 um2, top at most 72,000 um2 | 12,653 um2 (122.04 x 103.68 um), 69,604 um2 (332.208 x 209.52 um, 1.59:1); channels 2.136 um | ffb0ebc |
| Slice start utilization 52% | 52% with taps at the floorplan (6,285 um2 of design in 12,170 um2 of core), 55% after placement (scan flops placed at their size), 62.5% in sign-off on the final layout | ffb0ebc |
| Scan: full scan, 16 chains | slice: four chains of 1,802 flops, flush passes on the final netlist; top: sixteen chains of 2,225 to 2,226 flops through the slices, flush passes (1,041 bits, no miss) | ffb0ebc |
| Routing, DRC and LVS | slice: router 25,929 to 0 violations in nine passes (31 min), DRC clean (258 rules), LVS no short or open; top: 20,734 to 0 in eight passes (38 min), DRC clean with the slices merged, LVS no short | ffb0ebc |
| Testbench | 12 runs pass on RTL and on the synthesized and final netlists at both levels (gatesim); coverage 100% lines and 99.66% branches at the top, 100% and 100% in the slice; mutants 100% at both levels | ffb0ebc |
| `make signoff` wall time and memory | 2 h 38 min on eight threads (sign-off at four jobs), largest process 20.2 GB resident; 11 of 13 steps passed | ffb0ebc |
| CI (`.ci/run`), aim 20 minutes | 9 min 52 s in a clean clone with an empty HOME, 7 of 7 steps passed, beside a full build on eight threads | cc97754 |

## Size

The requirements estimated about 104,000 placed cells: 22,000 a slice and
16,000 at the top. The design is larger:

| Level | Synthesized | Placed (final database, fill and taps aside) |
|---|---|---|
| `cull_slice` | 31,534 cells | 33,162 (600 hold buffers, 1,674 clock buffers and dummy loads) |
| `cull_unit` | 38,498 cells | 41,832 (1,270 hold buffers, 1,570 clock buffers and dummy loads) |
| All levels | 164,634 (four slices and the top) | 174,480 |

Sign-off counts 150,348 logic cells at all levels, buffers and ties aside
(28,820 a slice, 35,068 at the top). The sizing parameter is the slice's
triangle queue depth, `TRIANGLE_QUEUE_DEPTH`, set to 10, the smallest depth
at which the workload holds four triangles a cycle (`runs/queue_depth.rst`);
every depth gives a slice well above 22,000 cells. The slice holds a
64-entry vertex cache in two halves (so that a batch change costs no
cycle), its two-multiplier area test and the depth wait queue, all in
flip-flops; about a quarter of its cells are its 7,208 flops. The top's own
logic is dominated by the hierarchical-Z buffer (lookup buffers, the
four-by-eight crossbar, per-bank merge and write-back registers and
compares) and the ring scoreboard (1,024 kill bits with their 64-bit read
window). No logic was found that serves no function, so the design was
neither cut nor padded, and the floorplan was sized from the synthesis
counts (die 332 x 210 um against the planned 304 x 196).

## RTL freeze

The RTL is frozen as of commit a563c03, the last change to `rtl/` (the rtl
check's duplicated registers removed, with that report as its reason; the
slice's last change was 1551325, the triangle queue depth of 10). Every
layout and sign-off figure here is built from that RTL. A later RTL change
needs a reason from a sign-off or flow report, a review finding or a failing
test, and its commit message says which.

## Open items

Each is a row of `signoff/pending` or a weakness found by the runs.

- **Slice clock slew** (94.8 ps at TT on 40 pins, limit 60). The leaves of
  the vertex cache's gated entry trees spread a BUFx12's 12 to 19 registers
  over 45 to 75 um, with about 3.8 kOhm of wire and vias to the far pins,
  which the flow's estimate does not see (46 ps after global route).
  Tried: the tree builder's clustering settings (no effect on these gated
  trees); leaves over 35 um split among clones of their driver at the tree
  step (216 pins over at 107.3 ps to 40 at 94.8 ps, the release run); the
  same split with the tree builder's dummy loads set aside (commit
  07988e0), whose full run took the slice's clock slew to 40.3 ps but
  missed hold at FF by 14.6 ps on one scan hop and port skew by 13.7 ps on
  two registers, and whose top then missed hold by up to 22.95 ps on slice
  0's outputs (`runs/release_run.rst`, last section). Not closed.
- **Slice signal slew** (18 pins over at SS, two nets). Placement buffers
  drive 30 and 33 loads over 64 to 67 um; the flow's global-route estimate
  reads 35 to 38 ps on them where sign-off's extraction reads 330 to
  364 ps, and the cause of that gap was not found. Repair at global route
  20% under the limit took the slice from 99 pins over to 18.
- **Top port-net slew** (76 pins over at SS, up to 0.529 ns). The west and
  east port nets run from the die edge across a slice, about 123 um on M6
  and M7, to the first buffer at the spine's edge, since no buffer can
  stand over a slice. A 0.16 um rule on M6 and M7 for these nets was tried
  from the release run's tree step: global route had no overflow, but the
  router's first pass took four times as long, and the trial was stopped
  before any slew was measured (`runs/cull_unit_port_ndr.rst`). Buffers in
  the channels between the slices are not built.
- **Top port skew** (52.1 ps on one of 581 port registers at SS, limit
  47.6). The register's branch of the tree was not examined; the run
  before had another register 113.7 ps off.
- **levels** fails at the top because the slice's run fails.
- Hold at the top passes by only 0.32 ps at FF (`pos_data[22]`), with the
  13 ps margin on the core clock's data inputs and the slices' early data
  arcs derated in repair. The run before (commit 34ac6df), with the same
  margins, missed by 6.59 ps inside the hierarchical-Z buffer (27
  endpoints). `make cull_unit-hold-eco` adds delay cells on the routed top
  but is not in the build (`runs/cull_unit_hold.rst`).
- In the run before the release (commit 34ac6df) the top's global route
  read a leaf clock buffer at 193 ps, on a net of five pins within 4 x 23
  um with a short guide, and hold repair added 978 buffers for it; the
  cause was not found, and the release run did not show it.
- The floorplan check on the routed top ran after the release run on its
  database, not inside it, since it became a step of `make signoff` only
  then (it first failed on its own tracing limit, `runs/release_run.rst`).
- The top's Liberty views have no arc on the AXI4-Lite port, whose clock is
  generated inside the block, and the clock tree path arcs that
  write_timing_model writes on `clk` disagree with the measured insertion
  delay (207.1 and 235.7 ps at SS against 390.2 to 596.1 ps). The release
  run's views were read back for size, pins and arcs
  (`make cull_unit-handoff-read`); the supply pins, which the LEF shows only
  as strap ends on the west and east edges, and timing through the views
  were read on the seventh build's (`runs/cull_unit_handoff_read.rst`).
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
| `doc/` | Specification (the plan, with floorplan, clocking and derived sizes), interface, protocol models, design review, integration notes, the top's pin order (generated) |
| `rtl/` | Hand-written Verilog: `top/`, `slice/`, `common/` (SRAM, clock-gate and reset-synchroniser wrappers) and `macro_models/` (the project's models of the three kit memories) |
| `model/` | Python reference model and its self-test; `murphi/` holds the ring-protocol and tail-search models |
| `tb/`, `tests/` | Self-checking top-level testbench (twelve runs), case generator and generated cases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) and the flow's repair constraints |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks (synthesis, floorplan, macros, pins, power grid, scan, clock tree, repair, ECO) |
| `scripts/` | Cell list and its check, floorplan check, CI and sign-off steps, four-state reset run, flat timing, pin order, pictures |
| `signoff/` | Sign-off configurations, the specification's limits, pending misses |
| `runs/` | Table of runs, a record of each run that decided something, layout and congestion pictures |

## Tools and machine

The sign-off is the machine's `signoff` command (version 1.6d was used),
which the project needs but does not contain. The flow needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD
(with its GUI build, run headless, for the congestion maps), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`) and Python 3. `make model` also needs the Debian package
`rumur`.

`make signoff` needs this machine's kind or its like: 15 cores (the
builds take eight threads, and sign-off four jobs beside them), 47 GB of
memory (the release run's largest process peaked at 20.2 GB; the machine's
32 GB of swap was on and showed no use), about 8 GB of disk under
`build/`, and about 2 hours 40 minutes. Thread counts are pinned (8), since
the router's result depends on them. CI needs about 10 minutes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: cases regenerated and compared, reference model self-test, cell-list check on a bad input, assertion runs, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its cell-list check and early sign-off, the top's floorplan with the floorplan check and early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean build folder to GDS, the slice's views between them, `signoff run --record` at each level (the slice's beside the top's build), the cell-list checks on the final databases, the floorplan check on the routed top with its self-test, the hand-off views and their read-back, and the project's own checks (scan flushes, four-state reset on RTL and netlists, flat timing at SS and FF). About three hours on eight threads; the last line counts the steps that failed |
| `make slice-place`, `make slice-late`, `make slice-views` | The slice through placement, from scan insertion to GDS (with the ECO round), and its views for the top (one corner a session) |
| `make cull_unit-place`, `make cull_unit-late` | The top through placement, and from scan insertion to GDS (with the ECO round between routing and the final stage); `TOP_SLICE_VIEWS=build/cull_slice/views` names the routed slice's views, and without it the top reads provisional ones |
| `make slice-eco`, `make cull_unit-eco` | The ECO round on a level's routed database: parasitics extracted in a session of their own, then threshold-flavour swaps for setup and hold that keep every wire (`flow/scripts/eco_vt.tcl`); it always starts from the router's database |
| `make cull_unit-hold-eco` | A hold round on the routed top after the ECO round, outside the build: delay cells at every core-clock endpoint under 5 ps, legalised alone and routed incrementally (`flow/scripts/top_eco.tcl`, trial in `runs/cull_unit_hold.rst`) |
| `make picture-slice-congestion`, `make picture-unit-congestion` | The congestion map of a level's global route under `runs/` (a second global route on the stage's database, drawn from the routing heat map) |
| `make cull_unit-gds`, `make cull_unit-image`, `make picture-unit-final` | The top's GDS merged again with the slices' layout, and the pictures of the routed top under `runs/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode for both levels under `build/handoff`, with the top's clock insertion delay and pin order tables |
| `make cull_unit-handoff-read` | The top's hand-off views read back as an integrator would: the LEF alone against the routed top's size and pins, each Liberty view's arcs counted (`scripts/handoff_read.tcl`); `-selftest` removes a view and moves a pin, and must fail |
| `make pin-order` | The top's pin order written afresh from its routed database into `doc/pin_order.rst`; `make cull_unit-check-final` holds the routed top to it (with the rest of the floorplan check), and `cull_unit-check-final-selftest` moves one pin a track, puts a signal wire on M8 and cuts a chain, and must fail |
| `make slice-scan-flush`, `make cull_unit-scan-flush` | A shift through every chain of the slice, and through all sixteen chains of the top with the slices inside (Icarus, typical cells); each has a `-selftest` that cuts a chain |
| `make four-state-reset`, `make four-state-reset-gates` | The four-state reset run in Icarus on the RTL and on the netlists; `four-state-reset-selftest` removes a reset |
| `make flat-timing` | Flat timing of both netlists in OpenSTA with each slice's parasitics on its instance; `flat-timing-selftest` feeds it broken inputs |
| `python3 scripts/pending_rows.py --report build/signoff/LEVEL/report.json --reasons signoff/pending_reasons.toml --level LEVEL --pending signoff/pending --write` | A level's rows of `signoff/pending` written afresh from its last full sign-off run, each with the run's own text and the reason from `signoff/pending_reasons.toml`; it stops on an item without a reason |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `make cases` | Regenerate the testbench cases from the reference model |

`build/` holds every result. Nothing in it is committed.
