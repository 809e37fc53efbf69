Layout run of commit 6cdb65b
============================

The second layout of both levels with the slice's triangle queue depth of
20 (outlines of commit 3fde889: slice 123.984 x 104.76 um, top 336.096 x
211.68 um), after the layout run of 012cffe failed sign-off at both levels
(run record "Layout run of commit 012cffe"). One ``make signoff THREADS=8``
from a clean worktree of commit 6cdb65b, with no ``build/`` folder, on the
15-core host, from 08:42:38. It built the slice with a new buffer level
under the vertex-cache entry clocks, and the top with its memory clock
buffers one strap pitch into the rows and the spine's three northmost rows
removed. The slice passed every check but the pending rows it no longer
needed. The top kept its M6 short, and its clock slew failed at one lockup
latch; the run was stopped at 12:10, during the top's sign-off, once those
results were read.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed (router 33,075 violations to 0 in fifteen passes, 1 h 3 min,
       beside a trial of the top on seven threads for most of it)
     - 08:42 to 10:13
   * - slice_signoff
     - **failed** on the pending rows alone: every item of ``electrical``
       passed, and each of its six slew rows failed as having nothing
       under it
     - to 10:34
   * - slice_cell_list, slice_scan_flush
     - passed
     - to 10:36
   * - slice sign-off again, the worktree at 8dcebcf (the slice's pending
       rows removed, no build input changed), same build
     - **SIGNOFF PASS**, 27 passed
     - 10:42 to 11:01

Commit 6cdb65b gives every vertex-cache entry's first clock buffer a level
of buffers: the 64 parents of split leaves that spanned more than 60 um got
250 buffers, each at the centre of a group of clones that spans at most
60 um (``clock_parent_levels`` in ``flow/scripts/clock_leaf_split.tcl``).
Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of 012cffe
     - This run
   * - Slew at SS, worst pin (limit 320 ps)
     - 357.1 ps, clone input of entry 45's clock; 9 pins over
     - 295.9 ps, ``_37855_/A1`` (a signal); 0 over
   * - Setup at SS, hold at FF
     - +20.36 ps, +3.35 ps
     - +13.23 ps, +6.83 ps
   * - Clock slew at TT (limit 60 ps), port skew at SS (limit 47.6 ps)
     - passed
     - 34.9 ps, 39.2 ps
   * - Power, drop
     - 31.15 mW, 0.41%
     - 31.23 mW, 0.41% VSS, 0.40% VDD
   * - Cell area, placed cells, wire
     - 6,207 um2
     - 6,266.2 um2, 36,240 placed, 384,066 um

On sign-off's parasitics at SS, read in OpenSTA on this run's database, the
entries' first buffers now drive their level buffers at 22 to 153 ps of
slew at the level buffers' inputs (``clknet_0_u_vertex_cache.g_entry[36]``
the worst, 82.7 um, four loads), and the level buffers drive the leaf buffers at
65 ps at most, against 126 to 357 ps on the 64 nets of 012cffe. There the
two worst nets carried 4.2 kOhm from the driver to their farthest clone,
against 2.4 to 2.7 kOhm on the others of the same length and layers (about
265 um each, mostly M4 and M5): the route's shape, not its layer or its
coupling, set the slew.

The bench ran its twelve runs with 4.000 triangles a cycle in the workload
and in each of its three other orders, 2.175 with nothing culled, latency
19, and 4.000 in the random and lookup-bound runs. Mutants: 30 of 30 caught,
control 19 of 20 (survivor: ``u_depth_wait_queue.send`` held at 1 in the
logic of ``zreq_qx``, as in release 1.1). Coverage 100% of lines and
branches. DRC: 258 rules on 36 of 143 windows.

Top
---

The top was built on the slice's views from 10:13 to 11:45. Commit 15e986a,
part of 6cdb65b, had removed the spine's three rows within 0.81 um of the
north edge, taking the short of 012cffe for a port buffer routed straight up
through the M6 supply pair under the north pins. The router ended at 2
violations after 51 passes (18,164 after the first, 51 min 18 s), both on
``axi_rdata[13]`` again. The shapes round its pin showed the cause:

- the pin (M7, x 173.440 to 173.472 um, y 211.28 um to the edge) stood
  0.056 um west of a VSS strap on M7 (173.528 to 174.072 um, up to
  211.208 um);
- the last M6 pair lies under the pins, VSS 210.969 to 211.257 um and VDD
  211.353 to 211.641 um.

So the pin could be reached neither on M6 nor along the strap on M7. The
pin script had taken the strap bands to start at the grid's offsets, which
place the straps' centre lines, so each band started half a strap width
(0.272 um on M7, 0.144 um on M6) before the script's idea of it, and the
0.3 um that pins keep from a band was 0.028 um on the west side of each M7
pair. At the die height of 209.52 um no M6 pair lay under the north pins,
and the router reached such pins from M6. Commit 3067f6d moves the bands to
where the straps are and takes the row removal back.

The top's sign-off, stopped after 13 minutes with these checks read, failed
``routing`` and ``lvs`` on that short and::

    fail slew/func/TT: 69.262 ps (at most 60), scan_lockup_2_1/CLK; 1 of 6837 pins over

``scan_lockup_2_1`` stood at (162.7, 133.9) um, halfway between the flop
before it in its chain and the one after, while the leaf that clocks it
(the flop before it takes the same net) serves order queue 3's registers
at (200, 50 to 60) um, about 100 um away. Its ``ir`` check passed every
drop (1.454% VDD, 1.405% VSS, from the voltage tables), with the memory
clock buffers one strap pitch into the rows, and failed only the pending
row of the VSS drop as stale. Its timing reports read setup +10.1 ps at SS and hold +5.1 ps at FF. Every other check that had ended passed:
placement, size, grid, structure, design, parasitics, electrical, slack,
corners, crossings, bench, equiv, coverage, macros, rtl, gatesim, power,
exceptions, constrained and sdc. DRC, mutants, levels and the record were
not reached, and nor were the run's later steps (hand-off, its checks,
scan flush, four-state and control clock runs on the netlists, flat
timing), which were stopped with it.

A trial of the top alone at commit 15e986a, on the slice views of the run
of 012cffe, ran beside this run's slice from 09:03 on seven threads, and was
stopped in detailed routing at 10:25 to give its cores to this run; it gave
no result.

Not run or not read: the congestion pictures were not drawn, and the top's
later steps were stopped (above).
