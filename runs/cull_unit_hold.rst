cull_unit: hold after routing, and a hold ECO on the routed top
===============================================================

The third sign-off run (``cull_unit_signoff3.rst``) misses hold at FF and
at SS. This record shows where the misses come from, compares the slice's
timing views with the routed slice, and gives a hold ECO on a copy of the
seventh build's routed top (``5_route.odb``, after the flavour swaps). All
timing below is OpenSTA with sign-off's libraries for one corner, the
functional or shift constraints, and the layout's extracted parasitics,
unless it says otherwise. On the unchanged layout this gives sign-off's
figures: -10.71 ps at FF and -10.05 ps at SS with sign-off's SPEF, and the
same with the flow's own OpenRCX extraction (``5_4_eco.spef``), which also
gives sign-off's -11.04 ps in shift at FF and setup of +10.28 ps at SS.

What misses
-----------

The position inputs are only part of the FF misses. Endpoints under 0 ps,
by where their path starts:

.. list-table::
   :header-rows: 1

   * - Start of the path
     - FF, functional
     - SS, functional
   * - Position inputs (``pos_data``)
     - 11, -10.7 ps
     - 1, -3.8 ps
   * - Slice 1 outputs (``zreq_depth``, ``zreq_tiles``, ``zreq_tag``, ``zreq_greater``)
     - 7, -1.3 ps
     - 15, -10.0 ps
   * - Slice 0 outputs (``zreq_depth``)
     - 4, -1.4 ps
     - none
   * - Slice 2 outputs (``rec_data`` into order queue 2)
     - 11, -3.6 ps
     - none
   * - Top registers
     - 16, -3.8 ps
     - none
   * - In all
     - 49
     - 16

Shift mode is the same but for two more position inputs at FF (13, -11.0
ps). Of the 250 endpoints under 5 ps at either corner, 135 are scan shift
hops into SI pins and 20 are memory write data.

The slice outputs at SS
-----------------------

The views were the first suspect. They are not the cause, though they are not
what they seem either. ``write_timing_model`` writes one arc per output,
from the slice's late arrival with the constraints' derates and output load
set aside; written again from the routed slice with the derates removed, the
file came out the same. For ``zreq_depth[4]`` at SS and 4 fF the slow view
gives 390.6 ps (fall), where the routed slice itself reads 366.6 ps at the
earliest and 381.8 ps at the latest (no derate, ideal clock at the pin).
The top's constraints still derate the slice by 10% early, as for a block
with one view only, and that brings the arc in the top (4.26 fF there) to
351.8 ps.

Flat timing of both netlists, with the slice's SPEF on each instance, then
shows how far the view leaves the truth on this path:

.. list-table::
   :header-rows: 1

   * - Worst hold, slice outputs into the hierarchical-Z entries
     - SS
     - FF
   * - Top with the slice views (as sign-off times it)
     - -10.05 ps
     - -1.44 ps
   * - Flat, both netlists
     - -6.77 ps
     - -2.32 ps

So the views are within 3.3 ps of the flat result (pessimistic at SS,
0.9 ps optimistic at FF), and the miss is real. The 10% early derate on the
slice should stay while the views carry the late arrival: at 5% the view
would read this path about 16 ps better than flat timing at SS.

The miss is skew that routing adds on the capture side. Slice 1's request
registers sit at the early end of its tree (253.7 ps after its clock pin at
SS in the slice's own timing, where the top balances the midpoint of the
view's 215.7 and 329.4 ps), and its requests land in the hierarchical-Z
buffer's entry 0 registers, on a late branch of the top's tree behind clock
gate ``_66084_`` (578.3 ps at SS against the top registers' mean of 511.7
ps). Hold repair at global
route had left +2.09 ps there. The same path in the flow's own two-corner
session, first on the global-route estimate and then on the routed
extraction::

    global route  226.87 ^ u_slice1/clk    579.62 data arrival   565.44 ^ u_hiz_buffer.entry_depth[0][116]$_DFFE_PP_/CLK    2.09 slack
    routed        227.75 ^ u_slice1/clk    580.27 data arrival   578.33 ^ u_hiz_buffer.entry_depth[0][116]$_DFFE_PP_/CLK  -10.05 slack

The launch side moved 0.65 ps and the capture clock 12.9 ps, most of it at
the tree's root buffer (``clkbuf_0_clk`` 72.56 to 80.71 ps, its net 11.26
fF estimated and 14.52 fF extracted) and at the clock gate (53.85 to 57.03
ps). The loss scales with delay, so the same endpoints lost up to 9.8 ps at
FF, where they had more margin. Slice 1's outputs lost up to 16 ps at SS,
the other slices' up to 13 ps, but those had more to lose.

The position inputs at FF
-------------------------

For ``pos_data[91]`` the flow's constraints read -1.54 ps at global route
and -18.54 ps on the routed extraction. The port net was estimated at 24.30
fF and extracted at 14.55 fF, so the port driver's delay fell from 27.71 to
17.89 ps, and the capture register's clock came 7.6 ps later. Sign-off reads
-10.7 ps rather than -18.5 ps because it takes the reference pin for the
port budget at the mean arrival of this layout and corner, while the flow's
saved constraints keep the reference pin that the tree step picked. Over all
131 position capture registers, the loss from the global-route estimate to
sign-off's reading was 2.9 ps at the median and 12.9 ps at most.

The hold ECO
------------

``flow/scripts/top_eco.tcl`` is rewritten as a hold round on the routed
top, run by ``make cull_unit-hold-eco`` after the flavour swaps. It reads
the flow's extraction and the functional constraints afresh, and puts a
``BUFx2_ASAP7_75t_R`` in front of every core-clock endpoint under 5 ps at
either corner, in up to three passes, where setup keeps 40 ps. The kit's
delay cells are withdrawn, so the smallest buffer in the slowest flavour
that the cell list keeps serves instead. The row fill comes out, every
other cell is locked, the detailed placer places the new cells alone, the
rows are filled again, and the round stops if any old cell moved. Only the
cut nets lose their wires; global routing runs incrementally and the router
runs three passes, in which nets that kept their wires stay as they are.

On a copy of the routed top with three threads::

    == routed, before the ECO
    slow min worst -10.0 ps at u_hiz_buffer.entry_depth[0][116]$_DFFE_PP_/D
    fast min worst -9.6 ps at u_pos_input.capture_data[91]$_DFF_P_/D
    [INFO FLW-0991] ECO hold pass 1: 249 endpoints under 5 ps, 249 delay cells, 0 held back by setup
    [INFO FLW-0991] ECO hold pass 2: 13 endpoints under 5 ps, 13 delay cells, 0 held back by setup
    [INFO FLW-0991] ECO hold pass 3: 2 endpoints under 5 ps, 2 delay cells, 0 held back by setup
    max displacement           16.9 u
    [INFO FLW-0994] ECO: 264 delay cells at 257 endpoints; wires of 240 of 504 nets destroyed
    [INFO DRT-0199]   Number of violations = 9491.
    [INFO DRT-0199]   Number of violations = 8535.
    [INFO DRT-0199]   Number of violations = 8510.

The round took 64 minutes (peak 22 GB): about 3.5 minutes to time, insert,
legalise and fill, 11.2 minutes of pin access, and router passes of 22.7,
18.4 and 7.7 minutes. Each pass still walks the whole die, so the time
hardly depends on the number of nets. The ECO database was then extracted
in a session of its own (OpenRCX, 25 seconds) and timed one corner at a
time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (routed, flavour swaps)
     - After the hold ECO
   * - Hold, FF, functional
     - -10.71 ps, 49 endpoints
     - +4.76 ps
   * - Hold, FF, shift
     - -11.04 ps, 51 endpoints
     - +4.22 ps
   * - Hold, SS, functional and shift
     - -10.05 ps, 16 endpoints
     - +5.59 ps
   * - Hold, TT, functional
     - -7.96 ps
     - +5.68 ps
   * - Setup, SS, functional
     - +10.28 ps
     - +10.01 ps
   * - Router violations
     - 8,808 at the end of detailed routing
     - 8,510
   * - Router markers on the nets the ECO routed
     - 27 on the 240 old nets
     - 69 on all 504 (30 shorts)
   * - Pins over the slew limit at SS
     - 178
     - 182
   * - Cells added
     -
     - 264 BUFx2_ASAP7_75t_R

The ECO closes hold in both modes at both corners and costs 0.27 ps of
setup. It does leave 42 more router markers on its own nets, 26 of them
shorts. Two nets that it did not touch, driven by
``u_hiz_buffer.entry_quad[1][93]`` and ``u_hiz_buffer.row_depth[14]``, now
exceed the 320 ps slew limit at SS by 5.9 and 2.3 ps. Their wires are
unchanged, so the rise comes from the extraction around them, which was
not looked into. The whole layout's routing is unfinished in any case, but
these are new.

Repairing before routing instead
--------------------------------

The preferred fix is a pre-route margin on exactly these endpoints. The
measured losses from the flow's global-route estimate to sign-off's reading
give the margins that it would need: 13 ps at FF on the position inputs
and 16 ps at SS on slice 1's outputs (13 ps for the other slices'
outputs). The top's own registers were not measured. At 30 ps on every
data input the tree step's legaliser already failed (DPL-0036). A margin
this size on the position inputs alone may fit, but it was not built then,
since a rebuild from the tree step takes hours and the placement settings
are changing.

Not checked
-----------

- Sign-off was not run on the ECO database, and the final stage (fill,
  GDS, merged slices) was not run on it. DRC, LVS, antennas, equivalence and
  the cell-list check were not run; the router markers are the router's own
  count. The ECO's cells are of a kept flavour (R), so the SLVT share is not
  raised.
- The control clock's paths are left out of the ECO's selection, because a
  session with both corners mixes their latency. Sign-off had no hold miss
  on them, and none was checked after the ECO.
- The ECO reads the extraction of the router's database for the
  flavour-swapped one. The swaps change no wire, but the two were not
  compared net by net.
- After the trial, the script's comments were reworded and one unused
  variable removed.

What the build takes
--------------------

The build takes the pre-route margins rather than the ECO, since the ECO's
router passes walk the whole die (about an hour in the trial) and left new
markers on its own nets: ``TOP_PORT_HOLD_MARGIN = 13`` on the core clock's
data inputs (the largest loss measured on the position inputs), and the
slices' early data arcs derated to 0.855 in the flow's constraints (5% below
sign-off's 0.90, about 17 ps at SS and 7 ps at FF on the arcs above). Both
change hold repair only. Their effect is measured by the next build's
sign-off run, which is recorded on its own. ``make cull_unit-hold-eco``
stays as a stage outside the build for a routed top that still misses.
