Layout run of commit 767a359
============================

The top laid out again on the slice of the layout run of 6cdb65b (run record
"Layout run of commit 6cdb65b"), with three changes against the run of
3067f6d (run record "Layout run of commit 3067f6d"): west and east pins on
every fifth M6 track (5d89e0d), clock cells moved next to the rails' strap
pairs before legalisation at the tree step (15eb366), and lockup latches
placed beside the flop before them (f8e8f10). One
``SIGNOFF_SLICE_FROM=built make signoff`` (eight threads) from a clean
worktree of commit 767a359, from 14:41:25, with ``build/cull_slice`` linked
to the slice of the run of 6cdb65b. No commit since 6cdb65b changes an input
of the slice, so the slice was not built again, and its sign-off and checks
ran again here. The run ended ``make signoff: every step passed`` at
16:17:05, 1 h 35 min 40 s in all. Picture of the routed top:
``runs/cull_unit_routed_767a359.png`` (slices as their GDS cells); of the
slice: ``runs/cull_slice_layout_6cdb65b.png``. Check lines of both
sign-offs: ``runs/layout_run_767a359_signoff.txt``.

At 14:52, before any check read it, the worktree was moved to e50e86a, which
writes ``doc/pin_order.rst`` and the pin spans of the specification and the
integration notes from this run's floorplan and changes no build input. The
floorplan check of the routed top compares its pins with that file.
``signoff/pending`` was empty throughout (767a359 took out the rows of
3067f6d).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed: the slice of 6cdb65b taken as built
     - 14:41
   * - slice_signoff
     - passed, **SIGNOFF PASS**, 27 checks (same figures as in the runs of
       6cdb65b and 3067f6d)
     - to 14:58
   * - slice_cell_list, slice_scan_flush
     - passed
     - to 15:00
   * - unit_build
     - passed (router 18,713 violations to 0 after eight iterations,
       39 min 39 s, peak memory 19,994,576 KB; the ECO round made 1,214 cells a
       flavour faster or slower and added, moved and resized none)
     - 14:41 to 15:48
   * - unit_signoff
     - passed, **SIGNOFF PASS**, 28 checks, ``levels`` among them
     - 15:48 to about 16:12
   * - unit_cell_list, floorplan_check (with its self-test), handoff,
       handoff_read, gds_read, view_arcs, model_accuracy, handoff_timing
     - passed
     - to 16:00
   * - unit_scan_flush, four_state_gates, control_clock_gates
     - passed (sixteen chains of 2,403 to 2,405 flops, 1,049 bits, no miss)
     - to 16:15
   * - flat_timing_SS, flat_timing_FF
     - passed: setup +12.26 ps at SS, hold +20.28 ps at SS and +5.24 ps at
       FF
     - to 16:16
   * - four_state_rtl, control_clock_rtl
     - passed
     - 16:17

What the three changes did
--------------------------

Port nets. With the west pins on every third M6 track (215 pins in
53.6 um), the global router of 3067f6d had read the M6 cells over the
north-west slice at 56 to 78% of about 4.5 tracks a cell and sent 78 west
nets more than 40 um out of their way, with no overflow anywhere (a fresh
global route of that run's tree-step database, run beside it). On every
fifth track (115.664 to 203.984 um) this run's global route sent none more
than 40 um out of its way, and the routed nets agree:

.. list-table::
   :header-rows: 1

   * - Routed west port nets, wire beyond the pin-to-farthest-load distance
     - 3067f6d
     - This run
   * - Median, 90th percentile, worst
     - 4.6, 57.4, 90.2 um
     - -0.2, 9.1, 24.2 um
   * - Nets more than 40 um beyond
     - 33 of 215
     - 0 of 215
   * - ``idx_last``: wire for its distance
     - 204.6 um for 128.6 um
     - 148.2 um for 128.5 um

The east nets' worst fell from 33.1 to 22.8 um at global route. The worst
signal slew at SS is now 310.5 ps (``wire8478/A``, limit 320); the input
slew of ``idx_last``'s port buffer, 333.8 ps in 3067f6d, is under it.
Global routing took 578,664 um in all (586,740 um in 3067f6d).

Clock cells. The tree step moved 371 of 1,191 cells that drive a clock net
(243 of them in rows that hold one strap pair only, the spine's narrow
strips), and after legalisation 39 stood more than 1.35 um beyond the last
pair of their row. Sign-off's drop:

.. list-table::
   :header-rows: 1

   * - Static drop (limit 1.5%)
     - 3067f6d
     - This run
   * - VDD, worst point
     - 1.588% at ``clkbuf_leaf_5_clk``
     - 1.454% at ``u_slice1``'s supply point
   * - VDD, worst standard cell
     - 1.588% (that buffer)
     - 1.032% (a row-end cap at the spine's west edge)
   * - VDD, worst clock cell
     - 1.588%
     - 0.880% (``clkbuf_5_6_0_clk_regs``)
   * - VSS, worst point; worst standard cell
     - 1.405% (``u_slice1``); 1.248%
     - 1.405% (``u_slice1``); 0.884% (``memory_clock_buffer_2``)

The worst point of each rail is now a slice's supply point, as in the top of
6cdb65b (1.454% VDD, 1.405% VSS), so the margin there, 0.05 to 0.1 point,
is that of the grid above the slices and not of the rows.

Lockup latches. Clock slew at TT passed at 46.6 ps
(``u_control_regs.control[1]``, limit 60), 0 of 6,839 clock pins over.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (fdd59c5)
     - 3067f6d
     - This run
   * - Top setup at SS, hold at FF
     - +11.96 ps, +5.01 ps
     - +10.01 ps, +3.20 ps
     - +12.26 ps (``g_queue[1].u_order_queue.first_valid`` to
       ``u_survivor_merge.queue_data0[15]``), +5.24 ps (shift mode,
       ``pos_data[83]`` into its input register; +5.34 ps in func mode)
   * - Top clock slew at TT, port skew
     - 43.8 ps, 38.1 ps
     - 32.1 ps, 34.7 ps
     - 46.6 ps; in func mode at most 24.4 ps for ``clk`` (584 port
       registers, limit 47.6) and 24.7 ps for ``ctl_clk`` (60, limit 95.2);
       33.8 ps in shift mode (limit 500)
   * - Top power, drop (VDD, VSS)
     - 219.58 mW, 1.33%, 1.49%
     - 220.90 mW, 1.588%, 1.405%
     - 220.60 mW, 1.454%, 1.405%
   * - Top cells: synthesized, logic on the layout, placed
     - 38,668, 35,256
     - 38,668, 35,256, 42,943
     - 38,668, 35,256, 42,279
   * - All levels' logic cells
     - 151,672
     - 158,232
     - 158,232
   * - Top die, cell area, wire
     - 69,604 um2
     - 71,145 um2, 6,131.5 um2, 507,873 um
     - 71,145 um2, 6,088.6 um2, 497,710 um
   * - Flat timing: setup at SS, hold at FF
     - +8.49 ps, +5.01 ps
     - +4.73 ps, +0.45 ps
     - +12.26 ps, +5.24 ps
   * - Hand-off timing; model accuracy
     - passed
     - failed on the slew above
     - passed: no unconstrained endpoint in either mode, worst slew
       310.5 ps at SS; model accuracy worst -2.91 ps, no outlier
   * - SE pins checked (``scripts/se_checks.tcl``, flow's extraction)
     - 6,815 of 6,815
     - 6,815 of 6,815
     - 6,815 of 6,815; worst SE setup +7,215.0 ps (SS), SE hold
       +224.9 ps (SS) and +122.5 ps (FF)
   * - Workload rates at sign-off (``bench``)
     - 4.000 (one order)
     - 4.000
     - ``bench_min_tested_per_cycle`` 4.000 over the workload's four
       orders; no culling 2.175; random 4.000; lookup-bound 4.000;
       latency 19 cycles

The slice, on the layout of 6cdb65b: SIGNOFF PASS, 27 checks, setup
+13.23 ps at SS, hold +6.83 ps at FF, worst slew 295.9 ps, clock slew
34.9 ps, port skew 39.2 ps in func mode (limit 47.6), 31.23 mW, drop
0.414%, 7,914
registers, 30,744 logic cells, 36,240 placed, die 12,989 um2. Its control
mutants: one survivor of twenty (the depth wait queue's ``zreq_qx`` loading
while no request is sent); the top's: two (the merge's wait for a batch's
kill, and a position store's bypass of a beat for the next batch).

``scripts/se_checks.tcl`` ran as ``openroad -exit -no_init -threads 2
scripts/se_checks.tcl`` with ``SE_SDC=constraints/cull_unit_shift.sdc``,
``SE_DB`` and ``SE_SPEF`` on this run's ``6_final.odb`` and
``6_final.spef``, and the slice views of the run for SS and FF.

Not run or not read: the congestion pictures were not drawn; the top's
sign-off was run once, in this run, and the slice's once more on the same
layout as before.
