cull_unit: closing the top of the run at 80858bb by ECO
=======================================================

The run of commit 80858bb (``runs/release_run_80858bb.rst``) built a top
that missed sign-off by two endpoints: setup -2.21 ps at SS on the event
counters and hold -0.09 ps in shift at FF at ``idx_data[25]``. This record
gives the trials on a copy of that run's routed top (its
``5_route_routed.odb``, its slice and the slice's sign-off report copied
into a work tree of the ``release-1.0.1`` branch), each run with eight
threads, and the sign-off of the result. Every stage before the router is
unchanged, so a full build of the same commit gives the same routed top.

1. Setup: the hold swaps taken back where they break setup
----------------------------------------------------------

The flavour-swap round's hold step slowed 237 cells, each with 40 ps of
setup of its own, but a pass's cells all at once, and two of them on the
counter's path. A new step after the hold step finds the paths under the
round's 10 ps setup margin at the slow corner and takes each cell on them
that the hold step slowed one flavour faster again (commit 6ff7fc9)::

    == after the hold swaps (237)
    slow max worst -2.2 ps at u_event_counters.count_low[3][15]$_SDFF_PN0_/D
    [INFO FLW-0982] ECO setup after hold, pass 1: 3 endpoints under 10 ps, 2 hold-slowed cells one flavour faster again
    [INFO FLW-0982] ECO setup after hold, pass 2: 1 endpoints under 10 ps, 0 hold-slowed cells one flavour faster again
    == after the setup check of the hold swaps (2 restored)
    slow max worst 0.0 ps at scan_lockup_3_1/D

The endpoint left under the margin is the scan lockup latch pair, which
borrows (0.0 ps, as in release 1.0).

2. Hold: delay cells, which the router could not finish
--------------------------------------------------------

The hold ECO with delay cells (``make cull_unit-hold-eco``,
``flow/scripts/top_eco.tcl``) was first put into the build (commit
6ff7fc9). On this top it found 10 core-clock endpoints under 5 ps at either
corner in the functional constraints, all of them position and index
capture registers, and put a ``BUFx2_ASAP7_75t_R`` in front of each. Three
attempts, each of which stopped in the router's first pass with the same
error::

    [ERROR DRT-1231] Pin u_survivor_merge.queue_data0\[47\]$_DFF_P_/SE does not have access point

- the whole row fill taken out, the delay cells legalised around locked
  cells and the rows filled again (as in the trial of
  ``runs/cull_unit_hold.rst``);
- each delay cell in a run of fill cells near its endpoint, every other
  fill cell kept;
- the same with two sites of fill on either side of each delay cell.

The register lies at (206.28, 80.73) um, about 75 um from the nearest delay
cell (x 123.3 to 132.2 um); its master, place and neighbours are the same in
the routed and in the flavour-swapped database. The router's pin access
reported an access point for every pin (``#stdCellPinNoAp = 0``) before the
error. The cause was not found. The stage stays outside the build with the
second and third changes (commit ee2aa8a).

3. Hold: the capture registers clocked earlier
----------------------------------------------

The capture side is moved instead, by flavour swaps alone (commit ee2aa8a).
The register of ``idx_data[25]`` is clocked by ``clkbuf_leaf_41_clk_regs``
(BUFx8, L) 48.9 ps after the mean arrival that the port's budget counts
from. A new step of the round takes the clock leaf driver of each input
port's capture register that misses hold one flavour faster, where every
register on the leaf keeps 40 ps of setup at its data pins and launches no
path under the round's 5 ps hold margin, both read after the swap (a leaf
that fails is put back). The flow's constraints read these inputs 13 ps
earlier than sign-off (``TOP_PORT_HOLD_MARGIN``), so the target of 5 ps in
sign-off's reading is -8 ps there::

    [INFO FLW-0980] ECO port hold: leaf driver clkbuf_leaf_41_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL (setup 204.5 ps, launched hold 6.3 ps at its registers)
    ...
    [INFO FLW-0978] ECO port hold pass 1: 12 input port endpoints under -8 ps in the flow's constraints, 10 leaf drivers, 8 one flavour faster
    ...
    [INFO FLW-0978] ECO port hold pass 2: 6 input port endpoints under -8 ps in the flow's constraints, 5 leaf drivers, 0 one flavour faster
    == after the input ports' leaves (8)
    ...
    fast min worst -10.3 ps at u_idx_input.capture_data[25]$_DFF_P_/D
    ...
    [INFO FLW-0988] ECO: 988 cells changed flavour (745 faster, 237 slower, 2 of the slower steps taken back, 8 clock leaf drivers faster), none added, moved or resized

Before the step the round read -13.1 ps there. Two leaves were kept: ``clkbuf_leaf_78_clk_regs`` (29.5 ps of setup at its
registers) and ``clkbuf_leaf_76_clk_regs`` (a scan lockup latch, which
borrows).

Sign-off of the result
----------------------

The final stage and GDS were run on the round's database, then ``signoff
run signoff/cull_unit.toml -j 8``, the hand-off views, ``make handoff-timing
view-arcs``, model accuracy and flat timing, all in that work tree:

- ``SIGNOFF PASS cull_unit: 29 passed`` (lock not applicable outside the
  project's home), DRC, LVS, equivalence and clocks among them; the
  ``record`` comparison with ``runs/signoff.csv`` passed (20 of 20). Hold
  +3.20 ps (shift, FF, ``idx_data[25]``), setup 0 ps (the latch pair),
  215.27 mW, cell area 6,081.9 um2.
- Hand-off timing: PASS in both modes at every corner, no unconstrained
  endpoint, worst slew 291.2 ps at SS; hold +3.48 ps (func FF) and
  +3.20 ps (shift FF) at ``idx_data[25]``, +19.61 ps at SS, +12.04 ps at TT.
- view_arcs: PASS at both levels with the rule of commit 6ff7fc9 (early
  output slews positive and growing with the load; on this run they lie
  -1.30 to +1.72 ps from the late ones at SS).
- Model accuracy: PASS at 0, 4 and 16 fF at both levels and every corner,
  no outlier (worst -3.00 ps in the slice, -2.90 ps at the top).
- Flat timing of both final netlists with sign-off's parasitics, both
  modes: PASS, hold +20.68 ps at SS and +3.20 ps at FF, setup 0 ps (the
  latch pair).

This is not a release run: the top was restarted from the router's
database of another commit's run. The release needs one ``make signoff``
of commit ee2aa8a from a clean worktree.

The router's stop on the unchanged layout
-----------------------------------------

Three probes on the same routed top (six threads each, beside other runs),
to find whether the stop of section 2 comes from the ECO:

- ``global_route -start_incremental``, ``-end_incremental`` and
  ``detailed_route -droute_end_iter 1`` on the router's own database
  (``5_route_routed.odb``), with nothing changed: the same DRT-1231 at the
  same pin, in the first pass at 10 to 20%. The stop is in the layout, not
  in the ECO.
- The same with every pin's stored preferred access point cleared first
  (``clearPrefAccessPoints`` on 154,226 pins): the same stop.
- The same with the wires of that pin's net (``scan_enable_leaf_195``, 34
  pins) destroyed before global routing: the first pass went past the pin
  and reached 80% (24 violations) before the probe was stopped.

The functional ECO of the next release (a control clock gate change,
``flow/scripts/functional_eco.tcl`` on the ``main`` branch) was then tried on
the ECO result of section 3, with six threads instead of the stage's
pinned fourteen: its router stopped at the same pin. A change that caught
the stop, destroyed that net's wires, routed it globally again and called
the router a second time in the same session got past the pin, but that
pass read 19,568 violations across the die, against 24 in the probe's
fresh session, so the router's second call in a session does not start
from the routed state. The trial was stopped and the change not kept; the
functional ECO cannot yet run on this layout.
