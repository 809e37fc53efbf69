Release run of commit ee2aa8a (release 1.0.1)
=============================================

One ``make signoff THREADS=8`` from a clean worktree of commit ee2aa8a, with
no ``build/`` folder, on a host with 15 cores (AMD EPYC) and 47 GB. It took
2 h 38 min 37 s wall time (06:29:53 to 09:08:30), 19.7 GB at most, and
ended ``make signoff: every step passed`` (19 of 19). Other work shared the
host during it: a sign-off run of the top, router probes and a trial of
another branch's ECO stage, each with six to eight threads
(``runs/cull_unit_eco_80858bb.rst``). The check lines of both sign-off runs
are in ``runs/release_run_ee2aa8a_signoff.txt``, and the figures that the
run's ``--record`` wrote are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed
     - 06:29 to 07:38
   * - slice_signoff
     - passed, SIGNOFF PASS, 27 checks (setup +15.78 ps, hold +5.07 ps,
       30.05 mW)
     - to 07:55
   * - slice_cell_list, slice_scan_flush
     - passed
     - to 07:57
   * - unit_build
     - passed
     - 07:38 to 08:44
   * - unit_signoff
     - passed, SIGNOFF PASS, 28 checks
     - 08:44 to 09:04
   * - unit_cell_list, floorplan_check, handoff
     - passed
     - to 08:53
   * - handoff_read, gds_read, view_arcs
     - passed
     - to 08:53
   * - model_accuracy
     - passed at 0, 4 and 16 fF, both levels, every corner, no outlier
     - 08:53 to 08:56
   * - handoff_timing
     - passed in both modes at SS, TT and FF: no unconstrained endpoint,
       setup met, hold +3.48 ps (func FF) and +3.20 ps (shift FF) at
       ``idx_data[25]``, worst slew 291.2 ps at SS
     - to 08:56
   * - unit_scan_flush, four_state_gates
     - passed
     - to 09:05
   * - flat_timing_SS, flat_timing_FF
     - passed: hold +20.68 ps at SS, +3.20 ps at FF, setup 0 ps (the scan
       lockup latch pair, which borrows)
     - 09:04 to 09:08
   * - four_state_rtl
     - passed
     - 09:08

Top sign-off figures against release 1.0 and the 073da82 run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f04bc6a)
     - 073da82 run
     - This run
   * - Top hold
     - +5.23 ps
     - +1.11 ps
     - +3.20 ps
   * - Top cell area
     - 6,010.3 um2
     - 6,100.1 um2
     - 6,081.9 um2
   * - Top wire length
     - 501,655 um
     - 508,992 um
     - 505,732 um
   * - Top power
     - 215.01 mW
     - 215.26 mW
     - 215.27 mW

The slice's figures are release 1.0's. The top's layout is the one of the
trial in ``runs/cull_unit_eco_80858bb.rst``: every figure above and every
hand-off timing figure came out the same.

Not run: ``signoff run --release`` on this build, and CI on this commit
(against 80858bb it changes only the top's ECO recipes and scripts, the
view check and its self-test, and a document, none of which CI's steps
run). The run took place in a worktree
outside the project's home, where sign-off's ``lock`` check has no lock to
compare and reports N/A.
