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
route in `runs/cull_slice_congestion.png` and `runs/cull_unit_congestion.png`
(at the top, M2 to M5 are closed to global routing over the slices, which
therefore read full).

**Release 1.0 is commit f04bc6a**, the commit of the release run below. The
later commits add that run's records and documents, and withdraw a flow
change (d2f2536) that was made after the run started and was not needed
(commit 1d76e05), so that the flow at the head is the flow of the run. An
earlier run at commit ffb0ebc was called release 1.0 before it; it did not
sign off and is kept as a record (`runs/release_run.rst`).

**Both levels are signed off.** One `make signoff` from a clean worktree of
commit f04bc6a, with no `build/` folder, built both levels to GDS and ran
every check in 2 hours 47 minutes on the host it ran on, and every one of its 15
steps passed (`runs/release_run_f04bc6a.rst`, with the check lines of both
sign-off runs in `runs/release_run_f04bc6a_signoff.txt`):

- `cull_slice`: **SIGNOFF PASS**, 27 checks passed (lock, frozen, antenna,
  rebuilt, levels, faults and record not applicable).
- `cull_unit`: **SIGNOFF PASS**, 28 checks passed, levels among them (lock,
  frozen, antenna, rebuilt, faults and record not applicable).
- The project's own checks: cell list on both final databases and netlists,
  floorplan check on the routed top with its self-test, hand-off views and
  their read-back, scan flush of the slice's four chains and the top's
  sixteen, four-state reset on the RTL and the netlists, flat timing at SS
  and FF.

Afterwards `signoff run --release` (the release bars, nothing open) on
the same build gave SIGNOFF PASS at both levels, 28 and 29 checks passed
with the `record` comparison among them.

The run took place in a worktree outside the project's home, where
sign-off's `lock` check has no lock to compare and reports N/A; `signoff
lock` in the project's checkout passes (0 of 2 locked files missing or
changed). `signoff/pending` is empty.

**Release 1.0.1, the hand-off views, is commit ee2aa8a.** One `make
signoff` from a clean worktree of that commit, with no `build/` folder,
built both levels and ran every check in 2 h 38 min 37 s on a host with 15
cores (AMD EPYC) and 47 GB, and every one of its 19 steps passed
(`runs/release_run_ee2aa8a.rst`, check lines in
`runs/release_run_ee2aa8a_signoff.txt`):

- `cull_slice`: **SIGNOFF PASS**, 27 checks, with release 1.0's figures.
- `cull_unit`: **SIGNOFF PASS**, 28 checks: hold +3.20 ps at FF, setup met
  (the scan lockup latch pair at 0 ps, which borrows), 215.27 mW, cell
  area 6,081.9 um2.
- The hand-off checks: read-back, GDS, view arcs, model accuracy at 0, 4
  and 16 fF (no outlier) and the hand-off timing (no unconstrained
  endpoint, setup and hold met in both modes at every corner, worst slew
  291.2 ps at SS) passed, with scan flush, four-state reset and flat timing
  (hold +20.68 ps at SS, +3.20 ps at FF).

The later commits on the branch `release-1.0.1` add that run's records. The paragraphs
below tell how the release got there.

An earlier release run, one
`make signoff` of commit 073da82 from a clean worktree with no `build/`
folder, took 6 h 40 min on the slower host (09:33 to 16:14, 19.7 GB at
most), and 18 of its 19 steps passed (`runs/release_run_073da82.rst`):

- `cull_slice`: **SIGNOFF PASS**, 27 checks, with release 1.0's figures.
- `cull_unit`: **SIGNOFF PASS**, 28 checks. The top was built again on the
  slices' corrected views, so its layout differs from release 1.0's: hold
  +1.11 ps at FF (+5.23 before), 215.26 mW.
- The hand-off checks: read-back, GDS, view arcs and the hand-off timing
  passed. The slices' inputs now meet the slew limit (worst pin 297.5 ps at
  SS, against 417.9 ps on release 1.0's layout), no endpoint is
  unconstrained in either mode, and hold is +6.04 ps at SS and +1.11 ps at
  FF.
- `model_accuracy` failed on one port: the early view gives `surv_data[26]`
  at FF 408.61 ps against the netlist's 417.08, 8.47 ps early against a
  limit of 8.34 ps.

The views' earlier defects are fixed in commits 040ed2f, 5e79a56 and
33228ec (`runs/handoff_views.rst`): clock tree path arcs that carry the
measured insertion delay, AXI4-Lite arcs against `clk`, clock-to-output
tables without the double-counted load, early views for hold, the input
slew limit, supply pins at the bumps, an obstruction inside the outline,
and hand-off constraints that OpenSTA times fully in shift mode. The
hand-off SPEF is sign-off's extraction, and the ECO round's -7.6 ps of hold
at FF on release 1.0's layout was the flow constraints' deliberate 13 ps
port hold margin.

The failed step was a defect of the views, not of the margin. The error
grew with the chip's load: no outlier at 0 fF, one at the check's 4 fF, and
232 at FF with 16 fF (up to 25.6 ps, the slice up to 5.5 ps), because
write_timing_model's tables leave out the resistance of the block's wire in
front of the chip's load. Since commit e5bc466 (branch `release-1.0.1`,
073da82 with this change alone) the flow writes every clock-to-output table
of both levels' late and early views from the arrivals and slews that the
view session measures at 0, 2, 4, 8, 16, 32 and 64 fF, reading the
parasitics again at each load, and the model accuracy check compares at 0,
4 and 16 fF; its self-test also catches a table that is right at 0 fF and
wrong at 16 fF. Views written that way on the 073da82 run's layouts passed
at every load, level and corner, every clock-to-output figure within 2.4 to
3.0 ps of the netlist's at all three loads (`runs/view_tables_073da82.rst`).
The release needs one more `make signoff` of that branch from a clean
checkout: the slice's views change, so the top is built again on them.

A rehearsal of that commit with the 073da82 slice reused
(`runs/rehearsal_e5bc466.rst`) passed model accuracy at every load, but
the top rebuilt on the new slice views failed sign-off's `slack` group,
hand-off timing (SS setup -2.21 ps, FF shift hold -0.09 ps) and flat
timing, and `view_arcs` failed because it still requires the early views'
transition tables to equal the late ones.

One `make signoff` of the branch's head then (commit 80858bb) from a clean
worktree took 2 h 47 min 38 s on a host with 15 cores (AMD EPYC) and 47 GB
and reproduced those figures exactly: 14 of 19 steps passed, and the top
missed sign-off by two endpoints (`runs/release_run_80858bb.rst`). Their
causes were read from that run's logs: the flavour-swap round's hold step
slowed two cells of the event counter's path after its setup step had met
the margin, and `idx_data[25]` reaches its register through a port buffer
of the slowest flavour, which the round cannot slow. Commits 6ff7fc9 and
ee2aa8a change the round: hold swaps that break setup are taken back, and
the clock leaf driver of an input port's capture register that misses hold
goes one flavour faster where its registers keep their setup and launched
hold. `view_arcs` now requires the early views' output slews to be positive
and to grow with the load, not to equal the late ones. On a copy of that
run's routed top the changed round gave **SIGNOFF PASS** (29 checks, hold
+3.20 ps at FF, setup met), and the hand-off timing and view arcs passed
(`runs/cull_unit_eco_80858bb.rst`). The hold ECO with delay cells, tried
there first, could not be routed (DRT-1231 at a pin far from its cells) and
stays outside the build. The release run of ee2aa8a above then gave the
same layout and figures.

**Release 1.1, the control clock known from reset, is prepared but not
made.** The control clock gate's enable register now also loads 1 in the
cycle after a `ctl_phase` pulse (commit 9f5d796, the specification's
control clock section), which release 1.0.1's RTL did not. The layout is
taken the way a late change is taken: `make signoff` builds the base top
from release 1.0.1's control clock module (`flow/cull_unit/base_rtl`, kept
unchanged, which gives the same synthesised netlist as release 1.0.1), and
the functional ECO stage then adds one OAI22 beside the register on the
routed top and routes the six touched nets incrementally (variant `eco`).
Sign-off reads the ECO's layout, with the RTL as it stands synthesised alone
for its `equiv` check and `[frozen]` against the base. The slice is built
as in release 1.0.1. A trial of the stage on release 1.0's layout changed
one cell, two fill cells and the routing of exactly the six touched nets,
and passed sign-off's equiv, rtl, drc, lvs and timing (frozen: one cell
added, none moved, six nets rerouted)
(`runs/functional_eco_trial.rst`). The stage has not yet run in a build of release
1.0.1's top, and no `make signoff` of the change has run. Tried on the ECO
result of the 80858bb run's top (the same layout as release 1.0.1's), its
router stopped with DRT-1231 at a scan enable pin that it did not touch;
the router stops there on that layout with no change at all, and a second
router call in the same session after the stop left 19,568 violations
(`runs/cull_unit_eco_80858bb.rst`). Release 1.1 needs that solved first. The control clock
runs (the specification's "Control clock runs") fail on release 1.0.1's
RTL and pass on the change, with two known misses.

## Targets and results

Every figure is from the release run (commit f04bc6a) unless the row names
another; `runs/runs.csv` has the table of runs and `runs/*.rst` the
records. Sign-off figures are `signoff run`'s; flow figures come from the
flow's own session and are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Sign-off (`signoff run`, both levels, every check) | slice SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 28 passed | f04bc6a (`runs/release_run_f04bc6a.rst`) |
| Setup at SS, 952 ps with 30 ps uncertainty and 5% OCV | slice +15.78 ps; top met in every mode and corner: its worst item is 0 ps between two scan lockup latches (a latch path, which borrows), outputs +157.2 ps. Flat timing of both final netlists: met, the same latch item worst | f04bc6a |
| Hold, 8 ps uncertainty | slice +5.07 ps at FF, +22.96 ps at SS; top +5.23 ps at FF, +13.16 ps at SS; flat timing +5.07 ps at FF (inside a slice), +13.16 ps at SS | f04bc6a |
| Clock slew at most 60 ps (TT) | slice 34.3 ps (0 of 7,208 pins over); top 46.8 ps (0 of 6,803) | f04bc6a |
| Port skew at most 47.6 ps (`ctl_clk` 95.2 ps) | slice 40.7 ps (388 port registers); top 23.7 ps for `clk` (583), 37.7 ps for `ctl_clk` (60) | f04bc6a |
| Signal slew at most 320 ps | slice 0 pins over, worst 314.8 ps (a clock buffer's input); top 0 over, worst 290.7 ps (`place7034/Y`) | f04bc6a |
| Four triangles tested a cycle, half culled (`bench_min_tested_per_cycle` at least 4.0) | 4.000 | bench `workload`, f04bc6a |
| Two a cycle with nothing culled (at least 2.0) | 2.169 | bench `nocull`, f04bc6a |
| Latency at most 24 cycles | 19 | bench `latency`, f04bc6a |
| Random index triples, lookup-bound workload (no bound) | 3.877, 3.336 | bench `random`, `hiz`, f04bc6a |
| Static drop 2% per rail: 0.5% slice, 1.5% top | slice 0.40% VDD, 0.41% VSS at the workload's 30.05 mW; top 1.32% VDD, 1.45% VSS at the workload's 215.0 mW, from the planned feed points | f04bc6a |
| Zero withdrawn cells, SLVT at most 32% | 0 at both levels on the final netlists and databases; SLVT 0.4% of the slice's logic, 1.6% of the top's | f04bc6a |
| Die area: slice at most 12,900 um2, top at most 72,000 um2 | 12,653 um2 (122.04 x 103.68 um), 69,604 um2 (332.208 x 209.52 um, 1.59:1); channels 2.136 um | f04bc6a |
| Slice start utilization 52% | 52% with taps at the floorplan (6,285 um2 of design in 12,170 um2 of core), 55% after placement (scan flops placed at their size), 64% on the final layout (flow's report) | f04bc6a |
| Scan: full scan, 16 chains | slice: four chains of 1,802 flops, flush passes on the final netlist; top: sixteen chains of 2,225 to 2,226 flops through the slices, 20 lockup latches, flush passes (1,041 bits, no miss) | f04bc6a |
| Routing, DRC and LVS | slice: router 27,854 to 0 violations in 13 passes (37 min), DRC clean (258 rules), LVS clean; top: 19,121 to 0 in six passes (37 min), DRC clean with the slices merged, LVS clean | f04bc6a |
| Equivalence and the rtl check | every output, register, clock, reset and macro input proved equal from RTL to layout at both levels (slice 7,238 registers' next states, top 6,788) | f04bc6a |
| Testbench | 12 runs pass on RTL and on the synthesized and final netlists at both levels (gatesim); coverage 100% lines and 100% branches in the slice, 100% and 99.66% at the top; mutants 100% (30 of 30) at both levels, control mutants 18 of 20 | f04bc6a |
| `make signoff` wall time and memory | 2 h 47 min on eight threads (sign-off at four jobs) on the release run's host, largest process 19.6 GB resident; 15 of 15 steps passed. Other work shared the machine during it (the record lists it). The time varies by host: one `make signoff` of be10e7c, whose build inputs are the release run's, took 5 h 58 min on a slower host of the same kind (slice build 2 h 01 min against 58 min, top build 2 h 26 min against 64 min, top sign-off 1 h 21 min against 41 min, largest process 19.8 GB), with every step passed and every router pass count and sign-off figure the same (`runs/handoff_views.rst`). Release 1.0.1's run (ee2aa8a) took 2 h 38 min 37 s on a 15-core AMD EPYC host, 19.7 GB at most, with other work beside it (`runs/release_run_ee2aa8a.rst`) | f04bc6a, be10e7c, ee2aa8a |
| Hand-off views | read-back of both levels' LEF and Liberty, GDS against LEF and database, view arcs and model accuracy (worst -7.3 ps, no outlier) pass; hand-off timing in OpenSTA with the slices' early views: no unconstrained endpoint in either mode, setup and hold met (+9.34 ps at SS, +5.23 ps at FF), 57 slice inputs over 320 ps at SS | be10e7c layout, views of 040ed2f |
| CI (`.ci/run`), aim 20 minutes | 10 min 30 s in a clean clone with an empty HOME, 7 of 7 steps passed (on f04bc6a: 11 min 25 s, at low priority beside the release run's top build); on the slower host, 20 min 41 s at 33228ec, 7 of 7 passed | ae3bb23, 33228ec |

## Size

The requirements estimated about 104,000 placed cells: 22,000 a slice and
16,000 at the top. The design is larger:

| Level | Synthesized | Placed (final database, fill and taps aside) |
|---|---|---|
| `cull_slice` | 31,534 cells | 33,916 (782 hold buffers, 2,085 clock buffers and leaf clones) |
| `cull_unit` | 38,498 cells | 41,647 (1,092 hold buffers, 1,594 clock buffers) |
| All levels | 164,634 (four slices and the top) | 177,311 |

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

Nothing fails in sign-off of release 1.0 or of the 073da82 run, and
`signoff/pending` is empty. The project's model accuracy check failed on the
views of the 073da82 run (the second item), and passes on views of the same
layouts written by commit e5bc466.
What else remains are thin margins and weaknesses that the runs, or
reasoning about them, showed:

- Margins are small (release 1.0): hold +5.07 ps at FF inside the slice
  (one scan hop) and +5.23 ps at the top; the slice's setup +15.78 ps; the slice's worst
  signal slew 314.8 ps against 320, on a clock buffer's input, which the
  ECO round does not touch. Flat timing reads hold inside a slice as the
  slice alone does (+5.07 ps).
- The views of the 073da82 run read clock-to-output early by about the
  output wire's resistance times the chip's load: 8.47 ps at 4 fF on
  `surv_data[26]` at FF, up to 25.6 ps at 16 fF. The flow's tables are
  measured at each load since commit e5bc466 (passed on that run's
  layouts); release 1.0.1 waits for the full run of that commit.
- Hold at the top is +1.11 ps at FF in sign-off of the 073da82 run.
  Its hand-off timing reads the same figure on `idx_data[15]` into its
  input register. On the 80858bb top after the changed flavour-swap round
  it is +3.20 ps (shift, FF, `idx_data[25]`).
- Sign-off of the top reads the slices' late views only, so hold at the
  slices' outputs is read up to 23 ps optimistic at SS. Flat timing and the
  hand-off timing, which reads the early views, cover it. The top's
  constraints now derate the slices by 5% instead of 10%, which sign-off of
  release 1.0 read.
- The top's global-route estimate reads the nets to the slices' pins low:
  sign-off read up to 1.42 times the scaled estimate on them. The release
  meets slew there through the ECO round's flavour swaps (249 at the top);
  a 65% upsizing target for those nets was tried at global route and
  withdrawn unrouted (`runs/cull_unit_slew_drivers.rst`).
- `SLEW_UPSIZE_LOGIC` (logic gates as upsizing candidates) is in the
  release's flow but made no visible change in its run.
- `make cull_unit-place` without `TOP_SLICE_VIEWS`, on the provisional
  slice views, stopped in detailed placement (DPL-0036) when tried at
  commit f04bc6a; `make signoff` always passes the routed slice's views,
  and CI takes the top only to its floorplan on the provisional ones.
- `make cull_unit-hold-eco` adds delay cells on the routed top but is not
  in the build (`runs/cull_unit_hold.rst`). On the routed top of the run at
  80858bb its router stopped three times with DRT-1231, a scan enable pin
  of `u_survivor_merge` about 75 um from the nearest new cell without an
  access point, whatever the new cells' placement. The router stops there
  on that layout with no change at all, and goes past once that net is
  routed again in a fresh session; the cause was not found
  (`runs/cull_unit_eco_80858bb.rst`). The functional ECO stops the same way.
- The input ports' hold at the top is closed by clocking their capture
  registers earlier (eight leaf drivers to SLVT on the 80858bb top), which
  leaves the paths that those registers launch 6.3 ps of hold in the flow's
  reading at the least.
- In the run at commit 34ac6df the top's global route read a leaf clock
  buffer at 193 ps, on a net of five pins within 4 x 23 um with a short
  guide, and hold repair added 978 buffers for it; the cause was not found,
  and no later run showed it.
- The top's views model the AXI4-Lite port against `clk`, so the chip's
  SDC must carry the multicycles that `doc/integration.rst` gives, and
  `ctl_phase` cannot be checked by static timing. At the top the view's
  clock-to-output reads 1.7 to 2.4 ps early against the netlist at 0 ps
  input transition, for a reason not found (inside the tolerance).
- The layout reaches 0.052 um past the top's north edge (cell layers and M5
  straps), while the LEF's obstruction stops at the edge.
- Up to release 1.0.1 the control clock gate's enable register stayed
  unknown in four-state simulation through a control reset, and the control
  domain's reset reached its registers only because Icarus counts a change
  from 0 to unknown as a rising edge. The change for release 1.1 makes it
  known from the first `ctl_phase` pulse. With `ctl_phase` held through the
  power-up resets it stays unknown until they release: with every input
  constant, no register can leave the unknown state and still alternate.
  The control clock runs list these two runs as known misses.
- Two of the twenty control mutants survive at each level (the `mutants`
  check's listing); each changes only timing that the interface leaves
  free, or guards against a race that the runs never produce (the batch
  end's wait for its kill).
- Two protections cannot be seen from the ports, because the race they guard
  against never happens in the runs: the merge's wait for a batch's kill
  before its batch end (an RTL assertion and the project's `--assert` runs
  watch it instead), and the held write response of a second clear request
  (the core takes a request faster than the AXI4-Lite round trip).
- The queue depth of 10 lowers the rates of the unbounded random and
  lookup-bound runs from 4.0 to 3.88 and 3.34 (`runs/queue_depth.rst`).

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
| `make ci` | The test command, run by `.ci/run`: cases regenerated and compared, reference model self-test, cell-list check on a bad input, assertion runs, the control clock runs' self-test, the rate over triangle orders with its listed misses, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its cell-list check and early sign-off, the top's floorplan with the floorplan check and early sign-off on its synthesized netlist |
| `make signoff` | Both levels from a clean build folder to GDS, the slice's views between them, `signoff run --record` at each level (the slice's beside the top's build), the cell-list checks on the final databases, the floorplan check on the routed top with its self-test, the hand-off views and their five checks with self-tests, and the project's own checks (scan flushes, four-state reset and control clock runs on RTL and netlists, flat timing at SS and FF), 21 steps in all. The last line counts the steps that failed |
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
| `make rate-orders` | The workload stream in two other orders of culled and surviving triangles beside the workload's own, in Verilator (`tests/rate_orders.sh`); passes only when the listed misses miss and every other order holds four triangles a cycle |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `make cases` | Regenerate the testbench cases from the reference model |

`build/` holds every result. Nothing in it is committed.
