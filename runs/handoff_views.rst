Hand-off views: causes and fixes on the layout of release 1.0
=============================================================

The views of release 1.0 had six known defects: no AXI4-Lite arcs in the
top's Liberty, wrong clock tree path arcs, 4,833 unconstrained endpoints in
OpenSTA's shift mode, an ECO round that read worse hold and slew than
sign-off, supply pins only at the strap ends, and an obstruction past the
north edge. The causes were found on a new build of the release layout and
the views were fixed and checked there. That work found one more defect,
which changes the layout: up to 417.9 ps of slew at the slices' position
inputs, which neither sign-off run judged. Release 1.0.1 is therefore not
made yet.

The build
---------

One ``make signoff THREADS=8`` of commit be10e7c, whose build inputs are
those of f04bc6a, ran in a clean worktree on a slower host than the release
run's. The slice's build took 2 h 01 min (58 min in the release run) and the
top's 2 h 26 min (64 min). Both routers made the release run's passes,
count for count (slice 27,854 to 0 in 13 passes, 1 h 25 min; top 19,121 to
0 in six), the top's ECO round made the same 1,041 swaps, and both sign-off
runs gave SIGNOFF PASS with the release run's figures (slice 27 checks,
setup +15.78 ps, hold +5.07 ps; top 28 checks, hold +5.23 ps, 215.0 mW).
The whole run took 5 h 58 min, every one of its 15 steps passed, and its
largest process reached 19.8 GB. Every figure below comes from this build's databases. The view
scripts and checks were run on them in folders of their own, at two
threads.

Clock tree path arcs
--------------------

write_timing_model writes, for each clock port, the sinks with the least and
the greatest total latency, but only the network latency up to the sink
pin. At the top the earliest and latest sinks lie inside slices, whose own
trees the slice's view adds, so the arcs held only the top's trunk to the
slice pins:

.. code-block:: text

   212.5 x 0.95 + 195.97 = 397.8   (measured earliest sink 397.8 ps, SS)
   242.9 x 1.05 + 380.31 = 635.4   (measured latest sink 635.3 ps, SS)

At ffb0ebc the earliest sink was a top register and the latest a slice pin,
which is why the maximum lay below the minimum there. Each view session now
measures ``report_clock_latency -include_internal_latency`` itself and
writes those figures into the arcs (``flow/scripts/view_clock_tree.tcl``).
The views carry them without derates, as write_timing_model writes every
other arc; the table beside each view holds both.

.. list-table:: Rising clock tree path of ``clk`` in the new views (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Minimum
     - Maximum
     - With the SDC's derates
   * - ``cull_slice``
     - SS
     - 196.0
     - 380.3
     - 186.2 to 399.3
   * - ``cull_slice``
     - TT
     - 146.3
     - 303.5
     - 139.0 to 318.7
   * - ``cull_slice``
     - FF
     - 118.0
     - 259.7
     - 112.1 to 272.7
   * - ``cull_unit``
     - SS
     - 408.5
     - 623.2
     - 397.8 to 635.3

The slice's arcs were right already (no hardened block inside), and its
views come out with the same values.

AXI4-Lite arcs
--------------

write_timing_model relates arcs only to clocks on ports, and ``ctl_clk`` is
created on the control clock gate's output. The top's view session now
leaves that clock out, so ``clk`` runs on through the gate and the control
registers' arcs come out against ``clk`` with the gate's latency in them.
The chip times them as two-cycle paths (``doc/integration.rst``, section
"Timing model"). Of the 98 pins, 24 inputs and 37 outputs get arcs; the
other 33 inputs are never read and the 4 response outputs are tied low. On
the synthesized top the new arcs equalled the netlist's timing with
``ctl_clk`` within 0.0001 ps, and every other pin's arcs but ``clk``'s and
``ctl_rst_n``'s hold stayed as before. ``ctl_rst_n`` now also covers the
control domain's reset synchroniser.

Clock-to-output tables
----------------------

The views were written from the functional SDC with its 4 fF output load,
and write_timing_model counts that load twice. The slice's clock-to-output
tables read 9.0 to 12.7 ps late at SS, 6.5 to 8.2 at TT and 5.1 to 6.0 at
FF. Taking the load off needed a second ``read_spef`` as well: without it the
session kept the delays it had timed with and the view came out unchanged.

write_timing_model also writes one clock-to-output table, from the latest
arrival, for both setup and hold. Each level now has an early view per
corner beside the late one, whose tables are the late ones moved by each
output's earliest less latest arrival in the same session. An integrator
reads it with ``read_liberty -min``.

.. list-table:: Early less late clock-to-output (ps)
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``cull_slice`` (148 outputs)
     - -22.8 to -13.6
     - -15.7 to -9.9
     - -12.0 to -7.1
   * - ``cull_unit`` (167 outputs)
     - -26.6 to -14.7
     - -17.7 to -10.1
     - -14.1 to -7.5

Model accuracy
--------------

``make model-accuracy`` times each view in a wrapper and the netlist with
its SPEF under one set of constraints (``clk`` at 952 ps, every port delay
0, 4 fF on outputs, 10 ps input transition, no derates) and compares every
port's setup, hold, latest and earliest clock-to-output figure. The
tolerance is 2% or 3 ps, whichever is larger.

.. list-table:: Worst difference, view less netlist (ps), no outlier
   :header-rows: 1

   * - Level and corner
     - Setup
     - Hold
     - Latest
     - Earliest
   * - Slice SS
     - -0.84
     - +0.80
     - -4.21
     - -3.91
   * - Slice TT
     - -1.09
     - +0.91
     - -3.91
     - -3.65
   * - Slice FF
     - -1.34
     - +1.42
     - -3.33
     - -3.20
   * - Top SS
     - +2.17
     - -1.85
     - -6.56
     - -6.26
   * - Top TT
     - +2.05
     - -1.41
     - -6.76
     - -7.17
   * - Top FF
     - +1.74
     - -1.55
     - -7.15
     - -7.30

The slice's offset of about 3 ps on outputs is the input transition on
``clk``, which slows the netlist's tree while the view starts from an ideal
edge. At 0 ps it falls to 1.2 ps, with setup and hold equal. At the top the
view stays 1.7 to 2.4 ps early at 0 ps (median), up to 4.7 ps at
``surv_data[77]``, for a reason not found. Before the fixes the slice failed
with 263 outliers at SS.

Shift mode in OpenSTA
---------------------

The kit's clock gate has three arcs from CLK to GCLK, and only the plain one
carries the rising edge. The other two are conditional, one of them on
``ENA + !ENA*SE``, and OpenSTA turns the plain arc off when such a condition
is held at 1. In shift mode ``test_mode`` holds every gate's SE at 1, so
every register behind a gate had no clock. On the slice that is 5,480 of
7,212 register clock pins and 5,591 unconstrained endpoints. On the top's
synthesized netlist 3,396 of 6,799 register clock pins sit behind a gate,
which explains the 3,415 scan inputs and 676 data inputs of the earlier
record, and the slice pins and outputs that those registers feed. Sign-off
times these registers.

The hand-off SDC generator (``flow/scripts/handoff_sdc.tcl``) now moves the
case analysis off ``scan_en`` and ``test_mode`` onto the pins that they
reach outside the gates' test enables, leaves the SE pins free, and gives
the two ports the mode's widest input delay. It also writes one file per
mode and corner, since sign-off picks each port delay's reference register
at each corner. On the slice the new shift SDC times sign-off's 15,022
endpoints plus the 166 gates' SE checks, every slack within 0.001 ps of
sign-off's.

Extraction
----------

The hand-off SPEF is sign-off's extraction: the slice's ``6_final.spef``
and the top's are identical to sign-off's SS, TT and FF files but for the
date line (one rule set, the same via resistances), and the ECO round's
SPEF differs from them only in the cell names of the 1,041 swapped
instances. The two readings of the round differ from sign-off's for two
other reasons:

- Hold. The round times the flow's constraints, which see the port inputs
  13 ps early (``TOP_PORT_HOLD_MARGIN``) and the slices' early data arcs 5%
  faster, on purpose. Its worst hold at FF, -7.57 ps at
  ``u_idx_input.capture_data[0]``, is a port input. Sign-off's +5.23 ps
  stands, and an integrator must time the hand-off SDC, not the flow's.
- Slew. The round reads the worst pin of every net, and its worst pins are
  slice inputs. Sign-off reads no slew there, because the slice's view
  carries no limit on its inputs. Both read the same 290.7 ps at
  ``place7034/Y``.

Slew at the slices' inputs
--------------------------

write_timing_model leaves out the kit's slew limit, and OpenSTA applies a
library's default limit to outputs only. With the kit's 320 ps on each
input pin of the slice's view, OpenSTA finds 57 slice inputs over the limit
on the signed-off top at SS, all position and index data into the east
slices:

.. code-block:: text

   u_slice3/pos_data[66]                 320.00  417.94  -97.94 (VIOLATED)
   u_slice3/pos_data[107]                320.00  410.64  -90.64 (VIOLATED)
   u_slice3/pos_data[73]                 320.00  410.40  -90.40 (VIOLATED)

Sign-off sees them too once the views carry the limit. ``signoff run
signoff/cull_unit.toml --only timing`` on the release layout, with the
slices' new views (``-D slice_views``) and the 5% slice derate, failed
only its ``electrical`` check::

   fail slew/func/SS: 57 pins over; worst u_slice3/pos_data[66] 0.4179 ns (at most 0.32), ...
   fail slew/func/TT: 14 pins over; worst u_slice3/pos_data[107] 0.3831 ns (at most 0.32), ...
   fail slew/func/FF: 8 pins over; worst u_slice3/pos_data[107] 0.3682 ns (at most 0.32), ...

and the same in shift mode; ``slack``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``corners`` and ``parasitics`` passed.

The 39 drivers are mostly BUFx2 and BUFx3 in SLVT already. On the same
wires, a BUFx12 for every one still left 4 pins over (348.7 ps), so the
wires themselves need repeaters, and the layout must change. Both views now
carry the limit on every input, so that the top's repair and its sign-off
judge these pins.

Hand-off timing
---------------

``make handoff-timing`` times the top's hand-off netlist and SPEF in OpenSTA
with the slices' late views for setup, their early views for hold
(``read_liberty -max`` and ``-min``), and the hand-off SDC of each mode and
corner. The first runs on the release layout read hold -9.21 ps at SS from
``u_slice2/zreq_depth[2]`` into the hierarchical-Z buffer, where flat timing
of both netlists reads +17.83 ps. Most of the gap (about 18.5 ps on that
path's 371 ps early arc) was the top's constraints still derating the slices
by 10%, a figure set while they had a typical view only. The slices now take
the cells' 5%. The provisional slice view, one library for every corner,
keeps the memories' 10%, which sign-off requires of a typical-only view:

.. list-table:: Hand-off timing of the release layout, slices' new views
   :header-rows: 1

   * - Mode and corner
     - Unconstrained
     - Setup
     - Hold
     - Pins over 320 ps
   * - func SS
     - 0
     - +0.00 ps (the lockup latch item)
     - +9.34 ps
     - 57, worst 417.9 ps
   * - func TT
     - 0
     - +0.00 ps
     - +10.05 ps
     - 14, worst 383.1 ps
   * - func FF
     - 0
     - +0.00 ps
     - +5.23 ps
     - 8, worst 368.2 ps
   * - shift SS, TT, FF
     - 0
     - +0.00 ps
     - +9.34, +10.05, +5.23 ps
     - as in func

The check judges slew at SS only, so it fails on the 57 pins. With the old
views and constraints, the same sessions gave sign-off's own figures at
every endpoint (15,673 endpoints within 0.001 ps; shift mode adds the 104
gates' test-enable checks) and its worst hold, +13.16 ps at SS.

LEF and GDS
-----------

``scripts/lef_supply_pins.py`` adds to the top's LEF, for each of the 408
feed points of the sign-off configuration, the M9 strap that it lands on, as
a port of its rail (21 straps), and clips every obstruction to the outline.
The 0.023 um past the north edge is real metal: 34 VSS M5 straps end at
209.543 um, and the layers of the top row's cells reach up to 0.052 um past the edge.

The GDS check finds every slice, memory and bank at its instance's place
and orientation. In the top's GDS, 145 cells under ``cull_slice`` hold every
shape twice, because the merge reads the slice's layout after the kit's
cells of the same names.

Not checked
-----------

- The layout that the flow now builds, with the slices' new views, was not
  run to sign-off. A trial of the top's build on these views was started on
  the same slice (see ``runs/runs.csv``).
- The slew inside each slice, from its input pin to its first cell, is only
  judged through the pin.
- Sign-off of the top reads one slice view a corner, the late one, so its
  hold at the slices' outputs stays optimistic by the early views' shifts.
  Flat timing and ``make handoff-timing`` cover them. The top's sign-off
  with the new views and the 5% derate was not run on the release layout.
