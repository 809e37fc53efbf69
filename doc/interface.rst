Interface of the cull unit
==========================

The cull unit takes screen-space positions and index triangles from vertex
shading, culls triangles that cannot be seen, and sends the survivors to
attribute shading in API order. This document gives what is seen at the ports
and registers of both levels, `cull_unit` (the top) and `cull_slice` (the
hardened partition, placed four times). The testbench and the reference model
are written from it.

Every input port ends at a register and every output port comes from one, at
both levels, with no path from an input to an output. The ready inputs of the
output links enable their output registers. All links are valid/ready unless a
table says otherwise. A transfer happens at a rising edge of the link's clock
when valid and ready are both high. A sender never drops valid or changes data
before the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.05 GHz (952 ps). Scan shift runs it at 100 MHz.
   * - ``ctl_phase``
     - in
     - High in the core cycle *before* the one that ends at a rising edge of
       the cluster's 525 MHz control clock. The block registers it, so its own
       ``ctl_clk`` rises on the same ``clk`` edge as the cluster's control
       clock.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to nothing (same clock tree) but
       synchronised by ``reset_sync`` before use.
   * - ``ctl_rst_n``
     - in
     - Control reset, active low, synchronised the same way on ``ctl_clk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Opens every clock gate.
   * - ``test_mode``
     - in
     - Held high during scan test. Opens every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. Each slice carries four.

``ctl_clk`` is made inside the top by a clock gate on ``clk``. The gate is
enabled in a core cycle when the registered ``ctl_phase`` is high and the gate
was not enabled in the cycle before, so it never passes two edges in a row.
While the control domain is in reset the gate runs every second cycle whatever
``ctl_phase`` does, so that a control reset always takes effect. In
four-state simulation ``ctl_clk`` is known from the first ``ctl_phase`` pulse
of a reset, so a chip's own four-state runs should keep ``ctl_phase``
running during the power-up reset.

A reset of one domain alone does this:

* Core reset (``rst_n`` low). Every batch in flight is dropped, all queues are
  emptied, the ring restarts at slot 0 with all 1,024 credits held by the
  vertex side, the clear busy bit and any pending clear request are dropped,
  the event counters and error bits return to zero, and the hierarchical-Z
  buffer is invalid until the next clear (every lookup returns "not culled").
  The control registers keep their values.
* Control reset (``ctl_rst_n`` low). The control registers return to their
  defaults. Batches in flight keep the settings they were given at their first
  kept index beat. New settings take effect from the next batch. A control
  reset does not change the clear state or any lookup result.

While a domain is in reset, every ready output that it drives is low. A
port's ready outputs are low from the third rising edge of its clock at which
its domain's reset input is low (either reset input for the AXI4-Lite port).
Transfers taken up to and including that edge, in either direction, belong to
the traffic that the reset drops. The
AXI4-Lite port accepts nothing (``axi_awready``, ``axi_wready``,
``axi_arready`` low) while either domain is in reset, and an access already
accepted when a reset begins is dropped without a response. Every port accepts
a transfer in the first cycle after its domain's reset ends (the reset is
ended when the port's ready rises, at most 12 core cycles after the reset
input rises).

Position link
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pos_valid``
     - 1
     - in
     -
   * - ``pos_ready``
     - 1
     - out
     -
   * - ``pos_data``
     - 128
     - in
     - Vertex 0 of the beat in bits 63:0, vertex 1 in bits 127:64
   * - ``pos_count``
     - 1
     - in
     - 0: one vertex (bits 63:0), 1: two vertices
   * - ``pos_last``
     - 1
     - in
     - Last beat of the batch

A position word is 64 bits: x in bits 19:0 and y in bits 39:20, both signed
16.4 fixed point (pixel units, four fraction bits), and depth in bits 63:40,
unsigned. Vertices of a batch are numbered from 0 in arrival order, vertex 0
of a beat before vertex 1. A batch has 1 to 32 vertices. Vertices beyond 32
are dropped, take no ring slot and return no credit, and set error bit
``batch_too_long``.

The k-th vertex accepted since the core reset owns ring slot k mod 1,024. The
ring slot of a batch's vertex 0 is the batch's base slot.

Index link
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``idx_valid``
     - 1
     - in
     -
   * - ``idx_ready``
     - 1
     - out
     -
   * - ``idx_data``
     - 60
     - in
     - Triangle k in bits 15k+14:15k, k = 0 to 3
   * - ``idx_mask``
     - 4
     - in
     - Bit k set: triangle k is present
   * - ``idx_last``
     - 1
     - in
     - Last beat of the batch

A triangle is three 5-bit vertex indices within its batch: v0 in bits 4:0,
v1 in bits 9:5 and v2 in bits 14:10. Present triangles take consecutive
triangle numbers in lane order, from 0 at the start of each batch. A batch
has 0 to 64 triangles. Triangles beyond 64 are dropped and set error bit
``batch_too_long``.

Each batch ends with exactly one beat with ``pos_last`` on the position link
and one beat with ``idx_last`` on the index link. The n-th batch on one link
is the n-th batch on the other. A batch with no triangles is one index beat
with mask 0000 and ``idx_last``. A beat with mask 0000 without ``idx_last``
is dropped and sets error bit ``empty_beat``.

A triangle that names a vertex index at or beyond the batch's vertex count is
dropped (it is neither tested nor a survivor, and references no vertex, but
keeps its triangle number) and
sets error bit ``index_range``. Triangles are tested as soon as their three
vertices have arrived. The position link may lead by up to 64 batches (16 a
slice) and the index link by about four full batches (one a slice). A sender
must never hold one link waiting for the other.

Survivor link
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``surv_valid``
     - 2
     - out
     - Lane 1 is valid only with lane 0, and neither lane changes while
       ``surv_ready`` is low
   * - ``surv_ready``
     - 1
     - in
     - Takes both valid lanes
   * - ``surv_data``
     - 96
     - out
     - Lane 0 in bits 47:0 (the older), lane 1 in bits 95:48

A transfer happens when ``surv_valid[0]`` and ``surv_ready`` are high, and
moves every valid lane. The survivor descriptor is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``slot0``
     - Ring slot of the triangle's v0
   * - 19:10
     - ``slot1``
     - Ring slot of v1
   * - 29:20
     - ``slot2``
     - Ring slot of v2
   * - 35:30
     - ``triangle``
     - Triangle number within the batch
   * - 39:36
     - ``batch``
     - Batch number, counted from 0 after the core reset, modulo 16
   * - 40
     - ``front``
     - The triangle is front-facing
   * - 41
     - ``batch_end``
     - The batch's last descriptor
   * - 46:42
     - ``vertices_m1``
     - Vertex count of the batch minus one, valid with ``batch_end``
   * - 47
     - ``has_triangle``
     - 1 for a survivor, 0 for an end-only descriptor

Ring slot of vertex v is (base slot + v) mod 1,024. Descriptors leave in API
order: batch by batch, and by triangle number within a batch. Each batch ends
with exactly one descriptor with ``batch_end``. It is the batch's last
survivor when that is known in time, and otherwise an end-only descriptor
(``has_triangle`` 0, with slot, triangle and front fields zero). A batch with
no survivors always ends with an end-only descriptor. The block does not hold
a survivor back to learn whether it is the batch's last: when the output would
otherwise be idle, a survivor leaves without ``batch_end``, and the batch is
closed later by an end-only descriptor.

A batch's ``batch_end`` descriptor leaves only after the batch's kill mask
has been recorded by the ring scoreboard.

Ring link
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_cons_valid``
     - 1
     - in
     - Consumption from attribute shading
   * - ``ring_cons_ready``
     - 1
     - out
     -
   * - ``ring_cons_count``
     - 11
     - in
     - Slots passed by attribute shading, killed or not. A count of 0 is
       legal and passes nothing
   * - ``ring_credit_valid``
     - 1
     - out
     - Freed slots
   * - ``ring_credit_ready``
     - 1
     - in
     -
   * - ``ring_credit_count``
     - 11
     - out
     - Slots freed before ``ring_credit_valid`` rose, 1 to 1,024. The count
       is held until taken, and slots freed meanwhile go into the next
       transfer

The vertex side holds 1,024 credits after the core reset, spends one for each
vertex it sends, and gets them back from ``ring_credit_count``. The ring
scoreboard keeps three 11-bit sequence pointers: allocated (H, advanced by
each accepted vertex), consumed (C, advanced by ``ring_cons_count``) and tail
(T). A slot between T and H is freed when it is killed or behind C. T moves
over freed slots in order, and never more than 1,023 slots ahead of C. Each
slot that T passes becomes a credit. So a killed slot is credited before
attribute shading passes it, and a surviving slot when attribute shading has
passed it.

A vertex's kill bit is set when no surviving triangle of its batch names it.
Attribute shading counts a batch's slots only after it has received the
batch's ``batch_end`` descriptor. A consumption count is judged against H as
it stands in the cycle that applies it. Consumption that would move C beyond H is
ignored and sets error bit ``ring_underflow``. A vertex accepted while the
vertex side holds no credit (H - T = 1,024) sets error bit ``ring_overflow``,
and the ring's contents are then undefined until the next core reset.

Tile update link
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``zup_valid``
     - 1
     - in
     -
   * - ``zup_ready``
     - 1
     - out
     - Low during a clear sweep, in reset, and for single cycles while an
       update waits for its bank's write-back. Up to three updates may follow
       a marker before it falls for the sweep
   * - ``zup_tile``
     - 13
     - in
     - Tile number ty x 120 + tx; 8,191 is the clear marker
   * - ``zup_depth``
     - 16
     - in
     - The tile's farthest depth

The render target is 3,840 x 2,160 pixels, 120 x 68 tiles of 32 x 32 pixels.
An update replaces the stored farthest depth of its tile. Tile numbers 8,160
to 8,190 are dropped and set error bit ``tile_range``. The back end must
truncate (or round towards far) its 24-bit depth to the 16 most significant
bits.

Hierarchical-Z buffer
~~~~~~~~~~~~~~~~~~~~~

Four tiles form a 64 x 64-pixel quad, (qx, qy) = (tx >> 1, ty >> 1), 60 x 34
quads. A quad is one 64-bit word with tile {ty[0], tx[0]} in bits 16t+15:16t.
Quad (qx, qy) lives in bank {qy[0], qx[1:0]} at address (qy >> 1) x 15 +
(qx >> 2), which is at most 254.

A triangle whose bounding box lies inside one quad of the target looks up that
quad. Its nearest depth is truncated to 16 bits (depth[23:8]). With depth
direction "less" (nearer is smaller), it is culled only if its truncated
nearest depth is strictly greater than the stored depth of every tile that its
box touches. With direction "greater" it is culled only if it is strictly
smaller than every one. Equal depths never cull. The far value is 0xFFFF for
"less" and 0x0000 for "greater".

Clears. Writing 1 to ``CLEAR.request`` adds a clear request. From that moment
every lookup returns "not culled". The back end sends the clear marker (tile
8,191) on the update link after the last update of the old frame. Every
marker, once every earlier update has been written, sweeps the far value of
the direction in ``CONTROL`` bit 5 when the sweep starts into every word (256
cycles), and takes back one request if any is pending. ``zup_ready`` falls for
the sweep within six cycles of the marker, after at most three more updates,
and rises at most 267 cycles after it. Cycles are counted in rising edges from
the one that accepts the marker (edge 0), and ``zup_ready`` falls or rises at
edge n when it is low or high from the cycle after edge n. The bounds allow
for up to three updates still waiting ahead of the marker, each held for one
cycle by its bank's write-back, and for the write-back of every merge register
before the sweep. With no update waiting, ``zup_ready`` falls at edge 3 and
rises at edge 260, or at edge 263 when a merge register is written back
first. Lookups and clear requests do not move either edge. A marker among the
three updates that may follow an earlier one is swept straight after it. If
it directly follows the earlier marker, ``zup_ready`` stays low through both
sweeps, and each marker that directly follows another adds 257 cycles to the
rise bound (524 cycles for two markers in a row). Otherwise ``zup_ready``
rises after the earlier sweep, and the bounds above hold for the later marker
counted from that rise. Lookups return "not culled"
while any request is pending or a sweep is running, and from the core reset
until the end of the first sweep. A request and a marker accepted within two
core cycles of each other may be taken in either order (the order is free).
Outside that window, if the marker comes first, the register
write that follows keeps lookups "not culled" until the next marker and sweep.
Up to 15 requests are counted. A further request's write response is held
until a marker takes one back, and later writes wait behind it. A request
written while the previous one is still crossing to the core domain is held
for that crossing.

Ordering at one resource:

* A lookup and an update of the same quad in the same cycle: the lookup sees
  the state before the update. A lookup one cycle after an update is accepted
  at ``zup_`` sees it only if the update has reached the bank's merge
  register, which takes at most 3 cycles; the bench checks with a 4-cycle gap.
* Updates of one quad on consecutive cycles all take effect, in order.
* Two slices asking for the same bank: one word a cycle, the order between
  slices is free. Two slices asking for the same word in the same cycle are
  served by one read.

Control port (AXI4-Lite)
------------------------

The port is on ``ctl_clk``, 32-bit data, 8-bit byte address. Every access has
response OKAY. Reads of unmapped addresses return 0 and writes to them or to
read-only registers are ignored. Address bits 1:0 are ignored. Write strobes
apply by byte. A write and a
read presented together are both served, the order between them is free.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
   * - ``axi_awvalid``, ``axi_awready``, ``axi_wvalid``, ``axi_wready``,
       ``axi_bvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_arready``,
       ``axi_rvalid``, ``axi_rready``
     - 1
   * - ``axi_awaddr``, ``axi_araddr``
     - 8
   * - ``axi_wdata``, ``axi_rdata``
     - 32
   * - ``axi_wstrb``
     - 4
   * - ``axi_bresp``, ``axi_rresp``
     - 2

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``CONTROL``
     - RW, default 0x1F
     - bit 0 backface cull, 1 zero-area cull, 2 small-primitive cull,
       3 hierarchical-Z cull, 4 front is counter-clockwise (positive area),
       5 depth direction "greater"
   * - 0x04
     - ``CLEAR``
     - W: bit 0 requests a clear. R: bit 0 busy (a request pending or a
       sweep running), bit 1 the buffer is valid (swept since the core
       reset, with no request pending or in flight and no sweep running)
     -
   * - 0x08
     - ``ERROR``
     - R, write 1 to clear
     - Sticky: bit 0 ``index_range``, 1 ``empty_beat``, 2 ``ring_overflow``,
       3 ``ring_underflow``, 4 ``batch_too_long``, 5 ``tile_range``
   * - 0x0C
     - ``RING``
     - R
     - bits 10:0 credits held by the block (H - T), bits 26:16 unconsumed
       slots (H - C)
   * - 0x10
     - ``TRIANGLES``
     - R
     - Triangles tested
   * - 0x14
     - ``BACKFACE``
     - R
     - Triangles culled as back-facing
   * - 0x18
     - ``ZERO_AREA``
     - R
     - Triangles culled as zero-area
   * - 0x1C
     - ``SMALL``
     - R
     - Triangles culled as small primitives
   * - 0x20
     - ``HIZ``
     - R
     - Triangles culled by the hierarchical-Z test
   * - 0x24
     - ``SURVIVORS``
     - R
     - Survivor descriptors sent (end-only ones not counted)
   * - 0x28
     - ``BATCHES``
     - R
     - Batches closed on the survivor link
   * - 0x2C
     - ``UPDATES``
     - R
     - Tile updates accepted, those dropped for ``tile_range`` included,
       markers not counted
   * - 0x3C
     - ``ID``
     - R
     - 0x43554C31

Counters are 32 bits, wrap, and live in the core domain with the error bits
and the busy bit; a read returns their value at the read. Tile updates,
``tile_range``, ``empty_beat``, ``batch_too_long`` and the allocation pointer
H count a beat as the port accepts it, however long the beat then waits in an
input stage. A triangle culled
for several reasons counts once, under the first of backface, zero area,
small primitive, hierarchical Z. An error event within four core cycles of
a write of 1 to its bit may be cleared or kept (the order is free). A batch takes the control settings at the
acceptance of its first index beat that is kept, and keeps them for all its
triangles. A dropped empty beat (mask 0000 without ``idx_last``) is not that
beat. A ``CONTROL`` write applies to every batch whose first kept index beat
is accepted 8 or more core cycles after the write response, and to none whose
first kept beat was accepted before the response.

Culling tests
-------------

With vertices (x0, y0), (x1, y1), (x2, y2), the signed doubled area is
(x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0), exact. With ``CONTROL`` bit 4 set a
positive area is front-facing, otherwise a negative one is. A zero area is
neither front- nor back-facing.

* Backface: culled if back-facing.
* Zero area: culled if the area is 0.
* Small primitive: culled if no pixel centre (i + 0.5, j + 0.5) lies inside
  the closed bounding box of the three vertices.
* Hierarchical Z: the box lies inside one quad of the target (x and y in
  [0, 3840) and [0, 2160), one quad for the minimum and maximum corner) and
  the test above culls it.

``front`` in the descriptor is 1 for a front-facing survivor. A disabled test
culls nothing.

Slice ports
-----------

All links between the top and a slice are registered at both ends, and the
top's credits keep every sender from overrunning its receiver, so no ready
signal crosses the partition boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 1
     - in
     - ``rst_n`` is the top's synchronised core reset
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     -
   * - ``pos_valid``
     - 1
     - in
     - One position beat, always accepted (credit)
   * - ``pos_slot``
     - 4
     - in
     - Position slot of the batch
   * - ``pos_vertex``
     - 5
     - in
     - Vertex number of the beat's vertex 0
   * - ``pos_count``, ``pos_last``
     - 1
     - in
     - As on the top's link
   * - ``pos_base``
     - 10
     - in
     - Base ring slot of the batch
   * - ``pos_data``
     - 128
     - in
     -
   * - ``pos_credit``
     - 1
     - out
     - A position buffer entry is free; 4 credits after reset
   * - ``idx_valid``
     - 1
     - in
     - One index beat, always accepted (credit)
   * - ``idx_slot``
     - 4
     - in
     -
   * - ``idx_data``, ``idx_mask``, ``idx_last``
     - 60, 4, 1
     - in
     - As on the top's link; a beat with mask 0000 has ``idx_last``
   * - ``idx_first``
     - 6
     - in
     - Triangle number of the beat's first present triangle
   * - ``idx_control``
     - 6
     - in
     - The batch's snapshot of ``CONTROL`` bits 5:0
   * - ``idx_credit``
     - 1
     - out
     - One triangle entry is free; 64 credits after reset. A beat takes one
       entry for each present triangle, and an empty beat one entry
   * - ``slot_free``
     - 1
     - out
     - The oldest position slot is free again; 16 credits after reset
   * - ``zreq_valid``
     - 1
     - out
     - One lookup (credit)
   * - ``zreq_tag``
     - 5
     - out
     - Depth wait queue entry
   * - ``zreq_qx``, ``zreq_qy``
     - 6
     - out
     - Quad
   * - ``zreq_tiles``
     - 4
     - out
     - Tiles that the box touches
   * - ``zreq_depth``
     - 16
     - out
     - Truncated nearest depth
   * - ``zreq_greater``
     - 1
     - out
     - Depth direction of the batch
   * - ``zreq_credit``
     - 1
     - in
     - A lookup buffer entry is free; 4 credits after reset
   * - ``zrsp_valid``, ``zrsp_tag``, ``zrsp_cull``
     - 1, 5, 1
     - in
     - The result for one tag, always accepted
   * - ``rec_valid``
     - 1
     - out
     - One order queue word (credit)
   * - ``rec_data``
     - 64
     - out
     - The word, below
   * - ``rec_credit``
     - 1
     - in
     - An order queue word is free; 128 credits after reset
   * - ``kill_valid``
     - 1
     - out
     - One kill mask (credit)
   * - ``kill_base``
     - 10
     - out
     - Base ring slot of the batch
   * - ``kill_mask``
     - 32
     - out
     - Bit v: vertex v of the batch is killed; zero beyond the vertex count
   * - ``kill_credit``
     - 1
     - in
     - The kill has been recorded; 1 credit after reset
   * - ``evt_tested``, ``evt_backface``, ``evt_zero_area``, ``evt_small``,
       ``evt_hiz``, ``evt_index_range``
     - 1
     - out
     - One-cycle event pulses for the counters and error bits

Order queue word (``rec_data``): a survivor record is 22 bits, v0 in 4:0, v1
in 9:5, v2 in 14:10, triangle number in 20:15 and front in 21.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - record 0
   * - 43:22
     - record 1
   * - 44
     - record 0 valid
   * - 45
     - record 1 valid (only with record 0)
   * - 46
     - batch end: the batch has no records after this word
   * - 52:47
     - vertex count (1 to 32), valid with batch end
   * - 63:53
     - zero

A slice sends a batch's kill mask no later than the cycle in which it sends
the word with that batch's batch end. The top records every kill before the
word that follows it can reach the survivor port, since the kill path is
shorter than the path through the order queue. An assertion in the top checks
that no ``batch_end`` descriptor leaves before its batch's kill is recorded.

A slice frees a position slot (``slot_free``) after the batch's kill mask has
been sent. The dealer sends no beat of a slice's batch n + 16 on either link
before the ``slot_free`` of its batch n. Slots are used and freed in order, so the dealer gives batch n of a
slice slot n mod 16.
