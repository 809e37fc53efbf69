Release run of commit 073da82 (release 1.0.1, not made)
========================================================

One ``make signoff THREADS=8`` from a clean worktree of commit 073da82, with
no ``build/`` folder, on a host with 15 cores and 47 GB (the slower of the
two hosts in the README). The slice was built as in release 1.0. The top was
built again on the slices' corrected views, whose inputs now carry the 320
ps slew limit, so its layout is new. The run took 6 h 40 min 38 s wall
time (19.7 GB at most) and ended ``make signoff: 1 of 19 steps failed:
model_accuracy``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed
     - 09:33 to 11:39
   * - slice_signoff
     - passed, SIGNOFF PASS, 27 checks
     - 11:39 to 12:05
   * - slice_cell_list, slice_scan_flush
     - passed
     - to 12:08
   * - unit_build
     - passed
     - 11:39 to 14:11
   * - unit_signoff
     - passed, SIGNOFF PASS, 28 checks
     - 14:11 to 16:02
   * - unit_cell_list, floorplan_check
     - passed
     - to 14:12
   * - handoff
     - passed
     - 14:12 to 14:35
   * - handoff_read, gds_read, view_arcs, handoff_timing
     - passed
     - to 14:43
   * - model_accuracy
     - **failed**, one outlier
     - 14:37 to 14:41
   * - unit_scan_flush, four_state_gates
     - passed
     - to 14:57
   * - flat_timing_SS, flat_timing_FF, four_state_rtl
     - passed (flat hold +6.04 ps at SS, +1.11 ps at FF)
     - 16:02 to 16:14

Sign-off figures (``runs/signoff.csv``, written by the run's ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Slice setup / hold
     - +15.78 / +5.07 ps
     - +15.78 / +5.07 ps
   * - Top hold
     - +5.23 ps
     - +1.11 ps
   * - Top cell area
     - 6,010.3 um2
     - 6,100.1 um2
   * - Top wire length
     - 501,655 um
     - 508,992 um
   * - Top power
     - 215.01 mW
     - 215.26 mW

The hand-off timing of the top (OpenSTA on the hand-off netlist, SPEF, the
slices' late and early views and the hand-off SDC) passed in both modes at
every corner::

    func SS: 0 unconstrained endpoints, setup +0.00 ps (scan_lockup_3_0/Q to scan_lockup_3_1/D), hold +6.04 ps (...), 0 pins over 320 ps (worst 297.5 ps ...): PASS
    func FF: 0 unconstrained endpoints, setup +0.00 ps (scan_lockup_3_0/Q to scan_lockup_3_1/D), hold +1.11 ps (idx_data[15] to u_idx_input.capture_data[15]$_DFF_P_/D), 0 pins over 320 ps (worst 241.0 ps at _55594_/A2): PASS
    handoff timing: PASS

On release 1.0's layout the same check found 57 slice inputs over 320 ps
(worst 417.9 ps). The top's repair now sees the limit on the slices' pins.

The model accuracy check failed on one port of the top::

    cull_unit fast: 451 ports compared, worst difference -8.47 ps (surv_data[26] earliest), 1 outliers, ...
    FAIL cull_unit fast: outlier surv_data[26] earliest: view 408.61 ps, netlist 417.08 ps, difference -8.47 ps, limit 8.34 ps

``surv_data[26]`` is driven by a BUFx2 through 16.5 fF of wire. The check
was run again on the run's hand-off folder with other chip loads (the same
views, ``MODEL_ACCURACY_LOAD``):

.. list-table::
   :header-rows: 1

   * - Load
     - Top, worst (FF)
     - Outliers
     - Slice, worst (FF)
   * - 0 fF
     - -2.57 ps
     - 0 at every corner of both levels
     - -2.36 ps
   * - 4 fF (the check's)
     - -8.47 ps
     - 1
     - -3.33 ps
   * - 16 fF
     - -25.55 ps
     - 232 at the top's FF, 5 at its SS, 2 at the slice's FF
     - -5.51 ps

The error follows the load, so the views place the chip's load at the
driver and leave out the output wire's resistance in front of it. At a
real load the views are optimistic for the chip's setup. Adding each
port's whole wire delay to its tables was started on this run's top and
stopped before the check: the wire delays came to 0 to 52.9 ps, while at
0 fF no port reads more than 2.8 ps off, so write_timing_model already
counts the wire's delay at its own load and the change would count it
twice. The fix still to make
rebuilds the tables from arrivals measured at each load point, and the
check then compares at more than one load.

The routed top of this run, drawn from its GDS by ``make cull_unit-image``'s
script, is ``runs/cull_unit_routed_073da82.png``. The check lines of both
sign-off runs are in ``runs/release_run_073da82_signoff.txt``.
