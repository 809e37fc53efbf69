Clock-to-output tables measured at each load, on the layouts of release run 073da82
===================================================================================

What was run
------------

The view scripts of commit e5bc466 (``flow/scripts/view_early.tcl``,
``slice_views.tcl``, ``top_views.tcl``) wrote both levels' late and early
views again from the routed databases and SPEF of the release run of commit
073da82 (``runs/release_run_073da82.rst``): ``make slice-views``, then
``make cull_unit-top-views`` on the new slice views, in a scratch build
folder whose ``6_final`` files were links to that run's. The layouts are
the run's own; only the views are new. ``make model-accuracy
model-accuracy-selftest`` then ran on a copy of the run's hand-off folder
with the new views in place. The model accuracy check of this commit
compares at 0, 4 and 16 fF.

Cause of the old error
----------------------

write_timing_model indexes each clock-to-output table by the net's whole
capacitance (OpenSTA adds the output pin's capacitance, the block's wire
to the port, to the chip's load) and fills it with the driver's delay into
that capacitance plus the wire's delay without the chip's load. The wire's
resistance in front of the chip's load is missing, so the error grows with
the load: on the release run's views no outlier at 0 fF, one at 4 fF
(``surv_data[26]``, 8.47 ps early at FF) and 232 at FF with 16 fF (up to
25.6 ps).

Two steps of the search are kept here because they are traps:

- Setting the load on the outputs in a session that has already timed
  does not reach the delays: OpenSTA keeps each net's reduced parasitics
  from the last timing. ``evt_index_range`` (slice, SS) read 375.68 ps at
  0 and at 4 fF without a new ``read_spef``, 397.96 ps at 16 fF with
  ``sta::delays_invalid`` (the driver's share only), and 420.76 ps at
  16 fF after ``read_spef``, which is what the netlist session gives (423.76
  ps, 3.0 ps more for its 10 ps clock transition). The view session now
  reads the parasitics again at each load.
- A first version indexed the new tables by the chip's load alone. The
  check then read them 6.6 fF too high on ``evt_index_range`` (its pin
  capacitance) and found them 15 ps late at every load, which showed that
  OpenSTA adds the pin's capacitance. The tables are indexed at the pin's
  capacitance plus the load.

Result
------

Each level and corner wrote 148 (slice) and 167 (top) clock-to-output arcs
at 0, 2, 4, 8, 16, 32 and 64 fF. Against write_timing_model's late tables
the late delay at 4 fF moved by +0.16 to +1.21 ps (slice) and +0.17 to
+5.91 ps (top), and the early delay at 4 fF lies 2.2 to 27.8 ps below
write_timing_model's late table.

Model accuracy (``build/model_accuracy/model_accuracy.rst`` of the scratch
folder, 261 s, three comparisons side by side): **PASS**, no outlier at any
load, level or corner. Worst difference, view less netlist, in ps:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Setup
     - Hold
     - Latest (0 / 4 / 16 fF)
     - Earliest (0 / 4 / 16 fF)
   * - cull_slice SS
     - -0.84
     - +0.80
     - -3.00 / -3.00 / -3.00
     - -2.97 / -2.97 / -2.97
   * - cull_slice TT
     - -1.09
     - +0.91
     - -2.84 / -2.84 / -2.84
     - -2.83 / -2.83 / -2.83
   * - cull_slice FF
     - -1.34
     - +1.42
     - -2.35 / -2.35 / -2.35
     - -2.36 / -2.36 / -2.36
   * - cull_unit SS
     - +1.81
     - -1.47
     - -2.81 / -2.81 / -2.81
     - -2.81 / -2.81 / -2.81
   * - cull_unit TT
     - +2.24
     - -1.95
     - -2.88 / -2.88 / -2.88
     - -2.90 / -2.90 / -2.90
   * - cull_unit FF
     - +2.02
     - -2.02
     - -2.56 / -2.56 / -2.56
     - -2.57 / -2.57 / -2.57

The clock-to-output figures no longer follow the load. What is left, 2.4
to 3.0 ps early at every port, is the clock port's transition: the view
session has none (the driving cell is taken off the clock, as the top's
own tree drives it), the check gives every input 10 ps.

The self-test, on the slice's typical views with a setup arc 50 ps later,
an early clock-to-output arc 30 ps later and a late clock-to-output table
that grows 1 ps for each fF (right at 0 fF), passed: the check failed the
views and named the first two at each load and the third at 16 fF alone
(+13.16 ps).

Not checked here
----------------

- The top's views were written on the top of the 073da82 run, which was
  built on the slices' older views. The top built on the new slice views
  is a new layout, and its views and checks come from the next full run.
- Loads above 64 fF are extrapolated from the last two points.
- The sessions of the three corners now run side by side: ``make
  slice-views`` took 7 min (the parasitics read seven times a corner) and
  ``make cull_unit-top-views`` 4 min 47 s.
