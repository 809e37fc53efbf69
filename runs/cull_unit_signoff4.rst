cull_unit: fourth sign-off run, first top routed to its end
===========================================================

``make signoff`` at commit 34ac6df, eight threads, from an empty build
folder, on the slice of the same run (``cull_slice_signoff6.rst``). The top
took 71 minutes from synthesis to GDS (22:47 to 23:58), and ``signoff run
signoff/cull_unit.toml -j 4 --record`` 40 minutes beside the hand-off views,
the scan flush and the four-state run.

Build
-----

- Tree step: 1,311 hold buffers, with the 13 ps margin on the core clock's
  data inputs and the slices' early data arcs at 0.855; worst hold +8.73 ps
  in the flow's estimate.
- Global route: before repair the flow's estimate read -120.5 ps of setup
  and -96.7 ps of hold at SS on ``u_hiz_buffer.entry_tag[10][2]``, whose
  capture clock passed a leaf buffer (``clkbuf_leaf_25_clk``) at 193.1 ps,
  while that net has five pins within 4.3 x 23.0 um and a short guide.
  Hold repair added 978 buffers at 409 endpoints. After the reroute: setup
  -37.3 ps (``u_hiz_buffer.closing[7]``), hold -8.8 ps at FF on a position
  input, margin included. The cause of the 193 ps was not found.
- Detailed route, to its end (``5_2_route.log``)::

      pass   0      1      2      3     4    5    6    7
      left   21573  4277   3588   148   5    1    1    0
      time   11:04  12:02  6:39   3:20  0:34 0:03 0:02 0:16

  34 minutes, peak 20.2 GB.
- ECO round: 2,328 cells changed flavour (2,306 faster, 119 slower).

Sign-off
--------

::

    SIGNOFF FAIL cull_unit (not signed off): 20 passed; failed: rtl, routing, drc, lvs, slack, clocks, record; open: electrical, levels

Every failed item of rtl, routing, drc, lvs and record is a pending row
written for the seventh build's unfinished routing, under which nothing
failed any more. The layout itself:

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Third run (commit 5fbb408)
   * - Router violations, DRC markers (slices merged), LVS shorts
     - 0, 0, 0
     - 8,485, 1,535, 458
   * - rtl check
     - passes (every register and macro input)
     - 1,739 registers and 480 macro inputs not proved
   * - Hold at FF
     - -6.59 ps, 27 endpoints (``u_hiz_buffer.entry_quad[12][1]`` into
       ``candidate_quad[3][1]``); +13.38 ps at SS
     - -10.71 ps at FF (position inputs), -10.05 ps at SS
   * - Setup
     - met at every corner in both modes
     - +10.3 ps at SS
   * - Port skew
     - 113.7 ps at SS on one of 583 port registers
       (``u_hiz_buffer.merge_data[7][13]``; limit 47.6)
     - passed
   * - Signal slew at SS
     - 186 pins over, worst ``input383/A`` 0.817 ns (a port's input buffer)
     - 178 pins over, worst 0.465 ns
   * - Clock slew at TT
     - 48.2 ps at most (passes)
     - 80.3 ps on 14 pins
   * - Static drop, power
     - 1.45%, 215.1 mW
     - 1.48%, 215.5 mW
   * - levels
     - open: the slice's run fails
     -

The position inputs, which missed by 10.7 ps, no longer appear among the
hold misses. The flat timing of both final netlists passed at SS (setup
+0.00 ps, hold +13.38 ps).
At FF the flat timing failed on the same hold miss (-6.59 ps in both
modes, TNS -92.15 ps); slice outputs into the top kept +16.7 ps and more.

The whole ``make signoff`` took 2 hours 48 minutes of wall time; its
largest process peaked at 20.7 GB resident (``/usr/bin/time -v``). The top's
DRC now runs in windows, and the machine's 32 GB of swap, which was on,
showed no use at any look (``free``). Steps: 13, of which three failed
(both sign-off runs and flat timing at FF); the cell lists, both scan
flushes, the four-state runs, the hand-off views and flat timing at SS
passed.
