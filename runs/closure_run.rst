Closure run: commits b65de02 to 2c4ec07
=======================================

This run was not one ``make signoff`` from a clean checkout, and this
record says exactly how it was made. Every figure below comes from its
reports and logs, in the worktree ``rel2`` of this machine, at eight
threads for the builds and four jobs for sign-off.

1. ``make signoff THREADS=8`` in a clean checkout of commit b65de02, build
   folder empty, started 05:22:48. The slice built to its views (05:22 to
   06:20); its sign-off failed on two items (below). The top's build
   stopped at global route (06:39) with EST-0104 (inconsistent parasitics
   state) in timing repair, after the new driver-upsizing step had made
   438 size steps outside incremental routing.
2. Commit 2f919bb moved that step inside incremental routing and added the
   ECO round's port-register pass. The same worktree was checked out at
   2f919bb with the slice's build kept and the top's removed, and
   ``SIGNOFF_SLICE_FROM=eco make signoff THREADS=8`` started 06:49:37: the
   slice from its ECO round on the router's database of step 1 (the
   stages before it are unchanged in effect by 2f919bb: on the slice the
   upsizing step made no size step), then every later step of a full run,
   the top from synthesis.
3. The slice's sign-off in step 2 missed hold by 1.57 ps on one scan hop,
   because the ECO round found no instance with brackets in its name.
   Commit 2c4ec07 fixed that lookup. With the top's build of step 2 still
   running (in detailed routing), the worktree was checked out at 2c4ec07
   (only ``flow/scripts/eco_vt.tcl`` changed) and the slice's ECO round,
   final stage, sign-off (``--record``), cell-list check and scan flush
   were run again by hand (07:13 to 07:40), then its timing views (their
   arcs moved by at most 0.013 ps; the LEF was unchanged). The top's build
   read the views of step 2 up to its detailed routing, and the new ones
   from its ECO round on; the top's sign-off reads the new ones.

Slice
-----

Build (step 1, commit b65de02), 57 minutes to its views:

- Tree step: 280 leaves over 35 um split among 684 clones (660 BUFx12, 24
  BUFx8), dummy loads set aside; the 85 nets that drive clones go to
  BUFx12; 455 hold buffers.
- Global route: the second round's slew repair, on layer values scaled to
  sign-off's extraction, buffered 120 nets (177 buffers); no driver needed
  a size step. Hold read -73.16 ps after the second round's reroute and
  +10.07 ps after the new hold round (23 buffers).
- Detailed route to its end, 38:31, peak 16.3 GB::

      pass  0      1     2     3     4    5   6   7   8   9   10  11  12
      left  27854  9952  8274  1149  243  68  25  21  20  20  12  12  0

ECO round and sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Commit 2f919bb (step 2)
     - Commit 2c4ec07 (step 3)
     - Release run (ffb0ebc)
   * - Verdict
     - SIGNOFF FAIL, 26 passed; failed: slack (step 1: 25 passed; failed:
       slack, clocks)
     - **SIGNOFF PASS, 27 passed**
     - SIGNOFF FAIL, 25 passed
   * - ECO round
     - 87 cells faster, the record registers' leaf driver one flavour
       slower (it read them 40.8 ps ahead), no hold swap
     - the same, and 12 cells slower for hold (0 endpoints under 5 ps
       after)
     -
   * - Setup at SS
     - +15.78 ps
     - +15.78 ps
     - +10.58 ps
   * - Hold at FF
     - -1.57 ps on one scan hop in steps 1 and 2 (``g_entry[56].position[37]`` into
       ``position[35]``'s SI)
     - +5.07 ps (the same hop)
     - +4.52 ps
   * - Clock slew at TT (60 ps)
     - 34.3 ps
     - 34.3 ps
     - 94.8 ps, 40 pins over
   * - Port skew at SS (47.6 ps)
     - 40.7 ps (step 1, without the port pass: 49.2 ps, the record
       registers 2 of 388 over)
     - 40.7 ps
     - 42.4 ps
   * - Signal slew at SS (320 ps)
     - 0 pins over
     - 0 pins over, worst 314.8 ps
     - 18 pins over, 363.9 ps
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - Static drop (0.5%)
     - 0.41%
     - 0.41%
     - 0.41%
   * - Placed cells, utilization
     - 33,916, 63.8%
     - 33,916, 63.8%
     - 33,162, 62.5%

The cell-list check (0 withdrawn cells, SLVT 0.4% of logic) and the scan
flush of all four chains passed on the final netlist and database of
step 3.

Top
---

Build (step 2, commit 2f919bb, slice views of step 2 up to detailed
routing and of step 3 from the ECO round on), from synthesis to its
final stage:

- Global route: the driver upsizing inside incremental global routing
  took the port nets' drivers up a size where their own output read over
  90% of the limit on the scaled layer values; the run went through to
  detailed routing (step 1, with the step outside incremental routing,
  had stopped there with EST-0104).
- Detailed route to its end, 37:40, peak 19.9 GB: 19,121 violations
  after pass 0, none after the sixth pass (the counts of the passes
  between were not kept with this record).
- ECO round: 830 cells changed flavour, none added, moved or resized.

Sign-off (``--record``), commit 2f919bb with the slice views of
commit 2c4ec07:

.. list-table::
   :header-rows: 1

   * - Item
     - Closure run
     - Release run (ffb0ebc)
   * - Verdict
     - SIGNOFF FAIL, 27 passed; failed: electrical (signal slew at SS,
       in func and shift)
     - SIGNOFF FAIL, 25 passed
   * - Setup at SS
     - met (0 ps on the latch item, as recorded)
     - met
   * - Hold at FF
     - +5.23 ps
     - +0.3 ps
   * - Clock slew at TT (60 ps)
     - 46.8 ps
     - not in this record
   * - Port skew at SS
     - 37.7 ps
     - 52.1 ps on one register
   * - Signal slew at SS (320 ps)
     - 4 pins over: worst ``_35611_/Y`` 395.5 ps, then ``place7034/Y``
       339.4 ps, both driver outputs; no port net across a slice over
     - 76 pins over on port nets across the slices
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Static drop (1.5% share)
     - 1.45%
     - 1.44%
   * - Placed cells, die
     - 41,647 cells, 69,604 um2
     - 6,027 um2 of own cells
   * - Power at TT
     - 215.0 mW
     - 214.7 mW

``make signoff``'s own summary for steps 2 and 3: 2 of 15 steps failed
(the slice's sign-off of step 2, passed in step 3, and the top's
sign-off); the cell lists of both levels, the floorplan check, the
hand-off views and their reading, the scan flushes, the four-state
checks and flat timing at SS and FF passed.

What the run leaves open: the top's four slew pins, whose drivers were
not buffers or inverters (the upsizing step's only candidates) or were
resized at global route and then read higher on the router's wires; and
the run's composition, since the two levels were not built by one
command. Commit 6ec82dd adds a slew pass to the ECO round, at both levels,
for what global route's estimate does not see.
