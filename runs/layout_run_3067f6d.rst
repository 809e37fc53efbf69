Layout run of commit 3067f6d
============================

The top laid out again on the slice of the layout run of 6cdb65b (run record
"Layout run of commit 6cdb65b"), with the pins' supply strap bands
corrected. One ``SIGNOFF_SLICE_FROM=built make signoff THREADS=8`` from a
clean worktree of commit 3067f6d, from 11:45:54, with ``build/cull_slice``
linked to that run's slice. Commit 3067f6d changes no input of the slice
(``git diff 6cdb65b 3067f6d`` touches the top's pin and macro scripts and
config, ``scripts/signoff.sh`` and ``signoff/pending``), so the slice was
not built again, and its sign-off and checks ran again here. The run ended
``make signoff: 2 of 21 steps failed: unit_signoff handoff_timing`` at
13:56:29. Picture of the routed top: ``runs/cull_unit_routed_3067f6d.png``
(slices as their GDS cells); of the slice: ``runs/cull_slice_layout_6cdb65b.png``.

While it ran the worktree was moved, before the checks that read them, to
c797273 (the pin order written from this run's floorplan), 18ef0b1 (the
pending row of the VSS drop removed, after the run of 6cdb65b passed it) and
36dbc9b (the top's other pending rows removed, once this run's router ended
clean). None of the three changes a build input. The top's sign-off had
read ``signoff/pending`` at 18ef0b1 already, so its routing, DRC and LVS
checks failed their stale rows of the old short (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed: the slice of 6cdb65b taken as built
     - 11:45
   * - slice_signoff
     - passed, **SIGNOFF PASS**, 27 checks (same figures as in the run of
       6cdb65b)
     - to 12:08
   * - slice_cell_list, slice_scan_flush
     - passed
     - to 12:10
   * - unit_build
     - passed (router 18,075 violations to 0 in seven passes, 39 min 8 s;
       the flavour-swap round made 963 cells a flavour faster for setup and
       15 drivers of nets over 256 ps)
     - 11:45 to 13:29
   * - unit_signoff
     - **failed**, SIGNOFF FAIL, 23 passed; ``electrical`` and ``ir``
       failed on the layout, ``routing``, ``drc`` and ``lvs`` on stale
       pending rows alone; ``levels`` passed
     - 13:29 to 13:51
   * - unit_cell_list, floorplan_check (19 of 19 on the routed top), handoff, handoff_read,
       gds_read, view_arcs, model_accuracy
     - passed
     - to 13:41
   * - handoff_timing
     - **failed** on the same pin's slew at SS (333.8 ps); no unconstrained
       endpoint, setup +10.01 ps at SS, hold +3.20 ps at FF
     - 13:40
   * - unit_scan_flush, four_state_gates, control_clock_gates
     - passed (sixteen chains of 2,403 to 2,405 flops, 1,049 bits, no miss)
     - to 13:54
   * - flat_timing_SS, flat_timing_FF
     - passed: setup +4.73 ps at SS, hold +15.75 ps at SS and +0.45 ps at FF
       (``u_batch_dealer.slice_idx_valid[3]`` into slice 3's
       ``idx_valid_q``, shift mode)
     - 13:51 to 13:55
   * - four_state_rtl, control_clock_rtl
     - passed
     - 13:56

The top's short
---------------

Routing, DRC and LVS found nothing on the layout: no short, no open, no
routing rule (the M6 spacing and short of ``axi_rdata[13]`` and the M6 jog
of DRC are gone), DRC 258 rules clean, 0 of 44,096 nets open. Every north
and south pin stands at least 0.312 um and every west and east pin at least
0.295 um from the nearest strap of its layer (the pin order table against
the straps' real bands).

What failed
-----------

::

    fail slew/func/SS: 1 pins over; worst input407/A 0.3338 ns (at most 0.32)
    fail drop/VDD: 1.5884 % (at most 1.5), 10 mV at clkbuf_leaf_5_clk (134.46, 131.49)

``input407`` is the port buffer of ``idx_last``, whose pin is on the west
edge over slice 0 (y = 133.312 um). The buffer stands at the spine's west
edge, (125.55, 136.62) um, as the port buffers of the west pins do, and the
routed net carries 123.4 um of M6 over the slice and then 80.5 um on M3 to
M5 inside the spine before it reaches the buffer (M3 29.1, M4 20.8, M5
30.6 um). The port has no driver inside the block, so the ECO round's slew
pass has nothing to change. At TT the pin reads 288.9 ps and at FF
267.3 ps.

``clkbuf_leaf_5_clk`` is a BUFx8 of the register tree that the tree builder
put at the east end of its row (134.136 to 134.784 um, y = 131.49 um). The
row ends at 134.892 um, where hierarchical-Z bank 2's halo begins, and the
last VDD strap on M5 that feeds it lies at 130.032 to 130.152 um, so the
buffer's current runs 4 um along the rails; the memory clock buffers of the
run of 012cffe stood at such a row end too. The top of 6cdb65b, with its
own tree, read 1.454% of VDD drop; VSS reads 1.405% here (at ``u_slice1``).
Keeping clock buffers out of the row ends beyond the last strap beside the
banks has not been tried. An ECO that would move the buffer onto the straps
(commit 5cb7900, reverted) found no room: in the five rows from y = 130.95
to 132.03 um no run of fill between x = 125 and 135 um is wider than
0.54 um, against the buffer's 0.648 um, and the script stopped at its first
check (a scan flop at the new place).

Neither is fixed. Both stand in ``signoff/pending`` with these causes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (fdd59c5)
     - This run
   * - Top setup at SS, hold at FF
     - +11.96 ps, +5.01 ps
     - +10.01 ps, +3.20 ps (``idx_data[31]`` into its input register)
   * - Top clock slew at TT, port skew at SS
     - 43.8 ps, 38.1 ps (``clk``)
     - 32.1 ps, 34.7 ps (``clk``), 54.1 ps (``ctl_clk``, limit 95.2)
   * - Top power, drop (VDD, VSS)
     - 219.58 mW, 1.33%, 1.49%
     - 220.90 mW, 1.588%, 1.405%
   * - Top cells: synthesized, logic on the layout, placed
     - 38,668, 35,256
     - 38,668, 35,256, 42,943
   * - All levels' logic cells
     - 151,672
     - 158,232
   * - Top die, cell area, wire
     - 69,604 um2
     - 71,145 um2, 6,131.5 um2, 507,873 um
   * - SE pins checked (``scripts/se_checks.tcl``, flow's extraction)
     - 6,815 of 6,815
     - 6,815 of 6,815; worst SE setup +7,329.6 ps (SS), SE hold +153.9 ps
       (SS) and +89.9 ps (FF)

The slice's SE pins, on the slice of 6cdb65b: 7,914 of 7,914 checked,
worst SE setup +4,290.1 ps at SS, SE hold +114.1 ps at SS and +58.5 ps at
FF.

The top's GDS reaches past its north edge by up to 0.040 um (substrate pin
layer 3/251) and 0.023 um on M5, against 0.052 um on the layout of release
1.1 (``gds_read``).

Not run or not read: the congestion pictures were not drawn, and the
top's sign-off was not run again with the stale rows removed.
