Release run: ``make signoff`` at commit f04bc6a
===============================================

One ``make signoff THREADS=8`` in a new git worktree of commit f04bc6a,
with no ``build/`` folder, started 14:56:11 and ended 17:43:40: 2 hours
47 minutes 29 seconds, largest process 19.6 GB resident (``/usr/bin/time
-v``). Its last line: ``make signoff: every step passed`` (15 of 15).
Sign-off ran at four jobs beside the builds. The check lines of both
sign-off runs are in ``runs/release_run_f04bc6a_signoff.txt``.

The worktree lay outside the project's home, so sign-off's ``lock`` check
had no lock to compare there and reported N/A; ``signoff lock`` in the
project's checkout passed (0 of 2 locked files missing or changed).

Other work shared the machine during the run, which lengthened its wall
time but not its results (every build pinned at eight threads): CI in a
separate clone (16:23 to 16:35, at low priority); a read-only session on
the top's global-route database (one log file in the run's log folder,
``zz_probe_grt``); a trial of the top's global-route stage at four threads
in another worktree (16:40 to 16:52); and, from 16:53 to 17:39, a second
full run at commit d2f2536, stopped in its slice's build once this run's
top had signed off.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - slice_build (placement to views)
     - 14:56:11
     - 15:53:50
     - passed
   * - slice_signoff
     - 15:53:50
     - 16:09:30
     - SIGNOFF PASS, 27 passed
   * - slice_cell_list, slice_scan_flush
     - 16:09:30
     - 16:11:00
     - passed
   * - unit_build (synthesis to GDS)
     - 15:53:50
     - 16:57:41
     - passed
   * - unit_signoff
     - 16:57:41
     - 17:38:56
     - SIGNOFF PASS, 28 passed
   * - unit_cell_list, floorplan_check, handoff, handoff_read
     - 16:57:41
     - 17:02:43
     - passed
   * - unit_scan_flush, four_state_gates
     - 17:02:43
     - 17:15:34
     - passed
   * - flat_timing_SS, flat_timing_FF, four_state_rtl
     - 17:38:56
     - 17:43:40
     - passed

Slice
-----

- Router: 37:28, peak 16.5 GB, violations after each pass 27,854, 9,952,
  8,274, 1,149, 243, 68, 25, 21, 20, 20, 12, 12, 0 (count for count the
  closure run's, ``runs/closure_run.rst``).
- ECO round: 87 cells faster for setup; slew pass 6 placement buffers one
  flavour faster, 3 of them still over 256 ps on the round's extraction
  (up to 271.0 ps, already SLVT); the record registers' leaf driver one
  flavour slower (40.8 ps ahead); 12 cells slower for hold; 106 changed in
  all, none added, moved or resized.
- Sign-off: setup +15.78 ps (SS), hold +5.07 ps (FF) and +22.96 ps (SS),
  clock slew 34.3 ps at TT, port skew 40.7 ps at SS (388 port registers),
  signal slew 0 pins over (worst 314.8 ps, a clock buffer's input),
  router 0 violations, DRC 258 rules clean, LVS clean, static drop 0.40%
  VDD and 0.41% VSS, 30.05 mW, die 12,653 um2 (goal 12,900).
- Cells: 33,916 placed (782 hold buffers; 2,085 clock buffers, 684 of them
  leaf clones), 31,534 synthesized; threshold flavours L 44.7%, R 54.9%,
  SL 0.4%; cell list: 0 withdrawn instances. Scan flush: four chains of
  1,802 flops, 260 bits.

Top
---

- Global route: the driver upsizing made 43 size steps, none left over
  288 ps; setup -6.5 ps and hold +0.2 ps at FF on the flow's estimate after
  the reroute.
- Router: 37:24, peak 19.6 GB, violations 19,121, 3,347, 2,884, 169, 11, 0
  (six passes; the first-pass count and the number of passes of the closure run).
- ECO round: 543 cells faster for setup (-21.4 ps to 0 on the round's
  estimate); slew pass: 211 drivers over 256 ps one flavour faster, then 38
  of 139 again, 113 still over 256 ps on the round's extraction (up to
  417.9 ps); 287 cells slower for hold, 112 endpoints left under 5 ps on
  the round's estimate (worst -7.6 ps at FF); 1,041 changed in all, none
  added, moved or resized.
- Sign-off: setup met in every mode and corner (worst item 0 ps between
  two scan lockup latches, a latch path that borrows; outputs +157.2 ps),
  hold +5.23 ps at FF and +13.16 ps at SS, clock slew 46.8 ps at TT, port
  skew 23.7 ps for ``clk`` (583 port registers) and 37.7 ps for
  ``ctl_clk`` at SS, signal slew 0 pins over (worst ``place7034/Y``
  290.7 ps), router 0 violations, DRC clean with the slices merged, LVS
  clean, static drop 1.32% VDD and 1.45% VSS at 215.0 mW, die 69,604 um2
  (goal 72,000), levels passed.
- Cells: 41,647 placed (1,092 hold buffers, 1,594 clock buffers), 38,498
  synthesized; threshold flavours L 33.6%, R 64.8%, SL 1.6%; cell list: 0
  withdrawn instances. Scan flush: sixteen chains of 2,225 and 2,226 flops,
  1,041 bits.
- Flat timing of both final netlists with sign-off's parasitics: SS setup
  +0.00 ps (the same latch item), hold +13.16 ps; FF hold +5.07 ps (inside
  a slice); both modes.

What the ECO round's own figures do not show
--------------------------------------------

The round reads the worst pin of each net on the top's own extraction,
with the slices as blocks, so a slice's input pin counts as a load pin; it
read the nets over the slices higher than sign-off did on the flat layout:
``place7034``'s net read 409.9 ps in the round before its swap (sign-off
of the same wires in the closure run: 339.4 ps at the driver, the worst of
that net), and the round ended with 113 drivers over 256 ps where sign-off
found none over 320 ps. Its hold estimate at FF (-7.6 ps) was
likewise below sign-off's (+5.23 ps). Both differences were read, not
explained; the round's margins rest on sign-off's figures, not on its own.

Release bars
------------

After the run, ``signoff run --release`` ran at each level on the same
build folder, each with its own ``--out`` (the slice at four jobs, 18:06 to
18:21; the top at six, 18:07 to 18:33): **SIGNOFF PASS at cull_slice, 28
passed**, and **SIGNOFF PASS at cull_unit, 29 passed**, the ``record``
check among them (every figure within the specification's band of
``runs/signoff.csv``); lock, frozen, antenna, rebuilt and faults not
applicable, levels too at the slice. Their check lines follow the run's in
``runs/release_run_f04bc6a_signoff.txt``.

CI (``.ci/run``) passed on commit ae3bb23, whose build inputs are those
of f04bc6a, in a clean clone with an empty HOME: 7 of 7 steps in 10 min
30 s, beside the top's release check.
