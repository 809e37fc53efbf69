cull_slice: placement spread over the core
==========================================

The first sign-off layout was placed at a target density of 0.62, so the
placer packed the logic into 63% of the core and left the rest empty. After
scan, the tree and 4,039 hold buffers the squares beside the east pins were
about 95% full, and detailed routing left 11,247 violations after two passes
of 25 minutes. This run rebuilds the slice from the current RTL (commit
1524b20 and the hook of 1e141d7) with the logic spread over the whole core.

Settings
--------

The target density is now the lowest feasible one plus a tenth of the rest
(``PLACE_DENSITY_LB_ADDON = 0.10``), and every cell keeps one site free on
either side in global and detailed placement. The padding is what makes the
difference. A second run with the same density rule (addon 0.20) but without
the global padding placed at a target of 0.626 and failed global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              263593        162560           61.67%             3 /  0 / 181
    M3              366198        245940           67.16%             0 /  3 / 339
    M4              288315        146065           50.66%             5 /  1 / 553
    M5              264368        101643           38.45%             1 /  3 / 310
    Total          1182474        656208           55.49%             9 /  7 / 1383

With the padding the placer worked to 0.659 (utilization with padding
60.8%), and global routing had no overflow on any layer::

    M2              263678        143264           54.33%             0 /  0 /  0
    M3              366198        212714           58.09%             0 /  0 /  0
    M4              288315        128423           44.54%             0 /  0 /  0
    M5              264368         67426           25.50%             0 /  0 /  0
    Total          1182559        551827           46.66%             0 /  0 /  0

A third run built the clock tree with ``-balance_levels`` and gave the same
tree to the picosecond (skew 186.42 ps, 5,617 hold buffers), so it was
stopped and the option is not used.

Hold repair
-----------

Hold is now repaired to 10 ps, since 20 scan hops of the first sign-off run
missed hold by up to 7.7 ps after repair to 6 ps. The tree stage then added
5,617 hold buffers and global route 805 more, nearly one for each scan hop.
Register clock arrivals at SS run from 234 to 295 ps, with group means between
256 ps (index FIFO entries) and 281 ps (vertex reference).

Second repair round
-------------------

The flow repairs slew and timing once at global route, then repairs hold,
legalises and routes the touched nets again. Its own estimate ended at
+0.03 ps, but on the new routes the index FIFO's head paths were at
-106.5 ps (a buffer with 16 loads and a NAND2x1 each driving 250 ps slews
across the spread mux tree). A second round of slew and setup repair on the
new routes, without hold repair, was added after the flow's own
(``flow/scripts/grt_repair_again.tcl``)::

    == before the second round
    worst slack max -106.48
    worst slack min 8.87
    tns max -1262.98
    == after the second round
    worst slack max 0.85
    worst slack min 3.96
    tns max 0.00

Results
-------

Figures from the flow's own reports with its constraints (scan inputs free),
both corners, placement or global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area
     - Utilization
     - Worst setup
     - Worst hold
     - Hold buffers
   * - Placement
     - 6,224 um2
     - 51%
     -
     -
     -
   * - Clock tree
     - 7,013 um2
     - 58%
     - -0.8 ps
     - +8.9 ps
     - 5,617
   * - Global route, second round
     - 7,484 um2 (before the round)
     - 61%
     - +0.9 ps
     - +4.0 ps
     - 6,422

The placement of this run is in ``runs/cull_slice_place.png``.
