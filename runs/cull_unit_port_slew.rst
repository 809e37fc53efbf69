cull_unit: slew on the port nets across the slices
===================================================

The release run (commit ffb0ebc) left 76 pins of the top over the 320 ps
slew limit at SS, the worst ``wire9163/A`` at 0.5285 ns. This record gives
the cause, the global-route trials that chose the fix, and the fix.

What the routed nets are
------------------------

``wire9163`` is the first cell on ``pos_data[8]``: the pin sits on M6 at
the die's west edge (x 0, y 150.46 um) over slice 0, the buffer at the
spine's west edge (x 123.26, y 138.65 um). A straight M6 track and a 12 um
drop would be about 135 um. Read from the release run's routed database
(``6_final.odb``), the net has 15.5 um on M2, 41.0 on M3, 111.7 on M4,
7.9 on M5, 59.4 on M6 and 43.5 on M7 (279 um), with 69 vias. Sign-off's
extraction (``parasitics/SS.spef``) gives it 51 fF and 6.2 kOhm from the
pin to the buffer's input, which at the specification's BUFx4 driver is the
0.53 ns that sign-off reads.

The detour is already in the global route: the release run's guide takes
the net down the 1.08 um strip between the die edge and the slice's
obstruction on M3, along the 2.1 um channel between slices 0 and 2 on M2
and M4, into the spine, round a memory column on M6 and M7, and back west
to the buffer. Counting the release run's guides, 119 of the 519 port nets
of the west and east edges have more than 20 um on M2 to M4. The global
router's M6 and M7 usage was 24% and 8% in all, so the tracks over the
slices are not what is short; the congestion is where the port nets land
beside the spine's first memory column, and the free strips beside and
between the slices are the cheapest way round it.

Global-route trials
-------------------

Each trial routes the release run's tree-step database (``5_1_grt.odb``)
again in a session of its own (OpenROAD, four threads, 50 rounds), and
counts the port nets of the west and east edges whose guides hold more than
20 um of M2 to M4. No trial had overflow at its end.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port nets over 20 um on M2 to M4
     - Port nets' guides (um)
     - Extra rounds
     - Total wirelength (um)
   * - The release run's guides (routed once more after repair)
     - 119
     - 52,121
     -
     -
   * - Same settings routed afresh (0.20 on M2 to M7)
     - 122
     - 52,180
     - 11
     - 612,529
   * - M6 and M7 at 0.0
     - 78
     - 45,215
     - 2
     - 591,173
   * - and the two channels at 0.95 on M2 to M5
     - 30
     - 45,747
     - 7
     - 591,959
   * - and the two channels closed (1.0)
     - 23
     - 46,300
     - 7
     - 592,888
   * - the same with 0.15 on M2 to M5
     - 20
     - 45,335
     - 6
     - 589,418
   * - M6 and M7 at 0.0, channels and edge strips closed
     - 12
     - 45,549
     - 4
     - 592,154
   * - the same through the flow's hook (``slice_grt.tcl``)
     - 14
     - 45,568
     - 4
     - 591,799

The last row is what the flow now does (``GRT_UPPER_ADJUSTMENT = M6-M7
0.0`` and ``TOP_GRT_CLOSE_SLICE_STRIPS = 1`` in the top's configuration):
M2 to M5 are closed to global routing over each slice's outline, reaching
half across the channels to the next slice and out to the die edge, and
kept open for two gcells on the side where the slice's pins face the spine.
The M2 to M4 adjustment stays at 0.20, where the router has converged.

In the closure run (top at commit 2f919bb, ``runs/closure_run.rst``),
built with this setting and with the drivers' upsizing inside incremental
global routing, sign-off read no port net across a slice over the slew
limit; four pins stayed over, all driver outputs (worst 395.5 ps).
