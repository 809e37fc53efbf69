Integration notes for the cull unit
===================================

The cull unit is one hard block per graphics cluster, 336.096 x 211.68 um,
placed between the front end (vertex shading) on its west side and triangle
setup on its east side. It runs on the cluster's 1.05 GHz core clock and
takes its control port on a 525 MHz clock that it makes itself from the core
clock. Inside it are four hardened ``cull_slice`` partitions and the top's
own logic. The ports and registers are specified in *Interface of the cull
unit*, and the design in *Specification of the cull unit*.

The block is signed off at both levels: the release run of release 1.1
(``make signoff`` at commit fdd59c5, run record "Release run of commit
fdd59c5 (release 1.1)") ended with SIGNOFF PASS at ``cull_slice`` and at
``cull_unit``, and the project's own checks passed, the view arcs after a
correction of that check alone. Figures below that name another run come
from the earlier layouts of release 1.0 (f04bc6a) and 1.0.1, and are kept
where the new run did not measure them again.

The views described here are those that the flow now writes. They were
written and checked on a second build of the release layout, whose routers
and sign-off gave the release run's figures (run record "Hand-off views:
causes and fixes on the layout of release 1.0"). That work found up to
417.9 ps of slew at 57 of the slices' inputs on the signed-off top, which
neither sign-off run judged, so the next release changes the top's layout
and its views will come from that layout. Every view and table named here
is written again by ``make handoff`` from whatever database is current, so
a rebuilt block brings its own figures.

Views handed over
-----------------

``make handoff`` collects the views of both levels under ``build/handoff``,
one folder a level. The slice's views are the ones the top was built and
timed with. Chip integration needs the top's.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
     - ``cull_unit``
     - ``cull_slice``
   * - GDS
     - Final stage of the flow
     - Layout with the four slices merged in
     - Layout
   * - LEF
     - ``write_abstract_lef`` on the routed database, the top's supply pins
       and obstruction edited after it
     - Signal pins on M6 and M7, supply pins on the M9 straps under the feed
       points and at the M6 and M8 strap ends, obstruction over the outline
       on M1 to M9
     - Signal pins on M4, supply pins on the M5 straps, obstruction on M1 to M5
   * - Liberty
     - ``write_timing_model``, one corner a session, with the routed SPEF,
       then the clock tree path arcs and input slew limits written in
     - Late and early views at SS, TT and FF, functional mode
     - Late and early views at SS, TT and FF, functional mode
   * - Netlist
     - Final stage
     - Verilog with scan, slices and memories as instances
     - Verilog with scan
   * - SPEF
     - OpenRCX in the final stage
     - Top level only
     - Whole slice
   * - SDC
     - Each mode's constraints read on the routed database at each corner and
       written out
     - ``cull_unit_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typical`` and ``fast``
     - ``cull_slice_MODE_CORNER.sdc``, the same six
   * - Tables
     - Generated from the routed database
     - Clock insertion delay, pin order
     -

The memories are the kit's placeholder macros (``fakeram_256x64``,
``fakeregfile_128x64``, ``fakeram7_128x64``). They have an abstract and a
typical timing view but no layout, so the GDS holds them as empty cells.
The GDS merge reads the slice's layout after the kit's cells, so in the
top's GDS the cells under ``cull_slice`` hold every shape twice, with the
same geometry.

The SPEF is the one extraction that the kit's rule set gives, so every
corner's timing uses the same parasitics. It is sign-off's extraction: in
the second build of the release layout, each level's SPEF was identical to
sign-off's SS, TT and FF files but for the date line.

The mode constraints of the repository source the sign-off's port budget
helpers, which pick the register clock pin nearest the mean clock arrival
as the reference of every port delay. The hand-off SDC files are written
after those helpers have run, so each port delay names its reference pin
and the files read in any STA without the helpers. The flow's own
``6_final.sdc`` holds its repair constraints, not a mode's, and is not
handed over.

Checks of the views
-------------------

``make signoff`` runs these checks after ``make handoff``, each with a
self-test that feeds it a broken copy and must see it fail. The results in
the table are those of the views written on the second build of the release
layout, where the slices' views carried the input limit and the top's layout
was that of release 1.0. The release run of commit 073da82, whose top was
built on those views, gave the results after the table.

.. list-table::
   :header-rows: 1

   * - Target
     - What it reads and requires
     - Result
   * - ``cull_unit-handoff-read``, ``slice-handoff-read``
     - Each level's LEF alone with the kit's technology LEF: size, signal pins
       against the routed database, supply rectangles on supply metal, every
       feed point inside a port of its rail (top), every M5 strap a pin
       (slice), no obstruction past the outline; each Liberty view's arcs
     - Pass at both levels (top: 491 signal pins, 408 feed points; slice:
       410 signal pins, 44 straps)
   * - ``cull_unit-gds-read``, ``slice-gds-read``
     - Each level's GDS against its LEF and database: top cell, box, layers,
       pin labels, every macro and slice reference at its instance's place and
       orientation, the slice's cell against its own GDS; empty memory cells
       named
     - Pass at both levels. The top's layout reaches 0.023 um past the
       north edge on the layout of commit 767a359 (reported, section "Pins
       and abutment")
   * - ``view-arcs``
     - Every port's arcs at every corner, ports without arcs only by a listed
       reason, AXI4-Lite arcs against ``clk``, clock tree path arcs equal to
       the session's measured latency within 1 ps, early views' clock-to-output
       delays no later than the late ones', output slews in both positive and
       growing with the load, every other arc equal
     - Pass at both levels and corners
   * - ``model-accuracy``
     - Each view in a wrapper against the netlist with its SPEF, the same
       constraints, every port's setup, hold, latest and earliest
       clock-to-output, within 2% or 3 ps, whichever is larger (at 4 fF on
       every output; since commit e5bc466 at 0, 4 and 16 fF)
     - Pass, no outlier; worst difference -4.2 ps in the slice and -7.3 ps
       at the top, each within its own port's limit
   * - ``handoff-timing``
     - OpenSTA on the top's netlist, SPEF, the slices' late views (setup) and
       early views (hold) and the hand-off SDC of each mode and corner: no unconstrained endpoint,
       setup and hold met, no pin over 320 ps at SS
     - Fails on slew: 57 slice inputs over 320 ps at SS, worst 417.9 ps at
       ``u_slice3/pos_data[66]``. No unconstrained endpoint in either mode;
       setup met; hold +9.34 ps at SS and +5.23 ps at FF

In the release run of commit 073da82 (``runs/release_run_073da82.rst``) the
read-back, GDS, view arcs and hand-off timing passed: no pin over 320 ps
(worst 297.5 ps at SS), no unconstrained endpoint, hold +6.04 ps at SS and
+1.11 ps at FF. Model accuracy failed on the top's ``surv_data[26]``, whose
early view read 8.47 ps early at FF against a limit of 8.34 ps. The error
grew with the chip's load (no outlier at 0 fF, up to 25.6 ps at 16 fF),
because write_timing_model's tables leave out the resistance of the block's
wire in front of the chip's load.

Since commit e5bc466 the flow writes every clock-to-output table itself
from arrivals measured at each load (section "Timing model"), and the model
accuracy check compares at 0, 4 and 16 fF. Views written that way on the
073da82 run's layouts passed it at every load, level and corner with no
outlier; every clock-to-output figure was within 2.4 to 3.0 ps of the
netlist's at all three loads (``runs/view_tables_073da82.rst``). The views
of a release come from its own run.

Timing model
------------

Every input ends at a register and every output comes from one, so the
Liberty views have no combinational arc. Each input has setup and hold arcs and each output a
clock-to-output arc, all against the rising edge of ``clk``. The views were
written with the functional constraints less the input driving cell and the
output load, because write_timing_model would count both into every arc.
Each view also limits the slew at every input to the kit's 320 ps, which
write_timing_model leaves out.

The clock-to-output tables are not write_timing_model's: the view's session
sets 0, 2, 4, 8, 16, 32 and 64 fF on every output in turn, reads the
parasitics again, and takes each port's latest and earliest arrival of each
edge and its slew there. A timer reads an output's table at the chip's load
plus the pin's capacitance (the block's wire to the port), so each table is
indexed at that capacitance plus each load, and a chip reads, at its own
load, what the netlist and its parasitics give, with linear interpolation
between the points and extrapolation above 64 fF. The late view carries the
latest arrivals and the early view beside it the earliest. A chip reads
both at each corner, for example at SS::

    read_liberty -corner ss -max cull_unit_slow.lib
    read_liberty -corner ss -min cull_unit_slow_early.lib

Read alone, the late view times hold at the outputs 15 to 27 ps optimistic
at SS and 8 to 14 ps at FF (release run of 073da82; at 4 fF the early
tables of its layouts lie 2.2 to 27.8 ps below write_timing_model's late
tables). The early tables' output slews are those of the earliest paths,
so they may lie on either side of the late ones. Check arcs, pin
capacitances and clock tree path arcs are the same in both views.

The AXI4-Lite port runs on the block's own ``ctl_clk``, which write_timing_model
cannot name, so its arcs are written against ``clk`` at the control clock's
edges, with the control clock gate's latency in them. The chip's SDC must
then give those paths two core cycles, and ``ctl_phase`` must put the
control clock's rising edge on the edge that its AXI4-Lite master uses
(section "Clocks")::

    set axi_in  [get_pins {u_cull_unit/axi_awvalid u_cull_unit/axi_awaddr[7] u_cull_unit/axi_awaddr[6]
        u_cull_unit/axi_awaddr[5] u_cull_unit/axi_awaddr[4] u_cull_unit/axi_awaddr[3] u_cull_unit/axi_awaddr[2]
        u_cull_unit/axi_wvalid u_cull_unit/axi_wdata[5] u_cull_unit/axi_wdata[4] u_cull_unit/axi_wdata[3]
        u_cull_unit/axi_wdata[2] u_cull_unit/axi_wdata[1] u_cull_unit/axi_wdata[0] u_cull_unit/axi_wstrb[0]
        u_cull_unit/axi_bready u_cull_unit/axi_arvalid u_cull_unit/axi_araddr[7] u_cull_unit/axi_araddr[6]
        u_cull_unit/axi_araddr[5] u_cull_unit/axi_araddr[4] u_cull_unit/axi_araddr[3] u_cull_unit/axi_araddr[2]
        u_cull_unit/axi_rready}]
    set axi_out [get_pins {u_cull_unit/axi_awready u_cull_unit/axi_wready u_cull_unit/axi_bvalid
        u_cull_unit/axi_arready u_cull_unit/axi_rvalid u_cull_unit/axi_rdata[*]}]
    set_multicycle_path 2 -setup -end -to $axi_in
    set_multicycle_path 1 -hold -end -to $axi_in
    set_multicycle_path 2 -setup -start -through $axi_out
    set_multicycle_path 1 -hold -start -through $axi_out
    set_case_analysis 0 [get_pins {u_cull_unit/scan_en u_cull_unit/test_mode}]

The lists name only the pins that have arcs. The other 33 inputs
(``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_wdata[31:6]``,
``axi_wstrb[3:1]``) are never read and the four response outputs
(``axi_bresp``, ``axi_rresp``) are tied low. In a wrapper with a 525 MHz
master clock made from the chip's core clock, these lines left no AXI4-Lite
endpoint unconstrained and added exactly one core cycle to every setup
check. Static timing cannot check ``ctl_phase`` itself.

In the top's views ``scan_en`` and ``test_mode`` have no arc, since the
functional mode holds them at 0, and shift mode has no Liberty view. The
slice's views carry setup and hold arcs for ``scan_en`` against ``clk``,
since they are written with it free, so the top's shift mode checks the path
from its ``scan_en`` port into every slice.

The clock tree path arcs on ``clk`` carry the insertion delay that each
view's own session measured, from the earliest to the latest sink, the
slices' own trees included. write_timing_model itself writes only the
network latency up to the sinks, without the trees inside the slices' views
(212.5 and 242.9 ps in the release run's slow view). The arcs are without
derates, like every other arc. OpenSTA applies them only while the chip's
clock is ideal.

The memories have a typical view only. The SS and FF models read it at
every corner, so their memory paths are estimates.

Clocks
------

``clk`` is the core clock, half the memory fabric's 2.1 GHz. It enters on
the north edge and drives one tree for the whole block, slices included. In
scan shift it runs at 100 MHz.

The insertion delay was measured on the release run's routed top
(f04bc6a) with its SPEF in OpenSTA, one corner a session and the
functional constraints, by ``make cull_unit-clock-insertion``. The earliest
and latest sinks include the slices' own trees, which their Liberty views
carry, and the mean is taken over the top's own registers, which is the
point that the port budgets count from.

.. list-table:: Clock insertion delay, functional mode (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest sink
     - Latest sink
     - Mean at the top's registers
   * - SS
     - ``clk``
     - 397.8
     - 635.3
     - 503.5
   * - SS
     - ``ctl_clk``
     - 447.2
     - 563.0
     - 491.2
   * - TT
     - ``clk``
     - 300.0
     - 496.7
     - 370.4
   * - TT
     - ``ctl_clk``
     - 320.7
     - 402.0
     - 351.5
   * - FF
     - ``clk``
     - 243.6
     - 417.2
     - 294.7
   * - FF
     - ``ctl_clk``
     - 249.3
     - 311.1
     - 272.7

The table holds the SDC's derates. The Liberty views carry the same sinks
without them, 408.5 to 623.2 ps for the rising edge at SS on the second
build of the release layout.

The chip's tree must reach the block's ``clk`` pin earlier than the
neighbours' registers by the mean at each corner, so that the block's port
registers see the edge when the neighbours' registers do. ``make handoff`` writes the same table as
``cull_unit_clock_insertion.rst``.

The control clock does not enter the block. The chip drives ``ctl_phase``
high in the core cycle before the one that ends at a rising edge of the
cluster's control clock, and low in the other cycle. The block registers it
and opens its own clock gate, so its ``ctl_clk`` rises on the same ``clk``
edge as the cluster's control clock and the AXI4-Lite master and the block
see the same edges. If the cluster divides its control clock with a flop that
toggles on ``clk``, a second flop that toggles in step with it, sent as data,
gives ``ctl_phase`` directly. The waveform is in *Specification of the cull
unit*, section "Clocks, resets and modes".

The block never passes two control edges in consecutive core cycles, so a
glitch on ``ctl_phase`` cannot shorten a control cycle. A ``ctl_phase`` that
is one cycle off leaves the block's control clock one core cycle late, which
costs the AXI4-Lite paths 952 ps of their budget. Static timing cannot see
this, because the phase is carried as data, so the chip must get it right by
design.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low, driven from flops on the core clock tree and synchronised
again inside. Each may be asserted alone at any time, also in mid-traffic,
and must be held low for at least two rising edges of its domain's clock,
which for ``ctl_rst_n`` means four core cycles.

While a domain is in reset every ready it drives is low, and the AXI4-Lite
port accepts nothing while either domain is in reset. An access already
accepted when a reset begins is dropped without a response. A port takes a
transfer in the first cycle after its domain's reset ends, which is the
cycle in which its ready rises, at most 12 core cycles after the reset input
rises.

After a core reset the vertex side must restart with 1,024 credits and ring
slot 0, attribute shading must restart its slot count at 0, and the
hierarchical-Z buffer culls nothing until the next clear. A control reset
only restores the register defaults, which take effect from the next batch.
The full behaviour is in *Interface of the cull unit*, section "Clocks and
resets". The testbench's ``resets`` run asserts each
reset alone in mid-traffic and keeps a transfer waiting on every port from
the cycle the reset ends, and it passes on the RTL and on both netlists.

Pins and abutment
-----------------

West and east pins are on M6, on every fifth routing track (0.32 um), and
north and south pins on M7, on every third (0.192 um), leaving out the bands
of the block's own supply straps on those layers; every pin edge stands at
least 0.29 um from the nearest strap. Each pin is 0.032 um wide and reaches
0.4 um into the block. The pin script centres the west group over the north-west slice,
the east group on the block's mid-height, and the north and south groups on
the middle of the die's width, over the spine.

.. list-table:: Pins of the top of commit 767a359, offsets from the die's south-west corner
   :header-rows: 1

   * - Edge
     - Neighbour
     - Signals
     - Pins
     - Layer
     - Span (um)
   * - West
     - Front end
     - ``pos_``, ``idx_``, ``scan_in``
     - 215
     - M6
     - 115.664 to 203.984
   * - East
     - Triangle setup
     - ``surv_``, ``scan_out``
     - 115
     - M6
     - 82.512 to 129.232
   * - North
     - Cluster
     - ``ring_``, ``axi_``, ``clk``, ``ctl_phase``, resets, ``scan_en``,
       ``test_mode``
     - 130
     - M7
     - 153.872 to 182.288
   * - South
     - Depth back end
     - ``zup_``
     - 31
     - M7
     - 165.200 to 170.960

Every pin, in order along its edge with its layer and offset, is listed in
*Pin order of cull_unit*, which ``make pin-order`` generates from the routed
top (the committed copy from the floorplan of commit 767a359). Within a group the
pins are sorted by bit number first and by port name second, so the buses
of a group interleave. The west edge, for example, starts ``idx_data[0]``,
``idx_last``, ``idx_mask[0]``, ``idx_ready``, ``idx_valid``,
``idx_data[1]``. The floorplan check compares every database with that
list and fails when a pin's edge or layer differs, or its offset by more
than 0.010 um.

The front end and triangle setup abut the block, so their own pins should
face these on the same M6 tracks and in the same order. The block uses
every layer from M1 to M9 over its whole outline. Its signals stop at M7,
and M8 and M9 carry its own supply grid, so the chip routes nothing across
the block and makes no connection to it other than the signal pins and the
feed points below. The LEF obstructs M1 to M9 over the outline, clipped to
it. The layout itself reaches up to 0.023 um past the north edge (layout of
commit 767a359): M5 by 0.023 um, and the cells of the top row on their own
layers by up to 0.022 um (GCut). A neighbour on the north side needs that
much room.

Port budgets
------------

The delay outside the block is counted from the mean clock arrival at the
block's registers. The minimum delay outside is 0 on every port that a mode
times, and the block holds its hold checks at that value. ``test_mode`` is
held in both modes, and ``scan_en`` is held at 0 in functional mode and timed
like every other port in shift mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Left inside, after 30 ps uncertainty
   * - ``pos_``, ``idx_``
     - ``clk``
     - 380 ps
     - 542 ps
   * - ``surv_``
     - ``clk``
     - 430 ps
     - 492 ps
   * - ``ring_``
     - ``clk``
     - 500 ps
     - 422 ps
   * - ``zup_``
     - ``clk``
     - 520 ps
     - 402 ps
   * - ``axi_``
     - ``ctl_clk`` (1,904 ps)
     - 760 ps
     - 1,114 ps
   * - ``ctl_phase``, ``rst_n``, ``ctl_rst_n``
     - ``clk``
     - 476 ps
     - 446 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk``
     - 100 ps
     - 822 ps
   * - Every port in scan shift
     - ``clk`` at 10 ns
     - 2,000 ps
     - 7,970 ps

The specification's targets give no budget for ``ctl_phase`` and the two
resets, so they get half the core period. The scan ports carry nothing in
functional mode, where ``scan_en`` is held at 0, and get a token budget. The
SDC assumes a BUFx4 driving every input and 4 fF on every output.

Power
-----

The block's own grid ends in M9 straps running north to south, VDD and VSS
alternating every 15 um, and M8 straps below them. The chip connects its
bumps to the M9 straps at the block's feed points, one rail's points 30 um
apart on a square grid, as listed in *Specification of the cull unit*,
section "Power". There are 70 VDD points and 66 VSS points, each under a
round pad 16 um across, and every pad lies inside the block's outline.

Each M9 strap that carries feed points is a port of its rail's supply pin
in the LEF (``VDD`` with USE POWER, ``VSS`` with USE GROUND), beside the
ends of the M6 and M8 straps on the west and east edges, so the bump
connections can be placed from the abstract. ``scripts/lef_supply_pins.py``
takes the points from the sign-off configuration and the straps from the
routed top, and stops if a point lies on no strap of its rail. The feed
points lie on the east edge of their straps. The easternmost VDD strap has
no feed point and is no pin.

The 2% static drop allowed per rail is shared between the levels, 0.5% for
a slice and 1.5% for the top, measured with current entering only at the
feed points, so every point must be connected.

.. list-table:: Static drop at SS on the workload's activity
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Share
     - Run
   * - ``cull_slice``
     - 31.23 mW
     - 0.40%
     - 0.41%
     - 0.5%
     - 767a359
   * - ``cull_unit``
     - 220.60 mW
     - 1.454%
     - 1.405%
     - 1.5%
     - 767a359
   * - Sum
     -
     - 1.85%
     - 1.82%
     - 2%
     -

The figures are from release 1.2's sign-off (layout run of 767a359, the
slice of the layout run of 6cdb65b). The top's worst point on each rail is
a slice's supply point. The top's power counts each slice at the 31.23 mW
of its own run (124.9 mW for the four). Memory
power rests on the typical views and is an estimate.

Scan
----

The block has 16 scan chains. Chain ``c`` enters at ``scan_in[c]`` on the
west edge, runs through chain ``c mod 4`` of slice ``c / 4`` (1,978 or
1,979 flops), then through the top's own flops, and leaves at
``scan_out[c]`` on the east edge. Every chain holds 2,403 to 2,405 flops
(layout run of 767a359).
Shift runs with ``test_mode`` high, which opens every clock gate, and
``clk`` at 100 MHz. ``scan_en`` is high while the chains shift and low for
the capture cycle, and shift mode times it as a clocked input with 0 to 2 ns
outside.

A lockup latch follows each slice's scan output, because the slice's clock
tree is not the top's, and another stands wherever a chain passes between
the core clock's flops and the control clock's. Chains 2, 3, 5 and 7 cross
twice and hold three latches, the others one, 24 in all (layout run of
767a359). Each latch is open
while its clock is low, takes the clock of the stage before it and stands
beside that stage's flop. In the
top's part of a chain each flop's inverted output feeds the next flop, so
every stage inverts. The tree step stitches the chains again in the order of the built clock
tree, so the order of every chain, flop by flop, is the one it writes to
``scan_chains_tree.txt`` beside each level's results (scan insertion's
first order is ``scan_chains.txt``), and test pattern generation must read
it from there.

``make cull_unit-scan-flush`` shifts a random pattern through all sixteen
chains of the top's netlist with the slices' netlist inside (Icarus,
typical cell models) and compares what comes out. On the final netlists of
both levels it passed with no miss (1,049 bits, run record "Layout run of
commit 767a359"). Its self-test cuts a chain and must fail.

Cell list
---------

The netlists use only the cells that the project's cell list keeps, and the
cell-list script is handed over with them, so that the chip can derive the
same restricted libraries and check its own netlists. It withdraws a kit
cell when its drive is fractional (xp33, x1p5, x2p67DC, which takes out the
half-width filler and the HB hold cells), or when it is an AO, AOI, OA or
OAI gate with a three-input leg (AO32x1, OAI33xp33). The reasons are in
*Specification of the cull unit*, section "Cell list". Nothing is added,
so the kit's decks still apply.

``scripts/cell_list.py --kit $FLOW_HOME/platforms/asap7 --out DIR`` reads
the installed kit at build time and writes the restricted Liberty and LEF
under ``DIR/lib`` and ``DIR/lef``, with ``withdrawn.txt`` (every withdrawn
cell and its reason) and ``summary.txt`` (cells kept and withdrawn per
file). ``make cell-list`` runs it into ``build/cell_list/views``, and
``make platform`` links those files into a copy of the kit's platform that
every flow step reads.

``scripts/check_cell_list.py`` takes a Verilog netlist, a DEF or an
OpenROAD database. It fails on any instance of a withdrawn cell, and on an
SLVT share above 32% of the logic instances, counting neither fill, tap nor
decap cells. ``make slice-final-cell-list`` and ``make
cull_unit-final-cell-list`` run it on each level's final netlist and
database. Each starts with its self-test, which feeds it a small netlist with
two withdrawn cells and half its logic in SLVT and requires it to fail
naming both. On the current databases both levels hold no withdrawn cell,
and SLVT is 0.5% of the slice's logic and 2.6% of the top's.

What the block expects of its neighbours
----------------------------------------

The front end must send every batch on both input links, ending with exactly
one ``last`` beat on each, with at most 32 vertices and 64 triangles and no
index beyond the batch's vertex count. It must spend one
ring credit per vertex and never send a vertex without one. It must not hold
back one link while waiting for ready on the other, because the block stalls
each link on its own.

The depth back end must truncate its 24-bit depths to bits 23:8 before
sending them, or round them towards far (up for depth direction "less",
down for "greater"). Rounding towards near could let the block cull a
visible triangle. It must send the clear marker, tile 8,191, after the last
update of the old frame, once for each clear that software requests. The
register write and the marker may come in either order. A marker that never
comes is safe but leaves the buffer culling nothing.

Attribute shading must report, in order, the slots that it has passed,
killed or not, and must count a batch's slots only after it has received
that batch's ``batch_end`` descriptor. Consumption beyond what the block has
allocated is ignored and flagged.

Triangle setup must accept descriptors on both lanes in one transfer, and
must expect a batch to end either on its last survivor or on an end-only
descriptor (``has_triangle`` 0) that follows it, which carries no triangle.
