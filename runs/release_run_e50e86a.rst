Release run of commit e50e86a (release 1.2)
===========================================

One ``make signoff`` (eight threads) from a clean worktree of commit
e50e86a with no ``build/`` folder, from 16:18:59 to 18:57:41, 2 h 38 min
42 s, on a host with 15 cores (AMD EPYC) and 47 GB. It built both levels to
GDS, the slice's views between them, and ran every check. The last line
read ``make signoff: every step passed``:

- ``cull_slice``: **SIGNOFF PASS**, 27 checks passed (lock, frozen,
  antenna, rebuilt, levels, faults and record not applicable).
- ``cull_unit``: **SIGNOFF PASS**, 28 checks passed, ``levels`` among them
  (lock, frozen, antenna, rebuilt, faults and record not applicable).

Check lines of both sign-offs: ``runs/release_run_e50e86a_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed (router 33,075 violations to 0 after fifteen iterations)
     - 16:18:59 to 17:29:44
   * - slice_signoff, slice_cell_list, slice_scan_flush
     - passed
     - to 17:48:22
   * - unit_build
     - passed (router 18,713 violations to 0 after eight iterations,
       35 min 38 s, peak memory 19,766,904 KB)
     - 17:29:44 to 18:31:17
   * - unit_signoff
     - passed
     - 18:31:17 to 18:52:58
   * - unit_cell_list, floorplan_check, handoff, handoff_read, gds_read,
       view_arcs, model_accuracy, handoff_timing, unit_scan_flush,
       four_state_gates, control_clock_gates, flat_timing_SS,
       flat_timing_FF, four_state_rtl, control_clock_rtl
     - passed
     - to 18:57:41

The same layout as the layout runs
----------------------------------

e50e86a changes no build input against 767a359 (documents alone: the pin
order written from the floorplan of the layout run of 767a359 and the pin
spans), and no commit between 6cdb65b and e50e86a changes an input of the
slice. This run built both levels again from nothing and came out the same
as the layout runs of 6cdb65b (the slice) and 767a359 (the top), whose
records give the figures and the changes (run records "Layout run of
commit 6cdb65b" and "Layout run of commit 767a359"):

- the final netlists of both levels and the top's final DEF are the same
  files, byte for byte (``md5sum`` of ``6_final.v`` at each level and of
  the top's ``6_final.def``);
- every figure of both sign-off reports equals the layout runs', but the
  RTL simulation's seconds; ``runs/signoff.csv``, which ``--record``
  wrote, is the same file;
- the check lines are the same, in another order, but for their seconds;
- the routers' violation counts pass by pass, the tree step's clock-cell
  moves (371 of 1,191, 39 beyond the reach after legalisation), the ECO
  round (1,214 flavour changes), the flat timing (setup +12.26 ps at SS,
  hold +5.24 ps at FF), the scan flushes (chains of 1,978 and 1,979 flops
  in the slice, 2,403 to 2,405 at the top) and the hand-off and model
  accuracy verdicts are the same.

Only the times differ: the slice's build took 1 h 10 min 45 s here and
1 h 31 min 9 s in the run of 6cdb65b, and the top's router 35 min 38 s here
and 39 min 39 s in the run of 767a359, whose host also ran CI for part of
it.

The run took place in a worktree outside the project's home, where
sign-off's ``lock`` check has no lock to compare and reports N/A; ``signoff
lock`` in the project's checkout passes.
