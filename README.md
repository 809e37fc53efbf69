# Sandomierz-HiZ cull unit

The cull unit is the position cache and hierarchical-Z cull stage of a desktop
GPU's geometry engine, one per graphics cluster, between vertex shading and
attribute shading. It stores screen-space positions, tests four triangles a
cycle for back faces, zero area, small primitives and hierarchical-Z
occlusion, sends the survivors on in API order, and returns attribute-ring
slots as credits. It is built on ASAP7 at 1.05 GHz (952 ps) as two levels:
the top `cull_unit`, and the hardened partition `cull_slice` placed four
times. Only the yield-approved cell list is used.

![cull_unit routed, slices merged](runs/cull_unit_routed_767a359.png)

The picture is the top's GDS from release 1.2's layout run of the top
(commit 767a359) with the four slices merged in: two slices on the west side
and two on the east, each with its column of four position banks at the
die's outer edge, and the top's spine between them with its twelve memories
in three columns. The slice alone is in `runs/cull_slice_layout_6cdb65b.png`,
and the congestion of each level's global route in release 1.0's run in
`runs/cull_slice_congestion.png` and `runs/cull_unit_congestion.png` (at the
top, M2 to M5 are closed to global routing over the slices, which therefore
read full).

**Release 1.2 is commit e50e86a, laid out by its release run.** Its RTL
deepens the slice's triangle queue from 10 to 20 entries (commit 3fde889),
so that the workload holds four triangles a cycle in each of the four
orders of its batches that the testbench plays, and both outlines grow for
it (slice 123.984 x 104.76 um, die 336.096 x 211.68 um). One `make signoff`
from a clean worktree of e50e86a, with no `build/` folder, built both
levels to GDS and ran every check in 2 h 38 min 42 s on a host with 15
cores (AMD EPYC) and 47 GB, and all 21 of its steps passed
(`runs/release_run_e50e86a.rst`, check lines in
`runs/release_run_e50e86a_signoff.txt`). The layout is the one that the
layout runs of 6cdb65b (the slice, `runs/layout_run_6cdb65b.rst`) and
767a359 (the top on that slice, `runs/layout_run_767a359.rst`) built first:
the release run's final netlists and top DEF are the same files, and every
sign-off figure but the RTL simulation's seconds is the same. e50e86a adds documents alone to 767a359 (the pin
order written from that run's floorplan, and the pin spans).

- `cull_slice`: **SIGNOFF PASS**, 27 checks passed (lock, frozen, antenna,
  rebuilt, levels, faults and record not applicable): setup +13.23 ps,
  hold +6.83 ps at FF, 31.23 mW.
- `cull_unit`: **SIGNOFF PASS**, 28 checks passed, levels among them:
  setup +12.26 ps, hold +5.24 ps at FF, 220.60 mW.
- Sign-off's `bench_min_tested_per_cycle` is 4.000 over the workload in
  its four orders (below).
- The project's own checks passed: cell lists, floorplan check, hand-off
  views with read-back, GDS, view arcs, model accuracy (no outlier at 0, 4
  and 16 fF) and hand-off timing (no unconstrained endpoint in either mode,
  hold +5.24 ps at FF), scan flush of the slice's four chains and the
  top's sixteen, four-state reset and control clock runs on RTL and
  netlists, flat timing at SS and FF.

The runs took place in worktrees outside the project's home, where
sign-off's `lock` check has no lock to compare and reports N/A; `signoff
lock` in the project's checkout passes. `signoff/pending` is empty.

What the layout changes against release 1.1's:

- Both outlines, for the deeper queue, sized at 52% start utilization
  (below).
- Slice: a level of buffers under each wide parent of the vertex-cache
  entry clocks' split leaves (6cdb65b); the worst slew of those clock nets
  fell from 357.1 ps to 152.9 ps (limit 320).
- Top: every pin stands at least 0.29 um from the supply straps of its
  layer (afbb6de); the west and east pins take every fifth M6 track, so
  that the nets over the slices keep their straight M6 tracks (5d89e0d);
  memory clock buffers stand one strap pitch into the rows (495fd8e), and
  every other cell that drives a clock net stands next to a strap pair of
  its row (15eb366); lockup latches stand beside the flop before them in
  a chain (f8e8f10).

Shift mode times `scan_en` as a clocked input (0 to 2 ns outside), so every
scan flop's enable pin has setup and hold checks, and the flow repairs its
hold at both levels: all 7,914 SE pins of the slice and 6,815 of the top
are checked, the top's worst SE hold +122.5 ps at FF (`scripts/se_checks.tcl`
on the routed databases, in the run records).

Release 1.1 is commit 6851f28, laid out by the release run of commit
fdd59c5 (`runs/release_run_fdd59c5.rst`), with the queue depth of 10.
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
cull_unit-hold-eco` at commit 80858bb, on whose routed top its router
stopped with DRT-1231 as well (`runs/cull_unit_eco_80858bb.rst`; its trial
in `runs/cull_unit_hold.rst`). Release 1.2's layout needed neither.

## Targets and results

Every figure is from the release run (commit e50e86a,
`runs/release_run_e50e86a.rst`), whose figures equal those of the layout
runs of 767a359 (`runs/layout_run_767a359.rst`, the top, named in the
rows) and 6cdb65b (`runs/layout_run_6cdb65b.rst`, the slice), unless the
row names another run; `runs/runs.csv` has the table of runs and
`runs/*.rst` the records. Sign-off figures are `signoff run`'s; flow
figures come from the flow's own session and are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Sign-off (`signoff run`, both levels, every check) | slice SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 28 passed | e50e86a, 767a359 |
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice +13.23 ps (`u_index_fifo.read_pointer[5]` to `head_index[11]`); top +12.26 ps (`g_queue[1].u_order_queue.first_valid` to `u_survivor_merge.queue_data0[15]`), outputs +190.9 ps; flat timing of both final netlists +12.26 ps | 767a359 |
| Hold, 8 ps uncertainty | slice +6.83 ps at FF, +28.21 ps at SS; top +5.24 ps at FF (shift mode; +5.34 ps in func mode), +20.28 ps at SS; flat timing +5.24 ps at FF, +20.28 ps at SS | 767a359 |
| Scan enable timed in shift mode (0 to 2 ns outside) | every SE pin has setup and hold checks (slice 7,914, top 6,815); worst SE setup +4,290.1 ps (slice, SS), worst SE hold +58.5 ps (slice, FF) and +122.5 ps (top, FF), on the flow's extraction | 6cdb65b, 767a359, `scripts/se_checks.tcl` |
| Clock slew at most 60 ps (TT) | slice 34.9 ps (0 of 7,914 pins over); top 46.6 ps (0 of 6,839) | 767a359 |
| Port skew at most 47.6 ps (`ctl_clk` 95.2 ps) | slice 39.2 ps (390 port registers); top 24.4 ps for `clk` (584), 24.7 ps for `ctl_clk` (60) | 767a359 |
| Signal slew at most 320 ps | slice 0 pins over, worst 295.9 ps (`_37855_/A1`); top 0 over, worst 310.5 ps (`wire8478/A`) | 767a359 |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 in each of the workload's four orders of its batches (its own, which ends every batch on culled triangles; ring by ring; last two triangles first; batch n from its triangle 5n), over batches 768 to 1279 of 1,344, after the order queues have filled (`runs/rate_orders.rst`) | bench `workload`, `workload_rings`, `workload_shift2`, `workload_shift5n`, 767a359 |
| Two a cycle with nothing culled (at least 2.0) | 2.175 | bench `nocull`, 767a359 |
| Latency at most 24 cycles | 19; a lone survivor ahead of 63 culled triangles 30 (bound 35) | bench `latency`, 767a359 and 4ac4fb5 |
| Random index triples, lookup-bound workload (no bound) | 4.000, 4.000 | bench `random`, `hiz`, 767a359 |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.40% VDD, 0.41% VSS at the workload's 31.23 mW; top 1.454% VDD, 1.405% VSS at the workload's 220.60 mW, both at a slice's supply point, from the planned feed points | 767a359 |
| Zero withdrawn cells, SLVT at most 32% | 0 at both levels on the final netlists and databases; SLVT 0.6% of the slice's logic, 1.5% of the top's | 767a359 |
| Die area: slice at most 13,900 um2, top at most 76,600 um2 | 12,989 um2 (123.984 x 104.76 um), 71,145 um2 (336.096 x 211.68 um, 1.59:1); channels 2.136 um | 767a359 |
| Slice start utilization 52% | 52.0% at the floorplan: 6,498 um2 of synthesized cells and banks in 12,499 um2 of core; the floorplan's own count, with taps, 6,567 um2 (52.5%) | 6cdb65b (the flow's floorplan report) |
| Scan: full scan, 16 chains | slice: four chains of 1,978 and 1,979 flops, flush passes on the final netlist; top: sixteen chains of 2,403 to 2,405 flops through the slices, flush passes (1,049 bits, no miss) | 767a359 |
| Routing, DRC and LVS | slice: router 33,075 to 0 violations in fifteen passes (1 h 3 min), DRC clean (258 rules, on the deck's 36 of 143 windows), LVS clean; top: 18,713 to 0 after eight iterations (39 min 39 s), DRC clean with the slices merged (on 150 of 748 windows), LVS clean | 6cdb65b, 767a359 |
| Equivalence and the rtl check | every output, register, clock, reset and macro input proved equal from RTL to layout at both levels (slice 7,914 registers' next states, top 6,819) | 767a359 |
| Testbench | 12 runs pass on RTL and on the synthesized and final netlists at both levels (gatesim); coverage 100% lines and branches in the slice, 100% and 99.68% at the top; mutants 100% (30 of 30) at both levels, control mutants 19 of 20 in the slice and 18 of 20 at the top | 767a359 |
| `make signoff` wall time and memory | 2 h 38 min 42 s from a clean worktree (the slice's build 1 h 10 min 45 s, the top's 1 h 1 min 33 s), on eight threads (sign-off at four and eight jobs) on a 15-core AMD EPYC host, largest process 18.9 GiB (the top's router); every one of 21 steps passed. Release 1.1's full run took 2 h 45 min 3 s (fdd59c5). The time varies by host: a slower host of the same kind took 5 h 58 min for release 1.0's build inputs (`runs/handoff_views.rst`) | e50e86a |
| Hand-off views | read-back of both levels' LEF and Liberty, GDS against LEF and database, view arcs and model accuracy (worst -2.91 ps, no outlier at 0, 4 and 16 fF) pass; hand-off timing in OpenSTA with the slices' early views: no unconstrained endpoint in either mode, setup and hold met (+12.26 ps at SS, +5.24 ps at FF), worst slew 310.5 ps at SS | 767a359 |
| CI (`.ci/run`), aim 20 minutes | 12 min 27 s at bbac0b3 (the head but for this row) in a clean clone with an empty HOME, 10 of 10 steps passed, with no other run on the host; 7 min 35 s at 7968653, before the unknown-start runs, 9 of 9 passed | bbac0b3, 7968653 |

## Size

The requirements estimated about 104,000 placed cells: 22,000 a slice and
16,000 at the top. The design is larger:

| Level | Synthesized | Placed on the final layout (sign-off's `placed_cells`) | Sign-off's logic cells on the final layout (buffers and ties aside) |
|---|---|---|---|
| `cull_slice` | 33,559 cells | 36,240 | 30,744 |
| `cull_unit` | 38,668 cells | 42,279 | 35,256 |
| All levels | 172,904 (four slices and the top) | 187,239 | 158,232 |

The figures are those of release 1.2 (slice of the layout run of 6cdb65b,
top of the layout run of 767a359), at a triangle queue depth of 20. The
sizing parameter is that depth, `TRIANGLE_QUEUE_DEPTH`, set to 20, the
smallest depth at which the workload holds four triangles a cycle in each
order that the testbench plays (`runs/rate_orders.rst`); at 10 the slice
synthesized to 31,824 cells (release 1.1). Every depth gives a slice well
above 22,000 cells. The slice holds a 64-entry vertex cache in two halves
(so that a batch change costs no cycle), its two-multiplier area test and
the depth wait queue, all in flip-flops; about a quarter of its cells are
its flops (7,914). The top's own logic is dominated by the hierarchical-Z
buffer (lookup buffers, the four-by-eight crossbar, per-bank merge and
write-back registers and compares) and the ring scoreboard (1,024 kill bits
with their 64-bit read window). No logic was found that serves no function,
so the design was neither cut nor padded, and the floorplan was sized from
the synthesis counts (die 336 x 212 um, against the planned 304 x 196).

## RTL freeze

The RTL is frozen as of commit 3fde889, the last change to `rtl/`: the
slice's triangle queue depth of 20, because at 10 three orders of the
workload's batches fell to 3.455 to 3.756 triangles a cycle
(`runs/rate_orders.rst`). Release 1.2 is built from it; release 1.1 was
built from the RTL of commit 3fd6c43. A later RTL change needs a reason from a sign-off or flow report, a
review finding or a failing test, and its commit message says which.

## Open items

Nothing failed in sign-off of release 1.2, and `signoff/pending` is empty.
What remains are misses of the project's own checks, thin margins and
weaknesses that the runs, or reasoning about them, showed:

- Four triangles a cycle hold at the queue depth of 20 in every order of
  the workload's batches that was run: its own, ring by ring, last two
  first, batch n from its triangle 5n, and sixteen random orders. No search
  was made for the slowest order, and at depth 18 the ring order reads 3.921
  and one random order 3.999, so the margin is two queue entries
  (`runs/rate_orders.rst`). Sign-off's `bench_min_tested_per_cycle` is taken
  over the runs that pass. An order below 4.0 fails the bench check by its
  run's BENCH FAIL, while that figure can still read 4.0.
- Release 1.2's margins are small: hold +5.24 ps at FF at the top (shift
  mode, `pos_data[83]` into its input register) and +6.83 ps inside the
  slice, setup +12.26 ps at the top and +13.23 ps in the slice, the top's
  worst signal slew 310.5 ps against 320, and the top's static drop 1.454%
  on VDD and 1.405% on VSS against 1.5%, both at a slice's supply point,
  where the grid above the slices and not the rows sets it.
- The clock cells' move to the strap pairs leaves some beyond its reach:
  in the run of 767a359, 39 of 1,191 stood more than 1.35 um beyond the last
  pair of their row after legalisation (the worst standard cell's VDD drop
  read 1.032%).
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
  obstruction stops at the edge: 0.023 um on release 1.2's (M5; 0.022 um
  on GCut, run of 767a359) and 0.052 um on release 1.1's.
- With `ctl_phase` held through the power-up resets the control clock
  gate's enable stays unknown in four-state simulation until they release:
  with every input constant, no register can leave the unknown state and
  still alternate. The control clock runs list these two runs as known
  misses.
- Of the twenty control mutants, one survives in the slice and two at the
  top (run of 767a359). In the slice it holds the depth wait queue's
  `zreq_qx` loading while no request is sent, which the top never reads
  while `zreq_valid` is low; the slice's other survivor of release 1.1,
  which removed the packing's 11-cycle limit on a lone record's wait, is
  caught since commit 4ac4fb5 (a lone survivor ahead of 63 culled triangles
  must leave within 35 cycles; 30 measured, 77 with the mutant). At the
  top, one removes the merge's wait for a batch's kill before its batch
  end. The race then happens in the batches_errors, clear and hiz runs,
  and the project's assertion runs catch it, but its effect cannot reach
  the ports: attribute shading's consumption of the batch's slots is
  applied no earlier than two cycles after the batch end, by when the kill
  bits are set. The other delays by one cycle a position store's bypass of
  a beat for the next batch, which changes only timing that the interface
  leaves free (on the mutant all twelve runs of release 1.1's testbench
  give the same descriptors and figures, and seven transfers of the random
  run come a cycle later). Neither got a test, since one would pin timing
  the interface leaves free.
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
- Slice vertex-cache entry clock slew (357.1 ps at 012cffe): a buffer
  level under the wide parents of split leaves (R22;
  `runs/layout_run_6cdb65b.rst`).
- Top M6 short under the north pins (012cffe, 6cdb65b): pins 0.29 um or
  more from the straps (R23; `runs/layout_run_3067f6d.rst`).
- Top port-net slew (`idx_last`, 333.8 ps at 3067f6d): west and east pins
  on every fifth M6 track (R24; `runs/layout_run_767a359.rst`).
- Top static drop at clock cells (VSS 1.525% at 012cffe, VDD 1.588% at
  3067f6d): memory clock buffers into the rows and clock cells beside the
  strap pairs (R25; `runs/layout_run_767a359.rst`).
- Top lockup latch clock slew (69.3 ps at 6cdb65b): latches beside the
  flop before them (R26; `runs/layout_run_767a359.rst`).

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
the router's result depends on them. CI needs 8 to 13 minutes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: cases regenerated and compared, reference model self-test, cell-list check on a bad input, assertion runs, the control clock runs' self-test, the rate over triangle orders, the bench's runs on the RTL from unknown starts with their self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its cell-list check and early sign-off, the top's floorplan with the floorplan check and early sign-off on its synthesized netlist |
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
| `make unknown-starts` | The bench's twelve runs on the RTL in Verilator from all ones and from three random starts (`tests/unknown_starts.sh`): registers, memory words and undriven nets start at those values, where sign-off's bench starts them at zero; fails when any of the 48 runs does not end on BENCH PASS. `unknown-starts-selftest` removes the index FIFO's tie of its fourth lane-wrap bit to 0, which passes from the zero start, and must fail every run |
| `make rate-orders` | The workload stream in its own order, the three other orders of the sign-off runs and a random order of every batch, in Verilator (`tests/rate_orders.sh`); fails when any order falls below four triangles a cycle, or a run does not finish or prints no figure |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `make cases` | Regenerate the testbench cases from the reference model |

`build/` holds every result. Nothing in it is committed.
