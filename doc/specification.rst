Specification of the cull unit
==============================

The cull unit sits in each graphics cluster between vertex shading and
attribute shading. It stores the screen-space position of every vertex, reads
three of them back for every triangle, drops triangles that cannot be seen,
and passes the survivors on in API order. It also tells the vertex side which
attribute-ring slots it may reuse. The block runs at 1.05 GHz (952 ps) on
ASAP7 and is built in two levels: the top, ``cull_unit``, and a hardened
partition, ``cull_slice``, placed four times.

The top deals whole batches round-robin to the four slices. A slice tests one
triangle a cycle, so the block tests four. Triangles that pass a slice's own
tests and fit inside one 64 x 64-pixel quad ask the top's hierarchical-Z
buffer whether they lie behind everything already drawn there. Survivors go
back to the top, where one order queue per slice restores API order. Vertices
that no survivor names are killed at batch end, and the ring scoreboard turns
kills and consumption into credits for the vertex side.

Everything seen at the ports and registers, with field layouts and the
ordering rules where requests meet, is given in *Interface of the cull unit*.
This document describes how the block meets it.

Data
----

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Contents
   * - Position
     - 64
     - x and y, signed 16.4 fixed point, and a 24-bit unsigned depth
   * - Index triangle
     - 15
     - Three 5-bit vertex indices within the batch
   * - Survivor descriptor
     - 48
     - Three ring slots, triangle and batch number, front-facing, batch end,
       vertex count minus one, and whether it carries a triangle
   * - Tile update
     - 29
     - 13-bit tile number and the tile's 16-bit farthest depth
   * - Survivor record
     - 22
     - Three vertex indices, triangle number and front-facing, two to an
       order queue word

A batch has 1 to 32 vertices and 0 to 64 triangles, and ends with one
``last`` beat on each input link. The bit layouts are in *Interface of the
cull unit*, sections "Position link", "Index link", "Survivor link" and
"Slice ports".

Top units
---------

Every top-level input ends at a register and every output comes from one,
with no path from an input to an output. The ready inputs of the output
links (``surv_ready``, ``ring_credit_ready``, ``axi_bready``, ``axi_rready``)
enable their output registers. The links between the
top and a slice are registered at both ends and flow-controlled by credits,
so no ready signal crosses the partition boundary and each slice can be
timed on its own.

Batch dealer
~~~~~~~~~~~~

``batch_dealer`` takes both input links and deals batch n to slice n mod 4.
It counts batches on each link separately, so that the n-th batch of
positions meets the n-th batch of indices in the same slice even when one
link runs ahead. Batch m of a slice gets position slot m mod 16, and its base
ring slot is the allocation pointer H at the batch's first vertex. The dealer
numbers vertices and present triangles within the batch, drops vertices
beyond 32 and triangles beyond 64, and drops an empty index beat that lacks
``idx_last``, raising the matching error events. The allocation pointer H and
these error events are counted from the input stages' capture registers, the
cycle after the port accepts a beat, while the dealer's batch state runs
behind the input stages. The dealer therefore keeps its own vertex count and
triangle room for the batch that the ports are in.

The index input stage captures ``CONTROL`` bits 5:0 with each beat as the
port accepts it. The dealer keeps the value of a batch's first kept beat (a
dropped empty beat does not count) and sends it with every index beat of that
batch, so a batch is culled under the setting of its first beat's acceptance
from start to end, however long that beat waits for a full index FIFO.

The dealer holds one credit counter per slice for each of position beats (4),
triangle entries (64) and position slots (16). A link's ready drops while the
slice that its next beat goes to has no credit. The two links stall
independently, so a sender must never hold one link back waiting for ready on
the other. With full 64-triangle batches the index link stalls once it leads
by about four batches, because each slice's index FIFO holds one batch.

Hierarchical-Z buffer
~~~~~~~~~~~~~~~~~~~~~

``hiz_buffer`` keeps the farthest 16-bit depth of each 32 x 32-pixel tile of
the 3,840 x 2,160 target. One 64-bit word holds a quad of four tiles, and
the 2,040 quads fill addresses 0 to 254 of eight 256 x 64 banks. The mapping
in *Interface of the cull unit*, section "Hierarchical-Z buffer", takes the
bank from the low bits of both quad coordinates, so neighbouring quads fall
in different banks and a triangle stream that moves across the screen spreads
its lookups over all eight.

Each slice has a four-entry lookup buffer in the top, filled by credit. Every
cycle, a 4 x 8 crossbar gives each bank at most one word to read, taking any
of a slice's buffered lookups whose bank is free, because results go back by
tag and need not be in order. Lookups from several slices for the same word
share one read. The bank output is compared with the truncated nearest depth
of the triangle over the tiles that its box touches, and one cull bit goes
back with the tag. The comparison is strict in both depth directions, so
equal depths never cull.

The banks are single-port with no write mask, so each bank has a merge
register holding a quad number, four tile-valid bits and the new depths.
Updates to the quad in the merge register are merged at one a cycle. An
update to another quad first writes the register back by a read-modify-write
of its word. Lookups and later updates read through the merge register, so
an update is seen by every lookup that reaches the bank after it.

Clear requests are counted in the core domain, up to 15. A write of
``CLEAR.request`` adds one pending request, and a write while 15 are pending
waits, with its response held, until a marker takes one back. A control reset
returns the request toggle to 0, so the core domain samples the control reset
beside the toggle and ignores a toggle that the reset moved. Every clear marker (tile 8,191) on the update link,
once the merge registers have been written back, sweeps the far value of the
depth direction in ``CONTROL`` bit 5 into all 256 addresses of every bank in 256 cycles
with ``zup_ready`` low, and takes back one pending request if there is one.
Lookups return "not culled" while a request is pending or a sweep is running.
A write made while the previous request is still crossing to the core domain
waits for that crossing. For example, if the back end's marker for frame 2
arrives before the register write for frame 2, the marker sweeps, the write
then adds a request, and lookups stay "not culled" until the marker of
frame 3 has swept, so no triangle of frame 2 is ever compared with depths of
frame 1.

The back end truncates its 24-bit depths to bits 23:8, or rounds them towards
far, and the slice truncates a triangle's nearest depth the same way. A
truncated triangle depth can only move towards near and a stored depth only
towards far, so a strict comparison can never cull a triangle that the full
depths would keep.

Order queues and survivor merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice writes its survivor records into its own ``order_queue``, a
128 x 64 two-port register file, two records to a word, one word per credit.
A word carries a batch-end bit and the batch's vertex count, and a batch-end
word may hold no records at all.

``survivor_merge`` reads the queue of the oldest open batch (batch n is in
queue n mod 4), one word a cycle, and turns records into descriptors. It
keeps its own running base slot and batch number. At each batch end it adds
the batch's vertex count to the base and steps the batch number, so the ring
slots of a survivor never depend on anything that a slice may have reused
since. Two descriptors leave a cycle, and the last record of one batch and
the first of the next may share a cycle, because they sit in different
queues.

The batch-end bit goes on the batch's last survivor when that is known in
time. A slice keeps a full word back while its order queue still holds at
least 12 earlier words, until the next record or the batch end arrives, so a
batch that ends on culled triangles needs no end-only word while the output
is busy. The merge reads at most one word of a queue a cycle, and a released
word reaches the queue's head about five cycles later and credits return about three cycles late, so at least eight
earlier words still wait and the merge never idles for the held word. When
the end cannot be known in time and the output would otherwise idle, the
survivor leaves without batch end, and the batch is closed later by an
end-only descriptor (``has_triangle`` 0). A batch with no
survivors always ends with an end-only descriptor. A batch-end descriptor
waits until the ring scoreboard has recorded that batch's kill mask.

Ring scoreboard
~~~~~~~~~~~~~~~

``ring_scoreboard`` keeps the allocation pointer H, the tail T and the
consumption pointer C as 11-bit sequence numbers, and one kill bit for each
of the 1,024 slots. Kill masks arrive out of order, one 32-bit mask against a
batch's base slot. Consumption arrives in order as a count of slots that
attribute shading has passed, killed or not.

A pipelined tail search moves T over slots that are killed or behind C, up to
16 slots per step, clearing each kill bit as T passes it. The step may take
two cycles, which is still far above the two slots a cycle that the vertex
rate needs. T never moves more than 1,023 slots ahead of C, so H - C stays
below 2,048 and a slot is never credited while an older owner can still
consume it. The advance of T is collected and sent as an 11-bit credit count
of 1 to 1,024. Consumption that would move C past H is ignored and raises
``ring_underflow``.

Control registers
~~~~~~~~~~~~~~~~~

``control_regs`` is the AXI4-Lite slave on ``ctl_clk``. It holds ``CONTROL``
and the clear request level. The busy and valid bits, the sticky error bits
and the counters live in the core domain and are read through, because an
event one core cycle long can fall between two control clock edges. The
clear request is a level that the core domain acknowledges.

``ctl_clk`` and ``clk`` come from one tree and their edges coincide, so the
paths between the two domains are ordinary synchronous paths, timed over one
core period, with no synchroniser.

Slice units
-----------

``index_fifo`` holds 64 triangles, a whole batch, so that the dealer can pour
a batch in at four triangles a cycle while the slice drains one a cycle.

``position_store`` holds 16 batches in four 128 x 64 banks. Vertex v of slot
s is in bank v mod 4 at address 8s + (v >> 2). A four-entry write buffer
takes two positions a cycle and drains into banks that the fetcher leaves
idle. A 32-bit written mask per slot lets a triangle start as soon as its
three vertices are written, without waiting for the batch's last position.

``vertex_cache`` holds the positions that the tests read, three a cycle,
through the vertex crossbar. A fetcher runs ahead of the tests through the
index FIFO and reads each vertex from the banks once per batch, up to four
reads a cycle. Entries for the next batch are independent of those of the
batch under test, so the fetcher fills them before the current batch ends and
a batch change costs no cycle. Banks alone, without the cache, serve only
about two thirds of a random triangle a cycle.

``cull_tests`` is a four-stage pipeline. It forms the edge differences, the
signed doubled area with two 21 x 21 multipliers over two stages, and the
bounding box. From these it decides backface, zero area, small primitive (no
pixel centre inside the box) and whether the box lies inside one quad of the
target, in which case it also forms the tile mask and the nearest depth,
truncated to bits 23:8. The test definitions are in *Interface of the cull
unit*, section "Culling tests".

``depth_wait_queue`` keeps every triangle that passed the local tests, in
order, until its hierarchical-Z result is back. Triangles that need no lookup
wait in it too, so order is kept without a second path. A triangle that names
a vertex at or beyond its batch's vertex count is dropped before the tests,
once the batch's last position has arrived, and raises ``index_range``. Its
depth, ``TRIANGLE_QUEUE_DEPTH``, is the slice's main area lever. It may lie
between 8 and 24 and was planned at 16. It is set, as a default inside the
slice and never by override, to the depth that comes nearest 22,000 cells a
slice among the depths at which the workload reaches four triangles a cycle
in each of its orders in the testbench (see "Rates and latency"). Every slice
is above 22,000 cells, so that is the smallest such depth, 20. The sweep is
in the run record "Rate over triangle orders". The lookup tag is the queue
entry.

Survivors leave the queue in order and are packed two to a word for the
order queue. A lone record waits up to 11 cycles for its partner while the
slice has other triangles in flight. A survivor that ends its batch behind a
full word follows it a cycle later, carrying the end. ``vertex_reference`` keeps a 32-bit referenced mask per position
slot. When the batch's last triangle has retired, it sends the kill mask (the
written vertices that no survivor named) no later than the word that carries
the batch end, then returns the slot with ``slot_free``.

Rates and latency
-----------------

Per cycle the block takes two positions, four triangles and one tile update,
and sends two descriptors. Four slices at one triangle a cycle give four
triangles a cycle, which the output can carry when at least half are culled.
With nothing culled the output's two descriptors a cycle set the rate.

The workload that shows the rate is a stream of batches cut from closed
meshes in vertex-cache order. Each batch is a 4 x 8 torus of 32 vertices and
64 triangles. Half the triangles are back-facing, in any order, batches that
end on culled triangles included, and the front-facing ones each lie inside
one quad and need a lookup. The testbench sends the same stream in four
orders within each batch, and each must hold four triangles a cycle: its own
order, which ends every batch on back faces; ring by ring round the torus,
so the 32 front faces come first; with the last two triangles moved to the
front; and batch n starting at its triangle 5n. Tile updates stream in quad
order at one a cycle. Because 32 vertices serve 64 triangles, two positions a cycle
feed four triangles a cycle, so both input links run at their full rate.

When every triangle needs a lookup, lookups of the four slices meet on the
eight single-port banks and the rate falls somewhat below four. That rate is
stated as measured, with no bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Bound
     - Measured
   * - ``tested_per_cycle``
     - workload, workload_rings, workload_shift2, workload_shift5n
     - at least 4.0 in each
     - 4.000 in each
   * - ``nocull_tested_per_cycle``
     - nocull
     - at least 2.0
     - 2.175
   * - ``idle_latency_cycles``
     - latency
     - at most 24
     - 19
   * - ``random_tested_per_cycle``
     - random
     - none
     - 4.000
   * - ``lookup_tested_per_cycle``
     - hiz
     - none
     - 4.000

The measured figures come from sign-off's bench check of release 1.2 (the
top's layout run of commit 767a359), at the triangle queue depth of 20, and
``bench_min_tested_per_cycle`` read 4.000 there. Each workload figure is
taken after the order queues have filled; the 160-batch workload of earlier
commits also read 4.000 on RTL that falls to 3.767 once they fill. The bench
fails a run whose figure is below its bound. Note that sign-off's
``bench_min_tested_per_cycle`` is taken over the runs that pass, so an
order that falls short shows as a failed bench run and not in that figure.

Latency is counted from the rising edge at which the later of two beats
transfers, the index beat that carries the triangle and the position beat
that carries its last vertex, to the edge at which its descriptor transfers
on the survivor link, with ``surv_ready`` high and no other triangle in the block. It must
be at most 24 cycles. The budget is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register and dealer
     - 2
   * - Slice input register and index FIFO
     - 2
   * - Position fetch through the vertex cache
     - 3
   * - Culling tests
     - 4
   * - Depth round trip: slice output, lookup buffer and crossbar, bank read
       and compare, response to the slice input
     - 6
   * - Depth wait queue retire and slice output
     - 2
   * - Order queue write and read, merge, output register
     - 3
   * - Total
     - 22

This leaves two cycles of margin, and the latency run measures 19 cycles.
The round trip holds one cycle for the bank read, whose clock-to-output of
218 ps (240 ps with the 10% derate) is an estimate from the typical-only
macro model. The round trip crosses from a
slice's edge to the spine's centre and back, and the triangle path as a whole
spans the die from the west pins to the east pins, so every one of these
steps starts and ends at a register. A survivor never waits to learn whether
it is its batch's last, because the next record of its batch may be many
cycles away.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - port
     - 952 ps (10 ns in scan shift)
     - everything but the control registers
   * - ``ctl_clk``
     - ``clock_gate`` on ``clk``, one pulse in two cycles
     - 1,904 ps
     - ``control_regs`` and the AXI4-Lite port

The cluster's 525 MHz control clock does not enter the block. Instead the
``ctl_phase`` input is high in the core cycle before the one that ends at a
rising edge of that clock. The block registers ``ctl_phase``, and the
registered value enables the clock gate, so ``ctl_clk`` rises on the same
``clk`` edge as the cluster's control clock. The gate's output is high for
the first half of the core cycle only, so ``ctl_clk`` is high for 476 ps and
low for 1,428 ps.

::

                      e0      e1      e2      e3      e4      e5      e6
    clk           ____/‾‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\___/‾‾‾\___
    cluster ctl   ____/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾
    ctl_phase     _____/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾
    phase reg     _____________/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\_______/‾‾‾‾‾‾‾\______
    ctl_clk       ____________________/‾‾‾\___________/‾‾‾\___________/‾‾‾\___

The gate is enabled in a cycle when the registered ``ctl_phase`` is high and
the gate was not enabled in the cycle before, so two ``ctl_clk`` edges are
never closer than 1,904 ps even if ``ctl_phase`` misbehaves. While the
control domain is in reset the gate runs every second cycle whatever
``ctl_phase`` does, so that a control reset always takes effect. The timing
constraints define ``ctl_clk`` as a clock generated at the gate's output from
edges 1, 2 and 5 of ``clk``.

The register that remembers the last enable has no reset, because clearing
it could let two edges through in a row. Instead it also loads 1 in the cycle
after a ``ctl_phase`` pulse (registered ``ctl_phase`` high, ``ctl_phase`` low
again), when the gate is enabled anyway in steady running. Loading 1 never
opens the gate, and it makes the register known from the first ``ctl_phase``
pulse of any reset in four-state simulation, whatever it held before. With
``ctl_phase`` held high or low the term is 0 and the gate runs as above. Up
to release 1.0.1 the term was missing, and the register, the gate's enable
and ``ctl_clk`` stayed unknown through a control reset in four-state
simulation.

One tree drives ``clk`` to the whole block, and each slice builds its own
part from its clock pin. At SS that part takes 267 ps to the slice's
registers on average (226 to 289 ps), about 150 ps at FF, with placement
parasitics. The position banks are clocked 22 to 40 ps ahead of the
registers on buffers of their own (run record "cull_slice: clock tree"), an
estimate, since the banks' timing is typical-only. The top plans with
270 ps at SS and 150 ps at FF at each slice's clock pin until the slice's
routed views exist.

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each
passes through its own ``reset_sync`` (two stages) on its domain's clock, and
all logic behind it resets synchronously, because the kit's scan flops have
no asynchronous reset. A reset input must be held low for at least two
rising edges of its domain's clock, which for ``ctl_rst_n`` means four core
cycles. What a reset of one domain
alone does, and how the ports behave during and after it, is given in
*Interface of the cull unit*, section "Clocks and resets". In the block this
means that every ready output of a domain is driven low from its synchronised
reset, and that the control domain reads the core domain's synchronised reset
directly, since both clocks come from one tree, to hold the AXI4-Lite port.

The block has two modes, ``func`` and ``shift``. In shift mode ``clk`` runs at
100 MHz, ``test_mode`` is high and every clock gate is open. ``scan_en`` is
high while the chains shift and low for capture, and it is timed as a clocked
input with 0 to 2 ns outside, so every scan flop's enable pin has setup and
hold checks.
There are 16 scan chains. Chains 4k to 4k + 3 run through slice k, enter from
``scan_in`` on the west and leave at ``scan_out`` on the east, and the top's
own flops close each chain. Clock gates are ``clock_gate`` wrappers on ICGx1,
whose test enable is driven high by either ``scan_en`` or ``test_mode``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit macro
     - Size (um)
     - Area (um2)
     - Where
     - Count
     - Power at SS
   * - ``sram_128x64``
     - fakeram7_128x64
     - 16.72 x 21.60
     - 361.2
     - slice position banks
     - 16 (4 a slice)
     - 2.5 mW
   * - ``sram_256x64``
     - fakeram_256x64
     - 16.72 x 42.00
     - 702.2
     - hierarchical-Z banks
     - 8
     - 3.0 mW
   * - ``regfile_128x64``
     - fakeregfile_128x64 (two-port)
     - 8.36 x 33.60
     - 280.9
     - order queues
     - 4
     - 2.5 mW

The kit's models are unusable (an empty stub, wrong ports, and writes that OR
into the old word), so the project models each macro from its Liberty pins,
with a one-edge read that shows the old word during a write. All three have
typical-only timing, with 218 ps from clock to output and 50 ps of setup and
of hold on every input. Every figure built on them is an estimate and carries
the 10% derate. Their signal pins all lie on one long edge on M4, and they
block M1 to M4. To meet the 50 ps hold without long buffer chains, the clock
of each macro is placed to arrive ahead of its drivers where that saves hold
buffers.

Floorplan
---------

The die is a rectangle of 336.096 x 211.68 um (1.59:1), long from west to
east, against the planned 304.128 x 195.48 um. It grew with the slice, whose
cells came out well above the first estimate (see "Sizes"). The four slices
sit in two columns, and the top's own logic forms a vertical spine between
them, from the north edge to the south edge.

.. list-table::
   :header-rows: 1

   * - Slice
     - Place
     - Orientation
   * - 0
     - north-west
     - R0
   * - 1
     - north-east
     - MY
   * - 2
     - south-west
     - MX
   * - 3
     - south-east
     - R180

Every slice faces the spine with the edge that carries its signal pins, and
the mirroring brings the four hierarchical-Z ports together at the die's
centre. A slice keeps its four banks in a column on its far edge, turned so
that their pin edge faces the slice's logic. The banks stand from the core's
south edge up, three M4 tracks (0.144 um) apart, 4 x 21.60 + 3 x 0.144 =
86.83 um, which leaves 14.7 um of the 101.52 um core above them. Abutted,
each upper bank's lowest pin, 48 nm above its edge, left the router no room
beside the bank below (three spacing markers that routing could not
clear, run record of the slice's routing).

The spine is 88.128 um wide, the die less two slice widths. From west to east
the floorplan script sets it out as follows:

.. list-table::
   :header-rows: 1

   * - Strip, west to east
     - Width (um)
   * - West strip, along slices 0 and 2
     - 12.0
   * - Bank column, four hierarchical-Z banks (MY)
     - 16.72
   * - Crossbar channel
     - 12.0
   * - Bank column, four hierarchical-Z banks (R0)
     - 16.72
   * - Merge channel
     - 9.0
   * - Order queue column, four queues (R0)
     - 8.36
   * - East strip, along slices 1 and 3
     - 13.33
   * - Total
     - 88.128

Each bank column stacks four banks 1.08 um apart, 4 x 42.0 + 3 x 1.08 =
171.24 um, centred on the die's mid-height. The mirrored west column and the
east column turn their pin edges towards each other across the crossbar
channel. The order queues stack to 4 x 33.6 + 3 x 1.08 = 137.64 um, slice 0's
queue at the north, with their pin edges towards the merge channel. No macro
pin edge faces a slice, so the strips along the slices are left to the slice
interfaces. Above and below the bank columns, 19.1 um remain for the ring
scoreboard and control registers under the north pins and the update path
above the south pins.

The plan stood the banks three abreast in three rows with two 7 um pin
channels. The first layout (commit c294070) followed it, and there the west
bank column's pins and the order queues' pins faced the slices. Commit 3a61dd0
put the banks in the two facing columns and turned the queues towards the
merge. The top then placed at SS with a worst setup slack of -210.6 ps, in the
hierarchical-Z crossbar. That figure is an estimate, since it rests on the
top's provisional slice views and on the typical-only macro models.

The north and south slices of a column are 2.16 um apart. A placement
blockage keeps top cells out of these channels, and the top's wires cross
the slices on M6 and M7. The crossbar channel is at the 12 um limit for a
plain channel, and the merge channel is 9 um.

Sizes
~~~~~

The first sizes used 0.17 um2 a cell. Synthesis and the layout have replaced
them, and the table gives both. Built figures are those of release 1.2, at a
triangle queue depth of 20: the slice of the layout run of 6cdb65b and the
top of the layout run of 767a359.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Built
     - Measured by
   * - Slice cells
     - 22,000
     - 33,559 after synthesis; 36,240 placed on the final layout, 30,744
       of them logic (buffers and ties aside), 7,914 registers
     - sign-off's counts
   * - Slice outline
     - 108.216 x 92.34 um
     - 123.984 x 104.76 um
     - commit 3fde889
   * - Slice core
     - 106.056 x 90.18 um, 54.2% at the start
     - 121.824 x 102.6 um, 52.0% at the floorplan (6,498 um2 of
       synthesized cells and banks; the floorplan's own count is 6,567 um2,
       52.5%)
     - the flow's reports
   * - Top cells
     - 16,000
     - 38,668 after synthesis; 42,279 placed on the final layout, 35,256
       of them logic, 6,815 registers
     - sign-off's counts
   * - All levels
     - 104,000 placed
     - 172,904 after synthesis; 187,239 placed, 158,232 logic
     - sign-off's counts, four slices and the top
   * - Spine
     - 87.696 x 195.48 um
     - 88.128 x 211.68 um
     - commit 3fde889
   * - Spine utilization
     - 55% of the spine with the macros, before hold buffers
     - 51.1% of the 11,913 um2 that the macros leave (6,089 um2 of cells),
       on the routed top
     - the floorplan check
   * - Die
     - 304.128 x 195.48 um, 1.56:1
     - 336.096 x 211.68 um, 1.59:1
     - commit 3fde889

The slice's logic came out well above the estimate, so its outline is sized
from synthesis. At the queue depth of 20, 6,498 um2 of cells and banks give
a core of 12,499 um2 that starts at 52%, kept in the planned proportions,
and the outline adds four rows (1.08 um) on every side (commit 3fde889). The
die's height is two slice heights and the 2.16 um channel, and its width two
slice widths and the spine.

The top came out at more than twice its planned cells. The spine still holds
them, because it was widened to 88 um for the hold buffers at the macro pins,
where a 69 um spine would have been 73% full before any. The dies are
12,989 um2 for the slice and 71,145 um2 for the top, against the
specification's limits of 13,900 and 76,600 um2.

Placement density
~~~~~~~~~~~~~~~~~

The spine's rows cover 9,936 um2, of which the tap cells take 158 um2, so
9,778 um2 are left for logic. After detailed placement the top's cells take
5,081 um2 of that (52%). Scan flops, the clock tree, hold buffers and repair
bring it to 6,669 um2 (68%) by detailed routing, going by the seventh build.
The global placer's target density is set to that routed share, 0.68, so
that it spreads the logic over the whole spine and the cells added later find
room beside the registers they serve. At 0.80 it packed the crossbar channel
to 64% after legalisation, against 54% at 0.68, while the band under the
banks stayed at 28% (34% at 0.68). The crossbar and merge channels and the
band above the banks hold 45% of the spine's rows but took 64% of the 8,808
violations that the seventh build's detailed router left, so they should
start no denser than the rest. The placer's own report agrees: it gives 0.60
as the least feasible target and 0.69 as the one that uses 90% of the free
area.

Global placement runs with every movable cell fenced into the spine and the
row-free strips inside it (macro halos, the gaps between stacked memories and
the die's south edge) blocked. The placer counts the slices at exactly its
target density, so nothing pushes back a cell that reaches one, and without
the fence it pushed cells onto them late in the run and diverged at every
target tried (run record "cull_unit: converging global placement").

Layers and pins
~~~~~~~~~~~~~~~

A slice routes on M1 to M5 and the top on M1 to M7. M8 and M9 carry power
only. West and east pins are on M6, above the slices, whose routing stops at
M5. North and south pins are on M7 over the spine. West and east pins take
every fifth track (0.32 um), north and south pins every third (0.192 um),
and all leave out the bands of the top's own M6 and M7 supply straps, which
cost about a quarter of the M6 tracks and a sixth of the M7 tracks. Over a
slice a west or east port net has only M6, where the global router counts
about 4.5 tracks in a 0.57 um grid cell. On every fifth track the 215 west
pins take about a third of them; on every third track they take over half,
and the router then sends many west nets round through the channel between
the slices instead. The spans below are those of the floorplan of commit
767a359, measured from the die's south or west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Room (um)
     - Layer and pitch
     - Span (um)
   * - West
     - ``pos_``, ``idx_``, ``scan_in``
     - 215
     - 107.9 to 210.7, over the north-west slice
     - M6, 0.32 um
     - 115.7 to 204.0
   * - East
     - ``surv_``, ``scan_out``
     - 115
     - 1.0 to 210.7
     - M6, 0.32 um
     - 82.5 to 129.2
   * - North
     - ``ring_``, ``axi_``, clocks, resets, ``scan_en``, ``test_mode``
     - 130
     - 125.0 to 211.1, the spine
     - M7, 0.192 um
     - 153.9 to 182.3
   * - South
     - ``zup_``
     - 31
     - 125.0 to 211.1, the spine
     - M7, 0.192 um
     - 165.2 to 171.0
   * - Slice, spine side
     - every slice port, in ten groups 1.44 um apart
     - 410
     - 104.76
     - M4, 0.144 um (3 tracks)
     - 70.6

The west group is centred on the north-west slice, the east group on the
die's mid-height, and the north and south groups on the middle of the die's
width. The slice edge is the fullest, at 410 pins in
about 71 um of 104.76 um. The order of the top's pins is given in
*Integration notes for the cull unit*, section "Pins and abutment", and pin
by pin in *Pin order of cull_unit*.

Power
-----

The supply at SS is 0.63 V, so the 2% static drop allowed per rail is
12.6 mV. The drops of the two levels add, so the budget is split between
them. A slice may drop 0.5% (3.15 mV), measured from its own power pins, and
the top 1.5% (9.45 mV), from the feed points to every cell and to the slices'
pins.

.. list-table::
   :header-rows: 1

   * - Load
     - Macros
     - Macro power
     - Current at 0.63 V
   * - One slice
     - 4 x fakeram7_128x64
     - 10 mW
     - 15.9 mA
   * - Spine
     - 8 x fakeram_256x64, 4 x fakeregfile_128x64
     - 34 mW
     - 54.0 mA
   * - Block
     - 28
     - 74 mW
     - 117.5 mA

The logic's power is to be measured by the power check on the workload run's
activity. A slice's grid runs from M1 and M2 rails to M5 straps 2.7 um apart,
which are its power pins. The top joins those straps from M6, and its own grid
rises through M7 and M8 to M9. The M9 straps run north to south, VSS centred
at x = 14.2 + 30i um and VDD at x = 29.2 + 30i um, so the rails alternate
every 15 um. The top is fed only at points on these straps, under the chip's
bump pads, never along whole straps. Each rail's points lie on a 30 um square
grid, and the two grids are offset by 15 um in both directions, so a point
and the nearest point of the other rail are 21.2 um apart. Every pad lies
inside the die, because the drop run keeps a pad's centre at least half a pad
from the edges.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Points
   * - VDD
     - 29.2 + 30i, i = 0 to 9
     - 15 + 30j, j = 0 to 6
     - 70
   * - VSS
     - 14.2 + 30i, i = 0 to 10
     - 30 + 30j, j = 0 to 5
     - 66

No point of the die is farther than 21.2 um from a feed point of either rail
in the interior. At the die's edges the farthest is 36.3 um for VDD and
35.0 um for VSS, both at the south-east corner. Round bump pads 16 um across
fit at this spacing with 5.2 um between pads of different rails, and square
ones would overlap.

With points 50 um apart, a hand estimate put the spine's macros alone at about
2.1%, above the top's whole share, so the points are 30 um apart. The
grid-only drop runs at SS give these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Share
     - Run
   * - ``cull_slice``
     - VDD and VSS
     - 0.28% each
     - 0.5%
     - commit 64300bd
   * - ``cull_unit``
     - VDD
     - 1.75% (11.0 mV)
     - 1.5%, over
     - commit 44245c2
   * - ``cull_unit``
     - VSS
     - 1.49% (9.36 mV)
     - 1.5%
     - commit 44245c2

The slice's drop fell from 0.45% to 0.28% when its M5 straps moved to 2.7 um.
At the top, the macros draw the powers in the table above and each slice
draws 24.2 mW, its own placed estimate at 10% activity, through the top's
provisional slice views. Both levels' figures are estimates, because the
logic's power assumes 10% activity until the workload's power is measured,
and the top sees the slices only through those views. The top's VDD rail is over its share, and with the slice's
drop the two levels' VDD total comes to about 2.03%, above the 2% limit. This
is open. The figures of record are to be measured by the ir check at each
level.

Cell list
---------

The foundry's yield list withdraws cells, and ``cell_list`` derives the
restricted Liberty and LEF from the installed kit at build time by removing
them. Nothing is added, so the kit's decks still apply. A cell is withdrawn
when:

* its drive is fractional, that is the drive part of its name holds a p
  (xp33, xp5, x1p5, x2p67, ICGx2p67DC). This takes out the half-width
  filler, so the placer leaves no one-site gap, and the HB hold cells.
* it is an AO, AOI, OA or OAI gate with a three-input leg, that is a 3
  among its leg digits (AO32x1, AOI31xp33, OA333x2).

Counted in the kit's cell LEFs, the first rule matches 70 of the 212 cells of
each threshold flavour and the second 19 more, leaving 123. Hold repair uses
full-drive buffers. SLVT cells are at most 32% of the logic instances at each
level, counting neither fill, tap nor decap. The restricted libraries are
never committed. A netlist or database that holds a withdrawn cell fails the
project's own cell-list check.

Verification
------------

The specification and a Python reference model come before the RTL. The
model takes the same input streams as the block and gives the survivor
stream, the kill masks, the credits and the register values. It writes each
run's stimulus and expected results into tests/cases/ (``make cases``), which
the testbench reads. The ring protocol and the scoreboard's tail-search
pipeline are model-checked in Murphi before their RTL is written (``make
model``). *Protocol models* gives their sizes, what they leave out, what they
found and what had to be decided, and each counterexample becomes a case in
the backpressure_ring run.

The top-level testbench is written from this document and *Interface of the
cull unit* by someone other than the RTL's author. It drives every input link
with its own protocol model, including an attribute-shading model that
consumes a batch's slots only after its batch-end descriptor, and a back-end
model that can hold an update of the old frame past a clear. Its AXI4-Lite
master runs on a control clock of its own, with ``ctl_phase`` one core cycle
ahead of that clock's rising edges.

Every run compares the survivor stream and every register read with the
model. Whether a batch's last survivor carries the batch end depends on
timing, so the comparison takes survivors and batch ends apart. The
descriptors with ``has_triangle`` 1 must match the model's in order, with
every field but ``batch_end``. Each batch must end exactly once, after its
last survivor and before the next batch's first, with the model's vertex
count. Assertions in the bench and the RTL check throughout that every ring
slot is credited exactly once per allocation, that no more than 1,024 slots
are outstanding, that no hierarchical-Z address exceeds 254, that no slice
credit counter overflows, and that no batch-end descriptor leaves before its
batch's kill mask is recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - What it checks or prints
   * - workload
     - 1,344 torus batches as under "Rates and latency", each ending on its
       back-facing triangles, tile updates in quad order at one a cycle
     - ``tested_per_cycle`` over batches 768 to 1279, from the first index
       beat of batch 768 to that of batch 1280, after the 6,000 or so cycles
       that the order queues can absorb. Each torus's last triangles wrap
       round to vertex 0, which the next batch's first triangle also uses.
       Gives the activity for power.
   * - workload_rings
     - The workload's stream with each batch sent ring by ring round the
       torus, so its 32 front faces come first and its 32 back faces last
     - ``tested_per_cycle`` over the same window
   * - workload_shift2
     - The workload's stream with each batch's last two triangles moved to
       its front
     - ``tested_per_cycle`` over the same window
   * - workload_shift5n
     - The workload's stream with batch n starting at its triangle 5n and
       wrapping round
     - ``tested_per_cycle`` over the same window
   * - nocull
     - 160 of the workload's batches with ``CONTROL`` 0x10 (no test enabled)
     - ``nocull_tested_per_cycle`` over batches 16 to 143
   * - latency
     - Lone triangles (0,1,2) and (29,30,31) of 32-vertex batches, with the
       links together, positions leading and indices leading. A lone
       survivor whose batch end is not yet known. A lone survivor ahead of
       63 back faces of its batch, with and without a lookup.
     - ``idle_latency_cycles``, the largest latency seen. The survivor leaves
       without waiting, and an end-only descriptor closes its batch. Ahead
       of the back faces, the survivor leaves within the latency bound plus
       its hold for a partner (35 cycles).
   * - random
     - Random index triples. A batch whose triangles all use one bank.
     - ``random_tested_per_cycle``, without a bound
   * - resets
     - Core reset alone in mid-traffic and in mid-clear, with AXI4-Lite
       accesses during the reset. Then, after both resets, control reset
       alone in mid-traffic, ``ctl_phase`` held low during it. A
       ``CONTROL`` write (backface off, and depth direction reversed)
       answered while a batch's first index beat waits in the index input
       stage behind full slice FIFOs, and after a dropped empty beat. A
       control reset during lookups after an odd number of clear requests.
     - After the core reset, ring back at slot 0 with 1,024 credits,
       counters and errors zero, busy low, buffer invalid, control registers
       kept, no AXI4-Lite access accepted during it, and a transfer on every
       port in the first cycle after it ends. After the control reset,
       defaults restored and taking effect from the next batch, batches in
       flight unchanged, an AXI4-Lite access in the first control cycle
       after it. The waiting batch culled with the setting at its first kept
       beat's acceptance. No lookup answers "not culled" because of the
       control reset
   * - clear
     - Clear requests against a streaming back end, at 32 cycle offsets.
       Marker before and after the register write. Two requests outstanding.
       Sixteen requests, then sixteen markers. An old-frame update held past
       the clear write. Three updates right behind a marker.
     - No lookup culls against an old frame's depth. Busy and valid bits,
       ``zup_ready`` low for the 256 sweep cycles, the second write response
       held until the first request is taken. Busy until the sixteenth
       sweep. ``UPDATES`` counts updates at their acceptance, also while
       they wait through a sweep
   * - backpressure_ring
     - Random gaps on every input and random ``surv_ready`` and
       ``ring_credit_ready`` stalls, on torus batches and random batches of up
       to 32 vertices. Then, after both
       resets, the ring full of fully culled batches with ``surv_ready`` low
       for 70 batches, three-vertex one-triangle batches with
       ``surv_ready`` low until batch 64 reuses batch 0's position slot, and
       a case for each counterexample of the protocol models.
     - The full stream against the model under stalls. Ring slots in every
       descriptor, credits once per allocation. ``RING`` against H, T and C
       as moved at the ports, with vertices waiting in the position input
       stage
   * - batches_errors
     - Empty batches first after reset, between full batches, four in a row
       and at the end. One-vertex batches, full 32-vertex 64-triangle
       batches. Positions leading by 16 batches, and indices leading by 16
       one-triangle batches. Then, after both resets, each error case
       (``index_range``, ``empty_beat``, ``ring_overflow``,
       ``ring_underflow``, ``batch_too_long``, ``tile_range``), each on both
       phases of ``ctl_phase``, an empty beat that waits in the index input
       stage, and reads of every register, unmapped addresses and write
       strobes.
     - Pairing of the links, end-only descriptors, ``BATCHES`` count. Sticky
       bits set and cleared by writing 1, the stream correct around each
       error, ``ID`` 0x43554C31. The ``ring_overflow`` case ends with a core
       reset, since the ring is undefined after it.
   * - hiz
     - Depths equal in bits 23:8 and differing below, in both directions.
       A distinct depth in each of the 8,160 tiles, then a lookup of every
       quad. Four back-to-back updates to one quad. A phase in which every
       triangle needs a lookup. Last, 32 batches whose 64 triangles all
       look up, four culled and four kept in turn.
     - Strict comparison after truncation, bank mapping, every update seen
       by a lookup four cycles later, ``lookup_tested_per_cycle`` (before
       the last phase). In the last phase two triangles four queue entries
       apart always get different results.

All twelve runs together stay under 40 seconds of simulation, because gate
and mutant checks repeat them. A mutant that survives gets a better test.
The bench runs on the RTL and, at sign-off, on the synthesised and final
netlists.

The project's own scripts cover what the ``signoff`` command does not:

* a scan shift simulation through each of the 16 chains
* a short four-state simulation in Icarus in which no control output is
  unknown after reset
* the bench's twelve runs on the RTL from unknown starts: every register,
  memory word and undriven net at all ones, and at random values from three
  seeds (``make unknown-starts``, in CI). Sign-off's bench starts them at
  zero, where a net that has lost its driver reads as the 0 that it may have
  been tied to, so a missing tie shows only from these starts
* four-state runs of the control clock through resets of both domains
  (below)
* flat timing across the hierarchy, from both levels' final netlists and
  parasitics
* the cell list (no withdrawn cell in any netlist or database, SLVT share at
  each level)
* the floorplan and scan targets on the placed design and the flow settings
  (outline ratio, start utilization, channel widths, keep-outs, pin sides,
  macro orientation, chains and routing layers).

Each target and its measured figure go into the run records, and a figure in
this document names the run that produced it. So far the floorplan check
passes 17 of 17 on the placed top of commit b7b380b, and a flush of each of
the slice's four chains passes (run record "cull_slice: scan insertion").

Control clock runs
~~~~~~~~~~~~~~~~~~

The four-state simulation above passes on release 1.0 only because Icarus
counts a change from 0 to unknown as a rising edge, so unknown pulses of
``ctl_clk`` still reset the control domain. The control clock runs watch the
gate itself. They sample ``ctl_clk`` in the middle of each half of ``clk``
and the gate's enable in the middle of the low half, and they count an edge
to or from unknown as a miss, never as an edge. The gate is found by its
instance, ``u_control_clock.u_gate.u_icg`` in the RTL and in the routed top.
The registers on ``ctl_clk`` are found by tracing each register's clock back
through buffers and clock gates. The runs check 29 of them in the RTL (58
bits) and 58 flops in release 1.0's top netlist, where two lockup latches
that feed only scan inputs are left out.

Every run starts at power-up with both resets low, ends at cycle 160, and
checks these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - What is checked
   * - Known clock
     - The gate's enable and ``ctl_clk`` are 0 or 1 at every sample from the
       fourth rising edge of ``clk`` on, and ``ctl_clk`` changes only with
       ``clk``. A running ``ctl_phase`` pulses in one of the first two
       cycles and the enable register loads 1 in the cycle after the pulse,
       which gives the four edges.
   * - One edge in two
     - ``ctl_clk`` never rises at two rising edges of ``clk`` in a row.
   * - Running in reset
     - From the second edge after ``ctl_rst_n`` is taken low up to the edge
       that takes it high, no two edges in a row pass without a ``ctl_clk``
       edge.
   * - In phase
     - Once ``ctl_rst_n`` has been high for 12 edges and ``ctl_phase`` has
       toggled for three cycles, ``ctl_clk`` rises at exactly the edges that
       follow a cycle with ``ctl_phase`` high.
   * - Known control domain
     - From 12 cycles after the power-up resets release, every register on
       ``ctl_clk`` and every AXI4-Lite ready and valid output is known, and
       ``axi_rdata`` while ``axi_rvalid`` is high. The input queue entries
       and the read data register load only with a transfer and are left
       out.
   * - Ready after reset
     - The three AXI4-Lite ready outputs are high 12 cycles after the later
       reset input rises.
   * - Reset taking effect
     - ``CONTROL`` reads 0x1F after power-up and 0x2A after the bench writes
       it. After a later control reset it reads 0x1F again, and after a core
       reset alone it keeps 0x2A. ``ID`` reads 0x43554C31.

There are 24 runs. Each of the first eleven in the table runs twice, with
``ctl_phase`` in either phase against the reset edges (names ending in
``_p0`` and ``_p1``). Cycles count falling edges of ``clk`` from time 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``powerup_together``
     - Both power-up resets released at cycle 16
   * - ``powerup_core_first``, ``powerup_control_first``
     - One power-up reset released 5 cycles before the other
   * - ``core_alone``, ``control_alone``
     - One reset for 8 or 9 cycles from cycle 64, after the ``CONTROL`` write
   * - ``both_together``
     - Both resets from cycle 64 to 73
   * - ``both_core_first``, ``both_control_first``
     - Both resets, one asserted a cycle earlier and released 5 cycles
       earlier than the other
   * - ``control_held_high``, ``control_held_low``
     - Control reset alone, with ``ctl_phase`` held from 2 cycles before it
       to 2 cycles after
   * - ``phase_held_high``
     - ``ctl_phase`` held high for 11 cycles, with no reset
   * - ``powerup_held_high``, ``powerup_held_low``
     - ``ctl_phase`` held from time 0 until the power-up resets release

``make control-clock-reset`` runs them on the RTL in 15 to 30 seconds on two
threads. ``make control-clock-reset-gates`` runs them on the netlists that
the four-state run reads, at about 45 seconds and 1.4 GB a run (7 minutes
for all 24 on three threads). ``make
control-clock-reset-selftest`` runs them on a copy of the RTL with release
1.0's control clock, which must fail 22 runs as misses, with the enable unknown up to
edge 19 of ``powerup_together_p0``. It also runs three broken gates on the
fixed one (without the last-enable term, without the reset terms, and
enabled from ``ctl_phase`` before its register), each of which must fail
with its own lines.

.. list-table::
   :header-rows: 1

   * - Design
     - Runs passed
     - Misses
   * - RTL of commit 9f5d796
     - 22 of 24
     - ``powerup_held_high`` and ``powerup_held_low``, known misses, below
   * - The same RTL with release 1.0's control clock
     - 0 of 24
     - Enable and ``ctl_clk`` unknown from edge 4 through the power-up
       control reset, up to edge 18 to 24 (the two held runs fail as the
       known misses below, the other 22 as misses)
   * - Release 1.0's netlists (build of commit be10e7c)
     - 0 of 24
     - The same edges as release 1.0's RTL

The two runs with ``ctl_phase`` held from power-up fail on the fixed RTL.
The enable register starts unknown and only the cycle after a ``ctl_phase``
pulse loads it, so with ``ctl_phase`` held the enable and ``ctl_clk`` stay
unknown through the whole power-up control reset (up to edge 17 held high
and edge 19 held low). The control domain is then reset only by Icarus's
unknown edges. In silicon the register holds 0 or 1 and the gate runs every
second cycle as specified, but four-state simulation cannot show it. With
every input held, no register can leave the unknown state and still
alternate, so no enable logic that keeps the gate running through a control
reset can pass these two runs. They stay in as known misses: the runner
reports them by name, and the check fails if either of them passes or fails
on anything but the unknown enable. A chip's own four-state runs must
therefore run ``ctl_phase`` during the power-up reset.
