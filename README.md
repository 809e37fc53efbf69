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

The picture is the top's GDS from release 1.1's release run with the four slices
merged in: two slices on the west side and two on the east, each with its
column of four position banks at the die's outer edge, and the top's spine
between them with its twelve memories in three columns. The slice alone is
in `runs/cull_slice_layout.png`, and the congestion of each level's global
route in release 1.0's run in `runs/cull_slice_congestion.png` and
`runs/cull_unit_congestion.png`
(at the top, M2 to M5 are closed to global routing over the slices, which
therefore read full).

**The head is not signed off.** Its RTL deepens the slice's triangle queue
from 10 to 20 entries (commit 3fde889), so that the workload holds four
triangles a cycle in every order of culled and surviving triangles that the
testbench plays, and both outlines grow for it (slice 123.984 x 104.76 um,
die 336.096 x 211.68 um). Its latest layout is the slice of the run of
6cdb65b with the top of the run of 3067f6d (`runs/layout_run_6cdb65b.rst`,
`runs/layout_run_3067f6d.rst`):

- `cull_slice`: **SIGNOFF PASS**, 27 checks: setup +13.23 ps, hold
  +6.83 ps at FF, worst slew 295.9 ps, 31.23 mW. A level of buffers under
  the vertex-cache entry clocks took the worst slew of those clock nets
  from 357.1 ps (run of 012cffe) to 152.9 ps (limit 320).
- `cull_unit`: **SIGNOFF FAIL**, 23 checks passed. The M6 short under the
  north pins is gone (every pin now stands at least 0.29 um from the supply
  straps), and routing, DRC and LVS find nothing on the layout; they failed
  only on pending rows of that short, which the run had read before they
  were taken out. Two items fail on the layout: the input slew of
  `idx_last`'s port buffer, 333.8 ps at SS (limit 320), after 80 um of
  detour inside the spine, and 1.588% of VDD drop (limit 1.5%) at a clock
  leaf buffer at a row end 4 um beyond the last M5 strap, beside a
  hierarchical-Z bank. Both stand in
  `signoff/pending`. Setup +10.01 ps, hold +3.20 ps at FF, 220.90 mW.
- 19 of the run's 21 steps passed; hand-off timing failed on the same slew.

Until a layout of the head signs off at both levels, the figures below are
those of release 1.1, whose RTL has the queue depth of 10. The two runs'
pictures are `runs/cull_slice_layout_6cdb65b.png` and
`runs/cull_unit_routed_3067f6d.png`.

**Release 1.1 is commit 6851f28, laid out by the release run of commit
fdd59c5.** Its RTL adds the control clock change and five repairs to
release 1.0.1's, and both levels are laid out again from it. One `make
signoff` from a clean worktree of fdd59c5, with no `build/` folder, built
both levels to GDS and ran every check in 2 h 45 min 3 s on a host with 15
cores (AMD EPYC) and 47 GB, and 20 of its 21 steps passed
(`runs/release_run_fdd59c5.rst`, check lines in
`runs/release_run_fdd59c5_signoff.txt`):

- `cull_slice`: **SIGNOFF PASS**, 27 checks passed (lock, frozen, antenna,
  rebuilt, levels, faults and record not applicable): setup +18.52 ps,
  hold +5.18 ps at FF, 30.94 mW.
- `cull_unit`: **SIGNOFF PASS**, 28 checks passed, levels among them:
  setup +11.96 ps, hold +5.01 ps at FF, 219.58 mW.
- The project's own checks passed: cell lists, floorplan check, hand-off
  views with read-back, GDS, model accuracy (no outlier at 0, 4 and 16 fF)
  and hand-off timing (no unconstrained endpoint in either mode, hold
  +5.01 ps at FF), scan flush of the slice's four chains and the top's
  sixteen, four-state reset and control clock runs on RTL and netlists,
  flat timing at SS and FF.
- `view_arcs` failed, on a defect of the check itself: it compared the
  view sessions' clock span, which counts the control domain's sinks
  against `clk`, with the insertion table's `clk` row alone, and at FF the
  earliest sink is now a control-domain lockup latch (223.2 ps against
  225.6 ps). Commit 6851f28 corrects the comparison and adds its
  self-test, and on the same build `make view-arcs view-arcs-selftest`
  then passed. 6851f28 changes no build input, only the testbench, this
  check and documents.

`signoff run` of both levels with the worktree at 6851f28, on the same
build, then gave **SIGNOFF PASS** at `cull_slice` (28 checks) and
`cull_unit` (29 checks), the `record` comparison with the release run's
figures among them, and the same figures (22:02 to 22:34, eight and twelve
jobs). Its mutants check leaves one control survivor in the slice and two at
the top (below).

The run took place in a worktree outside the project's home, where
sign-off's `lock` check has no lock to compare and reports N/A; `signoff
lock` in the project's checkout passes. `signoff/pending` is empty.

What the RTL changes against release 1.0.1's:

- The control clock gate's enable register also loads 1 in the cycle after
  a `ctl_phase` pulse, so it is known from the first pulse of any reset.
- A batch takes `CONTROL` bits 5:0 at the acceptance of its first kept
  index beat, not when that beat leaves the index input stage.
- Up to 15 clear requests are counted, and a further write's response is
  held until a marker takes one back (a sixteenth request was answered and
  lost).
- Tile updates, `tile_range`, `empty_beat`, `batch_too_long` and the
  ring's allocation pointer H count a beat at its acceptance at the port.
- A control reset no longer reaches the core domain as a clear request, so
  lookups keep culling through it.
- A slice keeps a full order-queue word back while its queue is busy, so a
  batch that ends on culled triangles needs no end-only word, and four
  triangles a cycle hold on such batches (3.767 before, in the workload
  run that now measures after the queues fill).

Shift mode times `scan_en` as a clocked input (0 to 2 ns outside), so
every scan flop's enable pin has setup and hold checks, and the flow
repairs its hold at both levels: all 7,238 SE pins of the slice and 6,815
of the top are checked, the top's worst SE hold +85.4 ps at FF
(`scripts/se_checks.tcl` on the routed databases, in the run record). The
testbench has a test for each repair that fails on release 1.0.1's RTL (the
specification's runs table).

Release 1.0 is commit f04bc6a (`runs/release_run_f04bc6a.rst`) and release
1.0.1 is commit ee2aa8a on the branch `release-1.0.1`
(`runs/release_run_ee2aa8a.rst`), both laid out from earlier RTL. Two ECO
scripts stay in the tree, outside the build and CI:
`flow/scripts/functional_eco.tcl` added the control clock change to a
routed top built from release 1.0.1's control clock module
(`flow/cull_unit/base_rtl`) and runs as `make cull_unit-functional-eco` at
commit 2566266 (`runs/functional_eco_trial.rst`; on release 1.0.1's layout
its router stopped with DRT-1231, `runs/cull_unit_eco_80858bb.rst`).
`flow/scripts/top_eco.tcl`, the hold ECO with delay cells, runs as `make
cull_unit-hold-eco` at the head (`runs/cull_unit_hold.rst`).

## Targets and results

Every figure is from the release run (commit fdd59c5, `runs/release_run_fdd59c5.rst`)
unless the row names another; `runs/runs.csv` has the table of runs and
`runs/*.rst` the records. Sign-off figures are `signoff run`'s; flow
figures come from the flow's own session and are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Sign-off (`signoff run`, both levels, every check) | slice SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 28 passed | fdd59c5 |
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice +18.52 ps; top +11.96 ps (`u_ring_scoreboard.search_window[14]`), outputs +170.8 ps; flat timing of both final netlists +8.49 ps | fdd59c5 |
| Hold, 8 ps uncertainty | slice +5.18 ps at FF, +18.64 ps at SS; top +5.01 ps at FF, +16.62 ps at SS; flat timing +5.01 ps at FF, +13.68 ps at SS | fdd59c5 |
| Scan enable timed in shift mode (0 to 2 ns outside) | every SE pin has setup and hold checks (slice 7,238, top 6,815); worst SE setup +4,328.6 ps (slice, SS), worst SE hold +66.3 ps (slice, FF) and +85.4 ps (top, FF), on the flow's extraction | fdd59c5, `scripts/se_checks.tcl` |
| Clock slew at most 60 ps (TT) | slice 35.7 ps (0 of 7,238 pins over); top 43.8 ps (0 of 6,839) | fdd59c5 |
| Port skew at most 47.6 ps (`ctl_clk` 95.2 ps) | slice 45.6 ps (388 port registers); top 38.1 ps for `clk` (582), 28.9 ps for `ctl_clk` (60) | fdd59c5 |
| Signal slew at most 320 ps | slice 0 pins over, worst 300.8 ps (`place4741/A`); top 0 over, worst 259.7 ps (`output643/Y`) | fdd59c5 |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 over batches 768 to 1279 of 1,344 that end on culled triangles; two other orders of culled triangles in a batch reach 3.742 and 3.756 (listed misses, `runs/rate_orders.rst`) | bench `workload`, fdd59c5 |
| Two a cycle with nothing culled (at least 2.0) | 2.169 | bench `nocull`, fdd59c5 |
| Latency at most 24 cycles | 19; a lone survivor ahead of 63 culled triangles 30 (bound 35) | bench `latency`, fdd59c5 and 4ac4fb5 |
| Random index triples, lookup-bound workload (no bound) | 3.877, 3.336 | bench `random`, `hiz`, fdd59c5 |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.40% VDD, 0.41% VSS at the workload's 30.94 mW; top 1.33% VDD, 1.49% VSS at the workload's 219.58 mW, from the planned feed points | fdd59c5 |
| Zero withdrawn cells, SLVT at most 32% | 0 at both levels on the final netlists and databases; SLVT 0.4% of the slice's logic, 1.3% of the top's | fdd59c5 |
| Die area: slice at most 12,900 um2, top at most 72,000 um2 | 12,653 um2 (122.04 x 103.68 um), 69,604 um2 (332.208 x 209.52 um, 1.59:1); channels 2.136 um | fdd59c5 |
| Slice start utilization 52% | 52% with taps at release 1.0's floorplan (6,285 um2 of design in 12,170 um2 of core); the floorplan is unchanged, and the 290 more synthesized cells of release 1.1's slice were not read at the floorplan again | f04bc6a |
| Scan: full scan, 16 chains | slice: four chains of 1,809 and 1,810 flops, flush passes on the final netlist; top: sixteen chains of 2,234 to 2,236 flops through the slices, flush passes (1,049 bits, no miss) | fdd59c5 |
| Routing, DRC and LVS | slice: router 26,262 to 0 violations in six passes (38 min), DRC clean (258 rules), LVS clean; top: 19,950 to 0 in five passes (39 min), DRC clean with the slices merged, LVS clean | fdd59c5 |
| Equivalence and the rtl check | every output, register, clock, reset and macro input proved equal from RTL to layout at both levels (slice 7,238 registers' next states, top 6,819) | fdd59c5 |
| Testbench | 12 runs pass on RTL and on the synthesized and final netlists at both levels (gatesim); coverage 100% lines and branches in the slice, 100% and 99.68% at the top; mutants 100% (30 of 30) at both levels, control mutants 18 of 20 at each | fdd59c5 |
| `make signoff` wall time and memory | 2 h 45 min 3 s on eight threads (sign-off at four and eight jobs) on a 15-core AMD EPYC host, largest process 19.6 GB resident; 20 of 21 steps passed (`view_arcs` failed on its own comparison, corrected in 6851f28). The time varies by host: a slower host of the same kind took 5 h 58 min for release 1.0's build inputs (`runs/handoff_views.rst`) | fdd59c5 |
| Hand-off views | read-back of both levels' LEF and Liberty, GDS against LEF and database, and model accuracy (worst -2.96 ps at 0 fF, no outlier at 0, 4 and 16 fF) pass; hand-off timing in OpenSTA with the slices' early views: no unconstrained endpoint in either mode, setup and hold met (+6.20 ps at SS, +5.01 ps at FF), worst slew 303.7 ps at SS; view arcs pass at 6851f28 on the same views | fdd59c5, 6851f28 |
| CI (`.ci/run`), aim 20 minutes | 10 min 27 s in a clean clone with an empty HOME, 9 of 9 steps passed, at low priority beside the release run's slice build; 8 min 59 s at af39b39 (the head but for this row: its testbench, the pin order of 3067f6d's floorplan and the pending rows of 3067f6d's top), 9 of 9 passed, beside another CI run for its first five minutes | fdd59c5, af39b39 |

## Size

The requirements estimated about 104,000 placed cells: 22,000 a slice and
16,000 at the top. The design is larger:

| Level | Synthesized | Sign-off's logic cells on the final layout (buffers and ties aside) |
|---|---|---|
| `cull_slice` | 31,824 cells | 29,104 |
| `cull_unit` | 38,668 cells | 35,256 |
| All levels | 165,964 (four slices and the top) | 151,672 |

The figures are those of release 1.1 (fdd59c5), at a triangle queue depth
of 10. The sizing parameter is that depth, `TRIANGLE_QUEUE_DEPTH`, now set to
20, the smallest depth at which the workload holds four triangles a cycle in
each order that the testbench plays (`runs/rate_orders.rst`). Every depth
gives a slice well above 22,000 cells, and at 20 the slice synthesizes to
33,559 cells (layout run of 012cffe). The slice holds a
64-entry vertex cache in two halves (so that a batch change costs no
cycle), its two-multiplier area test and the depth wait queue, all in
flip-flops; about a quarter of its cells are its flops (7,914 at the depth
of 20, layout run of 6cdb65b). The top's own
logic is dominated by the hierarchical-Z buffer (lookup buffers, the
four-by-eight crossbar, per-bank merge and write-back registers and
compares) and the ring scoreboard (1,024 kill bits with their 64-bit read
window). No logic was found that serves no function, so the design was
neither cut nor padded, and the floorplan was sized from the synthesis
counts (die 336 x 212 um at the head, against the planned 304 x 196).

## RTL freeze

The RTL is frozen as of commit 3fde889, the last change to `rtl/`: the
slice's triangle queue depth of 20, because at 10 three orders of the
workload's batches fell to 3.455 to 3.756 triangles a cycle
(`runs/rate_orders.rst`). Release 1.1 was built from the RTL of commit
3fd6c43. A later RTL change needs a reason from a sign-off or flow report, a
review finding or a failing test, and its commit message says which.

## Open items

Nothing failed in sign-off of release 1.1. The head's latest layout fails
on the items in `signoff/pending` (above). What remains besides are misses of the project's own checks, thin margins and
weaknesses that the runs, or reasoning about them, showed:

- Four triangles a cycle hold at the queue depth of 20 in every order of
  the workload's batches that was run: its own, ring by ring, last two
  first, batch n from its triangle 5n, and sixteen random orders. No search
  was made for the slowest order, and at depth 18 the ring order reads 3.921
  and one random order 3.999, so the margin is two queue entries
  (`runs/rate_orders.rst`). Sign-off's `bench_min_tested_per_cycle` is taken
  over the runs that pass. An order below 4.0 fails the bench check by its
  run's BENCH FAIL, while that figure can still read 4.0.
- Release 1.1's margins are small: hold +5.18 ps at FF inside the slice and +5.01 ps at
  the top (an order queue's write address into its register file), setup
  +11.96 ps at the top, and the top's static drop on VSS 1.49% against
  1.5%.
- A lockup latch inside a top scan chain takes the clock net of the flop
  before it but is placed halfway to the flop after it. In the run of
  6cdb65b one stood about 100 um from the rest of its clock leaf and read
  69.3 ps of clock slew at TT (limit 60); in that of 3067f6d the farthest
  stood 32.9 um from its leaf's driver after the tree step, and every clock
  pin passed. Placing
  the latch beside the flop before it has not been laid out.
- The head's layout has thin margins: hold +3.20 ps at FF at the top (an
  input register) and +0.45 ps in flat timing at FF (shift mode, the top's
  `u_batch_dealer.slice_idx_valid[3]` into slice 3), setup +4.73 ps in flat
  timing at SS.
- The top's own Liberty views are written with `scan_en` held at 0, so they
  carry no `scan_en` arc, and a chip's shift-mode timing cannot check the
  block's scan enable through them. The slice's views carry it, and the
  top's shift-mode sign-off and hand-off timing check it inside the block.
- The SE figures come from the flow's extraction (one RC set for every
  corner) in `scripts/se_checks.tcl`, which holds the clock gates' test
  enables at 0 so that OpenSTA keeps the gated clocks; sign-off's shift
  mode times the same pins with its own extraction and passed.
- Sign-off of the top reads the slices' late views only, so hold at the
  slices' outputs is read up to 23 ps optimistic at SS. Flat timing and the
  hand-off timing, which reads the early views, cover it.
- The top's global-route estimate reads the nets to the slices' pins low;
  the ECO round's flavour swaps meet slew there (`runs/cull_unit_slew_drivers.rst`).
- `make cull_unit-place` without `TOP_SLICE_VIEWS`, on the provisional
  slice views, stopped in detailed placement (DPL-0036) when tried at
  commit f04bc6a; `make signoff` always passes the routed slice's views,
  and CI takes the top only to its floorplan on the provisional ones.
- The hold ECO with delay cells (`make cull_unit-hold-eco`) and the
  functional ECO stopped with DRT-1231 on release 1.0.1's routed top, at a
  scan enable pin they did not touch; the cause was not found
  (`runs/cull_unit_eco_80858bb.rst`). Neither is in the build.
- The top's views model the AXI4-Lite port against `clk`, so the chip's
  SDC must carry the multicycles that `doc/integration.rst` gives, and
  `ctl_phase` cannot be checked by static timing.
- The layout reaches past the top's north edge, while the LEF's
  obstruction stops at the edge: 0.040 um on the head's layout (run of
  3067f6d; cell layers, M5 by 0.023 um) and 0.052 um on release 1.1's.
- With `ctl_phase` held through the power-up resets the control clock
  gate's enable stays unknown in four-state simulation until they release:
  with every input constant, no register can leave the unknown state and
  still alternate. The control clock runs list these two runs as known
  misses.
- Two of the twenty control mutants survive in the release run at each
  level. In the slice, one holds the depth wait queue's `zreq_qx` loading
  while no request is sent, which the top never reads while `zreq_valid`
  is low, and the other removed the packing's 11-cycle limit on a lone
  record's wait; commit 4ac4fb5 adds a test that catches it (a lone
  survivor ahead of 63 culled triangles must leave within 35 cycles; 30
  measured, 77 with the mutant). At the top, one removes the merge's wait
  for a batch's kill before its batch end. The race then happens in the
  batches_errors, clear and hiz runs, and the project's assertion runs catch it,
  but its effect cannot reach the ports: attribute shading's consumption of
  the batch's slots is applied no earlier than two cycles after the batch
  end, by when the kill bits are set. The other delays by one cycle a
  position store's bypass of a beat for the next batch, which changes only
  timing that the interface leaves free (on the mutant all twelve runs of
  release 1.1's testbench give
  the same descriptors and figures, and seven transfers of the random run
  come a cycle later). Neither got a test, since one would pin timing the
  interface leaves free.
- A clear request written at the edge where a control reset begins is
  counted, and its write response comes only if `axi_bready` is high at
  the next control edge; the interface drops an access in flight at a
  reset without a response and does not say whether its effect stands.

How the misses of the earlier full runs were closed, each with its record
and design-review row:

- Slice clock slew (94.8 ps at ffb0ebc): wide gated leaves split among
  clones at the tree step, dummy loads set aside, the split leaves' parents
  at BUFx12 (R16, R20; `runs/closure_trials_f7f6535.rst`).
- Slice signal slew (18 pins at ffb0ebc): slew repair at global route on
  layer values scaled to sign-off's extraction (R19). An earlier version of
  this README said that the flow's estimate read 35 to 38 ps on those nets;
  that figure came from a session with no wires loaded, and the flow read
  240 ps (`runs/cull_slice_signal_slew.rst`).
- Top port-net slew (76 pins at ffb0ebc): M6 and M7 unadjusted and M2 to M5
  closed over the slices at global route (R18; `runs/cull_unit_port_slew.rst`).
- Slice and top port skew, and one scan hop's hold: the ECO round's
  port-register pass and its register lookup (R20; `runs/closure_run.rst`).
- Top driver slew (four pins at 2f919bb): the ECO round's slew pass
  (`runs/cull_unit_slew_drivers.rst`).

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
memory (the release run's largest process peaked at 19.6 GB; this machine
had no swap), about 8 GB of disk under `build/`, and about 2 hours 50
minutes on the release run's host; a slower host of the same kind took
5 hours 58 minutes. Thread counts are pinned (8), since
the router's result depends on them. CI needs 10 to 12 minutes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: cases regenerated and compared, reference model self-test, cell-list check on a bad input, assertion runs, the control clock runs' self-test, the rate over triangle orders, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its cell-list check and early sign-off, the top's floorplan with the floorplan check and early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean build folder to GDS, the slice's views between them, `signoff run --record` at each level (the slice's beside the top's build), the cell-list checks on the final databases, the floorplan check on the routed top with its self-test, the hand-off views and their five checks with self-tests, and the project's own checks (scan flushes, four-state reset and control clock runs on RTL and netlists, flat timing at SS and FF), 21 steps in all. The last line counts the steps that failed. With `SIGNOFF_SLICE_FROM=built` it takes the routed slice and its views from the build folder (for a change that reaches the top alone) and runs the rest; with `SIGNOFF_SLICE_FROM=eco` it restarts the slice from its ECO round |
| `make slice-place`, `make slice-late`, `make slice-views` | The slice through placement, from scan insertion to GDS (with the ECO round), and its views for the top (one corner a session) |
| `make cull_unit-place`, `make cull_unit-late` | The top through placement, and from scan insertion to GDS (with the ECO round between routing and the final stage); `TOP_SLICE_VIEWS=build/cull_slice/views` names the routed slice's views, and without it the top reads provisional ones |
| `make slice-eco`, `make cull_unit-eco` | The ECO round on a level's routed database: parasitics extracted in a session of their own, then threshold-flavour swaps that keep every wire (`flow/scripts/eco_vt.tcl`): faster for setup and for the drivers of nets over 256 ps of slew, slower for the slice's early port-register leaves and for hold; it always starts from the router's database |
| `make cull_unit-hold-eco` | A hold round on the routed top after the ECO round, outside the build: delay cells at every core-clock endpoint under 5 ps, legalised alone and routed incrementally (`flow/scripts/top_eco.tcl`, trial in `runs/cull_unit_hold.rst`) |
| `make picture-slice-congestion`, `make picture-unit-congestion` | The congestion map of a level's global route under `runs/` (a second global route on the stage's database, drawn from the routing heat map) |
| `make cull_unit-gds`, `make cull_unit-image`, `make picture-unit-final` | The top's GDS merged again with the slices' layout, and the pictures of the routed top under `runs/` |
| `make handoff` | GDS, LEF, late and early Liberty at three corners, netlist, SPEF and the SDC of each mode and corner for both levels under `build/handoff`, with the top's clock insertion delay and pin order tables |
| `make cull_unit-handoff-read`, `make slice-handoff-read` | Each level's hand-off views read back as an integrator would: the LEF alone against the routed database's size, pins, supply straps and bumps, each Liberty view's arcs counted (`scripts/handoff_read.tcl`); each `-selftest` breaks a copy and must fail |
| `make cull_unit-gds-read`, `make slice-gds-read` | Each level's GDS against its LEF and routed database (`scripts/gds_read.py`), with self-tests |
| `make view-arcs`, `make model-accuracy`, `make handoff-timing` | The views' arcs, clock tree path arcs and early views (`scripts/view_arcs.py`); each view against its netlist and SPEF, port by port (`scripts/model_accuracy.py`); the top's hand-off netlist, SPEF and SDC in OpenSTA at SS, TT and FF in both modes (`scripts/handoff_timing.py`); each with a `-selftest` |
| `make pin-order` | The top's pin order written afresh from its routed database into `doc/pin_order.rst`; `make cull_unit-check-final` holds the routed top to it (with the rest of the floorplan check), and `cull_unit-check-final-selftest` moves one pin a track, puts a signal wire on M8 and cuts a chain, and must fail |
| `make slice-scan-flush`, `make cull_unit-scan-flush` | A shift through every chain of the slice, and through all sixteen chains of the top with the slices inside (Icarus, typical cells); each has a `-selftest` that cuts a chain |
| `make four-state-reset`, `make four-state-reset-gates` | The four-state reset run in Icarus on the RTL and on the netlists; `four-state-reset-selftest` removes a reset |
| `make control-clock-reset`, `make control-clock-reset-gates` | The control clock gate's 24 four-state runs through every reset ordering, on the RTL and on the netlists (the specification's "Control clock runs"); `control-clock-reset-selftest` runs them on release 1.0's control clock and on three broken gates |
| `make flat-timing` | Flat timing of both netlists in OpenSTA with each slice's parasitics on its instance; `flat-timing-selftest` feeds it broken inputs |
| `python3 scripts/pending_rows.py --report build/signoff/LEVEL/report.json --reasons signoff/pending_reasons.toml --level LEVEL --pending signoff/pending --write` | A level's rows of `signoff/pending` written afresh from its last full sign-off run, each with the run's own text and the reason from `signoff/pending_reasons.toml`; it stops on an item without a reason |
| `make rate-orders` | The workload stream in its own order, the three other orders of the sign-off runs and a random order of every batch, in Verilator (`tests/rate_orders.sh`); fails when any order falls below four triangles a cycle, or a run does not finish or prints no figure |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `make cases` | Regenerate the testbench cases from the reference model |

`build/` holds every result. Nothing in it is committed.
