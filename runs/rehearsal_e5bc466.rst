Rehearsal of release 1.0.1 at commit e5bc466 (not a release run)
================================================================

``SIGNOFF_SLICE_FROM=eco make signoff THREADS=8`` in a worktree of commit
e5bc466 whose build folder held the slice of the 073da82 release run (its
ECO round, final stage and views were run again; the slice's netlist and DEF
came out byte-identical). The top was built anew on the slices' new views.
19:26 to 23:21 on the slower host. 14 of 19 steps passed; failed:
unit_signoff, view_arcs, handoff_timing, flat_timing_SS, flat_timing_FF.

- Slice: SIGNOFF PASS, 27 checks.
- Top: SIGNOFF FAIL, ``slack`` 34 of 36 items (details in the run's
  build/signoff/cull_unit, not read in full before this record).
- model_accuracy: PASS at 0, 4 and 16 fF, every level and corner, no
  outlier, worst -3.00 ps (slice SS).
- view_arcs: FAIL. The check requires the early views' transition tables
  to equal the late views'; the early views now carry the earliest paths'
  own slews. The check's rule, not the views, is what must change, with
  its self-test.
- handoff_timing: func SS setup -2.21 ps
  (u_event_counters.small_q[1] to count_low[3][15]); shift FF hold -0.09 ps
  (idx_data[25] into its input register); func FF hold +0.72 ps; no
  unconstrained endpoint, no pin over 320 ps (worst 291.2 ps).
- flat timing: failed at SS and FF (FF: shift hold -0.09 ps, the same path).

The new slice views change the top's timing-driven build, and its margins
at the AXI4-Lite counters (setup, SS) and the index input register (hold,
FF) went negative. Release 1.0.1 is not made; the next step is to read the
top's slack report, fix the view check's rule, and close the top before the
release run.
