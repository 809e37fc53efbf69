Release run of commit fdd59c5 (release 1.1)
===========================================

One ``make signoff THREADS=8`` from a clean worktree of commit fdd59c5, with
no ``build/`` folder, on a host with 15 cores (AMD EPYC) and 47 GB. It took
2 h 45 min 3 s wall time (19:16:33 to 22:01:36), 19.6 GB at most (the top's
detailed router), and ended ``make signoff: 1 of 21 steps failed:
view_arcs``. A CI run of the same commit in a clean clone with an empty HOME
ran beside it for its first 11 minutes at low priority (9 of 9 steps
passed). The check lines of both sign-off runs are in
``runs/release_run_fdd59c5_signoff.txt``, and the figures that the run's
``--record`` wrote are in ``runs/signoff.csv``.

The commit lays both levels out again from the RTL as it stands: the control
clock change, the CONTROL snapshot at a batch's first kept beat, the held
sixteenth clear request, port events counted at acceptance, the control
reset masked from the clear toggles, and the order-queue word held for its
batch end. Shift mode now times ``scan_en`` at both levels, and the flow
repairs its hold. The build no longer has the functional ECO stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed (router 26,262 violations to 0 in six passes, 37 min 35 s)
     - 19:16 to 20:16
   * - slice_signoff
     - passed, SIGNOFF PASS, 27 checks (setup +18.52 ps, hold +5.18 ps at
       FF, 30.94 mW)
     - to 20:34
   * - slice_cell_list, slice_scan_flush
     - passed (four chains of 1,809 and 1,810 flops)
     - to 20:36
   * - unit_build
     - passed (router 19,950 violations to 0 in five passes, 39 min 22 s;
       the flavour-swap round changed 1,130 cells, one port clock leaf to SL)
     - 20:16 to 21:31
   * - unit_signoff
     - passed, SIGNOFF PASS, 28 checks (setup +11.96 ps, hold +5.01 ps at
       FF, 219.58 mW)
     - 21:31 to 21:55
   * - unit_cell_list, floorplan_check, handoff, handoff_read, gds_read
     - passed
     - to 21:42
   * - view_arcs
     - **failed**, on the check's own comparison (below)
     - 21:42
   * - model_accuracy
     - passed at 0, 4 and 16 fF, both levels, every corner, no outlier
       (worst -2.96 ps at 0 fF)
     - to 21:45
   * - handoff_timing
     - passed in both modes at SS, TT and FF: no unconstrained endpoint,
       hold +6.20 ps at SS and +5.01 ps at FF, worst slew 303.7 ps at SS
     - to 21:45
   * - unit_scan_flush, four_state_gates, control_clock_gates
     - passed (sixteen chains of 2,234 to 2,236 flops, 1,049 bits)
     - to 22:00
   * - flat_timing_SS, flat_timing_FF
     - passed: setup +8.49 ps and hold +13.68 ps at SS, hold +5.01 ps at FF
     - 21:55 to 22:00
   * - four_state_rtl, control_clock_rtl
     - passed
     - 22:01

The view check
--------------

``view_arcs`` compares the derated latency span that each of the top's view
sessions measured with the clock insertion table of the hand-off. It failed
at FF alone::

    FAIL cull_unit fast: derated clk latency of the view session 223.2 to 368.3 ps, clock insertion table 225.6 to 368.3 ps

The view sessions time the control domain against ``clk`` (the views model
the AXI4-Lite port that way), so their earliest sink at FF is the lockup
latch ``scan_lockup_7_2``, which the insertion session counts under
``ctl_clk`` (223.2 ps there). The table's ``clk`` row alone starts at its
earliest core-clock sink, 225.6 ps. In earlier layouts a core-clock sink was
the earliest in both sessions, so the check never met the difference. The
views are right; the check compared two different sets of sinks. Commit
6851f28 compares the span over both rows of the table and adds a self-test
whose table has its FF earliest sinks 5 ps late. On this run's build, with
the worktree at 6851f28, ``make view-arcs view-arcs-selftest`` passed (45
PASS lines, ``view arcs: PASS``, and the self-test caught every break).
Commit 6851f28 changes no build input (``git diff fdd59c5 6851f28`` touches
the testbench, documents, ``scripts/view_arcs.py`` and
``flow/view_checks.mk`` alone).

Sign-off at 6851f28
-------------------

With the worktree at 6851f28 on the same build, ``signoff run
signoff/cull_slice.toml -j 8`` and then ``signoff run signoff/cull_unit.toml
-j 12`` (22:02 to 22:34) gave::

    SIGNOFF PASS cull_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cull_unit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` compared their figures with those that this run wrote and found
them equal. The testbench of 6851f28 adds the lone-survivor check of the
latency run (commit 4ac4fb5), which catches the slice's control mutant of
the packing's hold limit; the slice's one control survivor is then the
depth wait queue's ``zreq_qx`` load, and the top keeps two.

Scan enable
-----------

Sign-off's shift mode now times ``scan_en``. Its worst setup items in shift
are scan enable pins in the slice (``scan_en`` to ``pos_data_q[41]`` SE,
+4.33 ns at SS). ``scripts/se_checks.tcl`` counted the checks on the routed
databases with the shift constraints and the flow's extraction (OpenSTA,
the clock gates' test enables held at 0 so that every gated register keeps
its clock):

.. list-table::
   :header-rows: 1

   * - Level
     - SE pins with setup and hold checks
     - Worst SE setup (SS)
     - Worst SE hold (SS, FF)
   * - ``cull_slice``
     - 7,238 of 7,238
     - +4,328.6 ps (``pos_data_q[41]``)
     - +137.2 ps, +66.3 ps (``u_vertex_cache.g_entry[29].position[34]`` at FF)
   * - ``cull_unit`` (slices as their views)
     - 6,815 of 6,815
     - +7,357.5 ps (``u_ctl_reset.stage1``)
     - +135.1 ps, +85.4 ps (``u_hiz_buffer.merge_data[4][58]``)

The table's figures come from ``SE_CORNER=SS`` and ``FF`` runs of
``openroad -exit scripts/se_checks.tcl`` with ``SE_SDC`` set to each
level's shift constraints, ``SE_DB`` and ``SE_SPEF`` to the run's
``6_final.odb`` and ``6_final.spef``, and the slice's views of the run
for the top. The script fails unless every SE pin has both checks. Run on
the routed slice with release 1.0.1's shift constraints, which held
``scan_en`` at 1, it counted 0 of 7,238 pins checked and exited 1.

Against release 1.0.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (ee2aa8a)
     - This run
   * - Slice setup, hold (FF)
     - +15.78 ps, +5.07 ps
     - +18.52 ps, +5.18 ps
   * - Top setup, hold (FF)
     - 0 ps (latch pair), +3.20 ps
     - +11.96 ps, +5.01 ps
   * - Slice, top power
     - 30.05 mW, 215.27 mW
     - 30.94 mW, 219.58 mW
   * - Slice, top cell area
     - 5,792.9 um2, 6,081.9 um2
     - 5,827.7 um2, 6,086.2 um2
   * - Synthesized cells (slice, top)
     - 31,534, 38,498
     - 31,824, 38,668
   * - Top static drop (VDD, VSS)
     - 1.32%, 1.45%
     - 1.33%, 1.49% (limit 1.5%)
   * - Timed endpoints (slice, top)
     - 30,044, 31,346
     - 37,404, 38,301

What was not run on this build: ``signoff run --release``, and the congestion
pictures (the committed ones are of earlier runs). The top's own Liberty
views are still written with ``scan_en`` held, so they carry no ``scan_en``
arc (the slice's do).
