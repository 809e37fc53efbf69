cull_unit: converging global placement
======================================

The top's global placement had diverged in every run and was reverted to its
best snapshot near 19% overflow, which detailed placement then legalised.
Floorplan and global placement ran again on the seventh build's netlist and
the routed slice's views, on four threads, with the hook and settings of this
record. Each trial was judged by the placer's overflow and wirelength trace
and by the cell positions of the placement it wrote. The trials that
converged were then legalised and timed by the flow's own report.

Cause
-----

With the settings of commit 470c031 (target 0.80, timing-driven) the placer
runs smoothly to about 20% overflow and then falls apart within 20
iterations::

     330 |   0.2277 |  3.502265e+05 |   +3.07% |  4.38e-06 |
     340 |   0.1990 |  3.891942e+05 |  +11.13% |  6.44e-06 |
     350 |   0.1788 |  4.299004e+05 |  +10.46% |  9.45e-06 |
     360 |   0.2453 |  5.728534e+05 |  +33.25% |  1.38e-05 |
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.058428, HPWL increase: 45.1375%.
    [WARNING GPL-0999] Revert to iter:  340 overflow: 0.193 HPWL: 384912087

The snapshot it reverts to has 735 cells over the slices and 643 over the
memories. Among them are 129 of the position and index capture registers,
spread over slice 0 from x 3.5 to 121 um on the lines from their pins to the
spine, so the placement record was right about where they sat. They were not
the cause, though. With every west and east port buffer, and on the west its
register, held at the spine's edge level with its pin, no cell sat over a
slice and the placer still diverged at the same point (iteration 360,
reverted to 338 at 0.191). Slower penalty growth (``MAX_PLACE_STEP_COEF``
1.03) only moved the break to about iteration 600, at the same penalty of
about 1e-5, and the wirelength-only placer broke at iteration 360 as well.

The run with the port bands was let go past the divergence
(``-disable_revert_if_diverge``) and compared its positions at iteration 345
with those at the break, some 20 iterations later. By then 9,132 cells had
moved more than 20 um: whole groups of the spine's southern half were thrown
to the die's south edge (1,799 cells below y = 1 um, against 127) and out
over slices 2 and 3. At targets of 0.70 and 0.65 the
same break was not caught, because overflow had never fallen below 0.2:
overflow went back up to 0.82 and the wirelength to 8.3e6 um, more than 20
times the converged figure, and both runs were stopped.

This reads as a property of the floorplan rather than of the netlist. The
placer counts a fixed block at exactly its target density, and the spine,
88 um wide, is flanked by two slices 122 um wide in which there are no rows.
Cells pushed off the spine's edge meet no counter-force over a slice, and
once the density penalty dominates, the pressure inside the spine drives
them out onto the slices. Overflow then rises instead of falling.

Fix
---

A pre-placement hook (``top_place.tcl``) fences every movable cell into the
spine while global placement runs, and a post-placement hook lifts the fence
again before legalisation. Inside a fence the placer counts only the fence's
own members as obstacles and takes no account of rows, so the memories and
tap cells join the fence, and the row-free strips inside it (macro halos, the
gaps between stacked memories, the die's south edge, 40 strips of 1,295.5
um2) are blocked while it runs. Without the strips it counted about 13% more
room than the rows hold.

The ports are buffered in the hook, with the flow's own port buffering off,
because buffers added after the hook would not be in the fence. The flow's
removal of the synthesis buffers still follows the hook, and in a first
version it took all 435 port buffers out again (``Removed 3860 buffers``
against 3,425). Each port buffer is now held in the free row spot nearest its
pin until the fence is lifted, since held cells are not removed. Marking them
dont-touch instead stopped timing-driven repair::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_in[9]

With the fence the placer converged in all ten trials, at 0.68 and 0.80,
one of them with the timing-driven mode off. The final run::

     350 |   0.1426 |  3.813178e+05 |   -0.56% |  1.54e-05 |  (spine)
     360 |   0.1206 |  3.799866e+05 |   -0.35% |  2.27e-05 |  (spine)
     370 |   0.1009 |  3.794368e+05 |   -0.14% |  3.35e-05 |  (spine)
     371 |   0.0991 |  3.793469e+05 |          |  3.62e-05 | spine
    [INFO GPL-1016] Region 'spine' placement finished at iteration 371
    [INFO GPL-1004] Minimum Feasible Density        0.6000 (cell_area / free_area)
    [INFO GPL-1007]     - For 90% usage of free space: 0.6883

The port registers need no help once the fence is there: the position
registers end at the spine's west edge by themselves (median x 124.2 um, all
within 7 um of the edge), so the bands of registers were dropped.

The target density is now 0.68, the share of the spine's free rows that the
seventh build's cells took after routing. The specification derives it
(section "Floorplan", "Placement density"). The placer reports the fence's
free area as 9,219 um2 against 9,778 um2 of free rows, mostly because it
also subtracts the two channel blockages between the slices (527 um2), which
lie outside the fence, so its own figures are about 5% conservative.

Results
-------

Worst setup is the flow's placement report at SS (placement parasitics,
ideal clocks), after its repair and detailed placement. Times are the global
placement step on four threads. The machine was shared with other jobs
throughout, and the last two rows ran at the same time.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Final overflow
     - HPWL (um)
     - Legalised HPWL (um)
     - Worst setup
     - Step time
   * - Commit 470c031, 0.80
     - diverged, reverted to iteration 340
     - 0.193
     - 384,912
     - 392,341
     - -1.8 ps
     - 174 s
   * - Port bands, no fence, 0.80
     - diverged, reverted to iteration 338
     - 0.191
     - 360,940
     - not run
     - not run
     - 134 s
   * - Fence, 0.80
     - converged at iteration 363
     - 0.0993
     - 362,280
     - 373,287
     - +33.1 ps
     - 193 s
   * - Fence, 0.68 (this record)
     - converged at iteration 371
     - 0.0991
     - 379,347
     - 388,432
     - -6.7 ps
     - 194 s

Legalisation moved cells 1.8 um on average and up to 126.4 um from the
reverted snapshot, and 0.2 um on average and up to 9.0 um from the fenced
placement. Hold at FF before any repair was -25.9 ps (TNS -7,293 ps) before
and -26.5 ps (TNS -4,836 ps) after. The worst setup at 0.68 is on the
survivor merge (``queue_valid1``, TNS -11.9 ps). Over the fenced trials that
were timed the worst setup spread from -18.1 to +35.0 ps. In three pairs that
differ only in the target, 0.80 came out ahead twice (by 24 and 40 ps) and
behind once (by 25 ps), so the placement estimate gives 0.80 at most a small
edge. 0.68 stays for the room it leaves, and it is one setting to change if
the routed timing says otherwise. The floorplan check passes 18 of 18 on the
new placement, and ``signoff run --early`` on it passes lock, placement,
exceptions, constrained and sdc.

Not done
--------

The new placement has not been taken through scan, the clock tree or
routing, so its effect on the hold buffers at the position inputs and on the
detailed router's violations in the channels is not measured. The
routability mode was not tried with the fence. No picture is kept: at the
scale of the layout pictures the slices are drawn over any cell that lies on
them, and the difference does not show.
