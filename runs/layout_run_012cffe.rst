Layout run of commit 012cffe
============================

The first layout of both levels with the slice's triangle queue depth of 20
and the outlines sized for it (slice 123.984 x 104.76 um, top 336.096 x
211.68 um, commit 3fde889). One ``make signoff THREADS=8`` from a clean
worktree of 012cffe, with no ``build/`` folder, on the 15-core host, from
00:14:49. Sign-off failed at both levels, on four causes that the new
outlines brought out. Commit 495fd8e carried a fix for each, and the last
section gives what the runs after it showed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed (router 30,329 violations to 0 in six passes, 50 min 1 s)
     - 00:14 to 01:36
   * - slice_signoff
     - **failed**, 26 passed, ``electrical`` failed (setup +20.36 ps, hold
       +1.53 ps at SS, 31.15 mW, drop 0.41%)
     - to 01:57
   * - unit_build
     - passed, but the router ended at 2 violations after eleven passes
       (18,080 at the first, 47 min 11 s)
     - 01:36 to 03:09
   * - unit_signoff
     - **failed**, 23 passed, ``routing``, ``ir``, ``drc``, ``lvs`` and
       ``levels`` failed (setup +13.57 ps, hold +5.34 ps, 220.54 mW)
     - 03:09 to 03:38
   * - floorplan_check
     - **failed** on the pin order (below), 18 of 19 passed
     - 03:09
   * - cell lists, scan flushes, hand-off views and their checks, four-state
       runs on the netlists, control clock runs, flat timing at SS
     - passed
     - to 03:40

The bench ran its twelve runs of 012cffe (release 1.1's set) at both levels
and passed, with 4.000 in the workload, 2.175 with nothing culled, latency
19, and 4.000 in the random and lookup-bound runs.

Slice: clock slew at the entry clocks' clones
---------------------------------------------

::

    fail slew/func/SS: 9 pins over; worst clkbuf_2_2_0_u_vertex_cache.g_entry[45].entry_clock_split_2/A 0.3571 ns (at most 0.32)

All nine pins are inputs of the clones that split the leaves of vertex-cache
entries 45 and 51. Each entry clock is one BUFx12 driving the 13 to 17
clones of its leaves over 100 to 130 um (half-perimeter), and the 64 entries
read 104 to 357 ps at SS for about the same span, so the routes decide it.
Entry 45's net carries 57 fF (40 fF of it coupling) and runs long on M2. The
same net read in OpenSTA with sign-off's parasitics gave 357 ps with the
BUFx12, 351 ps with its SL flavour and 338 ps with a BUFx24 of the SL
flavour, so no driver swap can close it. The same two entries also set the
slice's hold minimum (+1.53 ps at SS, +3.35 ps at FF), since their registers
are clocked late.

A first fix kept the tree builder's double spacing on the 64 entry clocks
through global routing (commit 651d15a, run started at eb7ba71). Global
routing then took 30 min 37 s instead of a few minutes, usage rose from
49.9% to 54.6%, and the router dropped the rule on 34 of the nets to reduce
congestion. The run was stopped in the repair after global routing, 57 min
in. Commit 495fd8e puts the same double spacing on these nets just before
detailed routing, so that global routing runs as before.

Top: short at the north edge
----------------------------

::

    fail shorts: 1 shorts: VDD to axi_rdata[13] on M6 at 173.446 211.357 um
    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (173.41, 211.35) in cull_unit, (173.48, 211.35) in cull_unit

The north pins are M7 shapes from y = 211.28 um to the edge. The top's M6
supply pairs run every 5.4 um from an offset of 0.513 um, and at the new
height one pair lies at 211.113 to 211.785 um, under the pins. The router
reached ``axi_rdata[13]`` with an M6 jog inside that pair and could not
clear it (the two violations it ended with). At the old height of 209.52 um
the nearest pair ended 3 um below the pins. Commit 495fd8e starts the pairs
at 2.7 um, 3.1 um clear of the north pins and 2.7 um of the south ones, and
the west and east pins skip the moved bands. That cleared the short but
raised the drop at the slices' supply points (below), and commit 044394e
puts the offset back, so the short is still open.

Top: VSS drop at two memory clock buffers
-----------------------------------------

::

    fail drop/VSS: 1.5251 % (at most 1.5), 9.61 mV at memory_clock_buffer_5 (189.027, 103.68)

The worst nine points of the die lie within 1.2 um of (188.8, 103.68), at
the east end of a spine row beside the register file of order queue 2. Its
two clock buffers stand there, on one rail, where the memory's halo cuts the
rails off from the M5 straps to the east. The next worst point is 1.40%
(``u_slice1``), and VDD reads 1.45%. Commit 495fd8e places every memory
clock buffer one M5 strap pitch (5.4 um) from its pin, into the rows.

Pin order
---------

::

    FAIL pin_order: pin_order.rst; unparsed lines 0; moved 491

``doc/pin_order.rst`` was written from release 1.1's routed top, and the new
outline moves every pin. It is written again from the next layout.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (fdd59c5)
     - This run
   * - Slice synthesized cells, die
     - 31,824, 12,653 um2
     - 33,559, 12,989 um2
   * - Slice setup, hold
     - +18.52 ps, +5.18 ps
     - +20.36 ps, +1.53 ps
   * - Top setup, hold
     - +11.96 ps, +5.01 ps
     - +13.57 ps, +5.34 ps
   * - Slice, top power
     - 30.94 mW, 219.58 mW
     - 31.15 mW, 220.54 mW
   * - Top drop (VDD, VSS)
     - 1.33%, 1.49%
     - 1.45%, 1.53%
   * - Top die
     - 69,604 um2
     - 71,145 um2

After the fixes
---------------

A trial of the top alone at commit 87bdae8 (the fixes of 495fd8e, the
order runs in the bench), on the slice views of this run, with
``make cull_unit-place cull_unit-late`` at eight threads and ``signoff
run`` at six jobs: the router went from 17,784 violations to 0 in four
passes (43 min 2 s), and routing, DRC and LVS passed with no short. Setup
was +11.11 ps at SS and hold +5.52 ps at FF. Its first sign-off counted no
power for the slices, since the trial had no slice sign-off report, and its
drop figures are void. With this run's slice report put beside it, ``signoff
run --only power,ir`` read 220.31 mW and::

    fail drop/VDD: 1.5586 % (at most 1.5), 9.82 mV at u_slice3 (273.924, 52.38)
    fail drop/VSS: 1.6224 % (at most 1.5), 10.2 mV at u_slice3 (274.116, 52.38)

against 1.45% and 1.53% in this run, so the moved M6 pairs feed the slices
worse, and commit 044394e takes them back. Whether the memory clock buffers'
new place removes their hot spot at the old offset has not been run.

The slice with double spacing on its 64 entry clocks before detailed
routing (``make signoff`` at 495fd8e, from 03:41:45) routed much more
slowly than this run: 30,454 violations after the first pass, which took
27 min 48 s against 13 min 20 s, then 9,898, 9,578, 1,224 and 350, and 0
after 2 h 57 min (beside the top trial for most of it). Its sign-off failed
on the same pins, worse::

    fail slew/func/SS: 8 pins over; worst clkbuf_2_2_0_u_vertex_cache.g_entry[45].entry_clock_split_2/A 0.3611 ns (at most 0.32)

The spacing did not lower the slew, so coupling is not what sets it, and
the rule is taken out again. The cause left is the length and layer of the
entry clocks' routes. The run was stopped after the slice's checks, since
its top carried the M6 offset already found wrong.

.. list-table:: Top drop, static, at the workload's power
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - This run (M6 offset 0.513 um)
     - 1.45% at ``u_slice1``
     - 1.53% at ``memory_clock_buffer_5``
   * - Trial of 87bdae8 (M6 offset 2.7 um, buffers moved)
     - 1.56% at ``u_slice3``
     - 1.62% at ``u_slice3``

Not run or not read: the congestion pictures were not drawn. The run's
last steps (flat timing at FF, four-state and control clock runs on RTL)
passed, and ``make signoff`` ended with 3 of 21 steps failed:
slice_signoff, unit_signoff and floorplan_check.
