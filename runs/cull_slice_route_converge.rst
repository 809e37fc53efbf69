cull_slice: detailed routing on M2 to M5 run to its end
=======================================================

Until the third build the slice's router stopped after two passes
(``DETAILED_ROUTE_END_ITERATION = 1``), because it did not converge: the
spread build left 42,022, 18,473, 17,346, 10,589 and 9,013 violations after
five passes of about 20 minutes, and the third build 30,952 and 10,556 after
two. Global route predicted none of it (no overflow, 47.8% of the derated
tracks).

Where the markers lie
---------------------

The third build's 10,556 markers were mapped and the cells' share of the rows
in 10 um squares (``flow/scripts/utilization_map.tcl`` on the router's
database). The markers follow the map: squares at 38 to 40% hold none, squares
at 75 to 86% hold 300 to 700 each (correlation 0.70 with utilization, 0.72
with the number of flops, 0.48 with the number of pins)::

    square (x, y)   cells   pins   flops   markers
    (100, 60)       83.3%   1591    134      709
    (110, 60)       81.0%   1685    137      692
    (110, 50)       83.7%   1478    164      466
    (110, 20)       38.0%    907     53        0
    (100, 30)       38.3%    859     56        1

The squares were not that full when placed. The third build's placement read
a mean of 45.5% over the squares of the logic (95th percentile 60.0%, max
64.4%), and its tree step 57.2% (81.8%, 86.2%). In the densest field
(x 90 to 120 um, y 50 to 80 um), what the steps after placement added on a
trial placement: the flops' swap for scan flops 82 um2 (SDFHx1 is
a quarter wider than DFFHQNx1), the clock trees' buffers and moved clock gates
71 um2, hold buffers 8 um2, in squares of 900 um2 of rows.

Changes
-------

- The flops are swapped for their scan twins before global placement
  (``flow/scripts/scan_swap.tcl``, sourced in ``slice_place.tcl``), so the
  placer spreads them at their real size. The scan step then only stitches.
- Global placement aims at its lower bound plus 2% of the remainder, without
  padding. With one site of padding either side the placer's lower bound was
  0.67 against 0.57 without it, and it packed the flop-dense squares instead
  of the whole core. Detailed placement keeps its one site either side.
- The field beside the southern east pins starts at 75% of the target, not
  50%. At 50% over the whole pin span (a trial) the field sat at 30 to 40%
  and pushed the logic into the vertex cache, which rose to 82%.
- The M5 straps stand 5.4 um apart instead of 2.7 um. Each strap joins every
  rail of its net by a via stack through M3 and M4.
- The scan chains are stitched again along the built tree, which removed
  about 5,200 hold buffers (``cull_slice_scan_tree.rst``).

Trials
------

All at four threads on the committed RTL, from synthesis through the tree
step:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement: mean, 95th pct, max
     - Tree step: mean, 95th pct, max
     - Router (end of pass 1, 2, 3, 4)
   * - Third build (sign-off layout)
     - 45.5, 60.0, 64.4%
     - 57.2, 81.8, 86.2%
     - 30,952, 10,556 (stopped)
   * - No padding in global placement, target lower bound + 2%
     - 45.4, 57.6, 59.5%
     - 53.3, 74.8, 84.6%
     - not routed
   * - The same with scan flops placed, field held at 50% to y 90 um
     - 50.6, 64.7, 69.3%
     - 53.4, 73.0, 81.8%
     - 33,559, 14,778, 13,573, 2,808 (stopped)
   * - The same without the field
     - 50.7, 58.0, 61.2%
     - 53.6, 67.2, 83.9%
     - not routed
   * - Field at 75% to y 47 um, straps at 5.4 um (committed)
     - 50.8, 60.1, 64.7%
     - 53.8, 65.9, 81.6%
     - see the build below (commit 34ac6df)

The third trial's four passes took 8.9, 9.3, 8.3 and 5.8 minutes on eight
threads. After its fourth pass 2,808 markers were left, nearly all in the
vertex cache (x 30 to 70 um), the densest part of that trial.

The build
---------

``make signoff`` at commit 34ac6df, on eight threads, from a clean build
folder: synthesis, placement (3 minutes), scan, the tree step (578 hold
buffers), global route (no overflow; setup +9.78 ps, hold +10.05 ps in the
flow's estimate), then the router to its end. Violations after each pass
and its time (``5_2_route.log``)::

    pass   0      1      2      3     4    5    6    7    8 ... 60
    left   22932  6434   5807   423   62   19   18   18   3 ... 3
    time   6:51   7:47   5:59   3:11  1:05 0:41 0:14 0:14 0:21 ... 0:51

The router took 34 minutes (peak 16.6 GB) and ended after pass 60 with
three markers, all of one kind, stuck from pass 8 on::

    violation type: Metal Spacing
        srcs: inst:u_position_store.g_bank\[2\].u_bank.u_macro net:u_position_store.g_bank\[1\].u_bank.read_data\[0\]
        bbox = (17.7760, 44.3040) - (17.8000, 44.3520) on Layer M4

and the same at the two other bank boundaries. Each bank's lowest pin
(``rd_out[0]``) lies 48 nm above its lower edge, and the banks abutted, so
the router's landing on that pin reached the obstruction of the bank below.
The banks now stand 0.144 um apart (three M4 tracks; commit 78741f3). The
flow's ECO round after routing read setup +10.3 ps and hold +7.3 ps on its
own extraction and changed the flavour of 11 cells.
