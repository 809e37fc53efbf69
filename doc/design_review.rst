Design review of the cull unit
==============================

The plan was reviewed before any design work by working concrete cases through
it, with only the requirements and the plan to hand. Every finding below was
shown with a failing case and has been fixed in the plan, and each names the
testbench run or check that covers it. Run names are those of the
specification's verification plan (*Specification of the cull unit*, section
"Verification"). Rows R8 and R9 also give what the layout runs have shown so
far. Rows R11 to R26 come from the layout runs and changed the floorplan or
the flow's plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Attribute shading is stalled while fully culled batches keep coming.
       Their kills move the tail and release credits, so the tail laps
       consumption. A later consumption count then frees live slots of a
       newer batch, whose attributes get overwritten.
     - critical
     - Kill bits only record kills. The tail passes slots that are killed or
       already consumed, and never runs more than 1,023 slots ahead of
       consumption. Consumption beyond allocation is ignored and flagged.
       Attribute shading counts a batch's slots only after its batch end.
     - backpressure_ring, and the Murphi ring model
   * - R2
     - A batch without triangles sent no index beat, so the dealer paired
       every later batch's triangles with the wrong positions and the last
       batch never ended.
     - critical
     - Exactly one ``last`` beat per batch on each link. An empty batch is
       one index beat with mask 0000 and ``last``. Mask 0000 without
       ``last`` is an error.
     - batches_errors
   * - R3
     - Single-port banks with reuse of the last triangle's vertices only.
       Triangle (0,4,8) needs three cycles, and random triples give about
       0.66 triangles a cycle per slice, 2.6 for the block.
     - critical
     - A vertex cache per slice, filled by a fetcher that runs ahead and
       reads each vertex once per batch. The tests read it through a
       three-port crossbar.
     - random
   * - R4
     - Hierarchical-Z banks have one port and no write mask. An update is a
       two-cycle read-modify-write, two updates to one quad in a row lose
       the first, updates reach only 0.56 a cycle, and blocking lookups
       limit the block to 3.27 triangles a cycle.
     - critical
     - A merge register per bank, read through by lookups and updates. One
       read serves every slice that wants the word. A slice's lookups are
       sent out of order from a four-entry buffer. Depth wait queue of about
       16, built at 20 so that every order of a half-culled batch holds four
       triangles a cycle. The all-lookup rate is stated as measured.
     - workload, workload_rings, workload_shift2, workload_shift5n, hiz
   * - R5
     - A clear written by register sweeps tile 500 at cycle 40, and a late
       update of the old frame then restores its old depth at cycle 300,
       so a visible triangle of the new frame is culled.
     - major
     - The register write only makes lookups return "not culled". The
       sweep waits for the back end's clear marker on the update link,
       after its last update of the old frame, with the merge registers
       written back.
     - clear
   * - R6
     - A one-cycle event falls in a core cycle with no control clock edge
       and is lost. A core reset in mid-clear leaves busy stuck. A clear
       written during a core reset completes and is lost.
     - major
     - Busy, sticky error bits and counters live in the core domain and are
       read through. The clear request is a level that the core
       acknowledges. A core reset drops busy. The AXI4-Lite port accepts
       nothing while either domain is in reset.
     - batches_errors, resets
   * - R7
     - Taking the bank from the low bits of x and y put 270 to 300 quads
       into a 256-word bank, or aliased quad (0,32) onto quad (0,0).
     - major
     - Bank {qy[0], qx[1:0]}, address (qy >> 1) x 15 + (qx >> 2), at most
       254.
     - hiz, with an assertion on the address
   * - R8
     - With feed points 50 um apart, the spine's 34 mW of macros alone drop
       about 2.1% at the top, above its 1.5% share.
     - critical
     - Feed points 30 um apart on each rail, and a grid-only analysis with
       the macro powers at the floorplan.
     - ir check at both levels with the planned feed points. The grid-only
       run of commit 44245c2, with slices at 24.2 mW, gave 1.75% on VDD and
       1.49% on VSS at SS (estimates). Sign-off passes it since the top's
       third run (commit 5fbb408): 1.33% on VDD and 1.48% on VSS at the
       workload's 215.5 mW. The slice drops 0.28% (commit 386354a, straps
       2.7 um apart).
   * - R9
     - A 69 um spine is 73% full before some 5,000 hold buffers at the
       macro pins, and four stacked 21.6 um banks leave 1.6 um of an 88 um
       slice edge.
     - major
     - Spine 88 um, slices 108 x 92 um, die 304 x 196 um. Macro clocks
       arrive ahead of their drivers where that saves hold buffers. As
       built, the slices are 123.984 x 104.76 um and the die 336.096 x
       211.68 um. The banks stand in two columns of four whose pin edges face
       each other across the crossbar (commit 3a61dd0), because in the first
       layout bank pins faced the slices.
     - Floorplan check and top-level global placement in CI. Placed spine at
       43.5% (commit b7b380b). A global route of that placement reported no
       overflow, on the provisional slice views.
   * - R10
     - A triangle waited for its batch's last position. With both links
       starting together, triangle (0,1,2) of a 32-vertex batch left after
       about 38 cycles.
     - major
     - A written mask per position slot lets a triangle start once its own
       three vertices are in. Latency counts from the later of its index
       beat and its last vertex's beat.
     - latency
   * - R11
     - Scan chains stitched by location join flops on different clock
       branches, mostly of different clock gates, with no common clock path
       below the root. Each such hop misses hold at FF without a buffer: the
       slice's tree step added 5,714 hold buffers, 5,315 of them on hops,
       and the top's 2,957.
     - major
     - The chains are stitched again along the built tree before timing
       repair, so that most hops stay on one clock leaf, where
       reconvergence pessimism removal keeps about 20 ps of hold.
     - Tree-step trials on the third slice build's placement (467 hold
       buffers, commit b5214b1) and the top's seventh build's (1,127,
       commit f8833ea); scan flush on their netlists.
   * - R12
     - The slice's detailed router, on M2 to M5 alone, leaves hundreds of
       markers in every 10 um square whose cells fill more than about 75%
       of its rows, and none under 40%. Flops swapped for the wider scan
       flops after placement, and the tree and repair buffers, took
       flop-dense squares from 55% to 86%.
     - major
     - Flops are placed as scan flops, global placement aims near its lower
       bound without padding, and the M5 straps stand at 5.4 um.
     - Utilization map of the tree step and the router's marker map,
       run record of the slice's routing.
   * - R13
     - The top's global placer counts the slices at exactly its target
       density, so cells leak onto them late in the run and the placement
       diverges at every target.
     - major
     - Global placement runs inside a fence on the spine, with the row-free
       strips blocked and the port buffers held at their pins.
     - Top placement (overflow 0.099 without a revert, commit b6d06e3).
   * - R14
     - The flow's two-corner session gives the control clock the slow
       corner's latency at FF, so hold repair put about ten buffers on
       every path from the core clock into the AXI read data.
     - major
     - The control clock is deleted from the flow's constraints before
       repair at the tree step. Sign-off times it one corner at a time.
     - Top tree-step trial (commit f8833ea) and the top's sign-off run.
   * - R15
     - The slice's four position banks abutted, so each upper bank's lowest
       pin (48 nm above its edge) left no room for the router's via landing
       beside the obstruction of the bank below: three M4 spacing markers
       that the router could not clear.
     - major
     - The banks stand three M4 tracks (0.144 um) apart.
     - Slice routing record (three markers at commit 34ac6df, none in the
       release run at ffb0ebc).
   * - R16
     - The vertex cache's gated clock leaves spread 12 to 19 registers over
       up to 75 um; routed, their far pins exceed the 60 ps clock slew at
       TT, which the flow's estimate does not show.
     - major
     - Leaves wider than 35 um are split among clones of their driver at the
       tree step, before the chains follow the leaves.
     - Slice sign-off: 216 pins over at 34ac6df, 40 at ffb0ebc (dummy loads
       left leaves unsplit), none at 07988e0, which then missed port skew
       and one scan hop's hold (release record); none at 2c4ec07, with the
       rows R19 and R20, where the slice signs off (closure run record).
   * - R17
     - Hold was repaired to 0 ps at global route and lost in routing: the
       top's position inputs and the slices' outputs missed by 10 ps in
       sign-off.
     - major
     - Repair sees the core clock's data inputs 13 ps earlier and the
       slices' early data arcs 5% faster than sign-off does.
     - Top sign-off at 34ac6df (-6.59 ps inside the hierarchical-Z buffer,
       position inputs met) and at ffb0ebc (+0.32 ps).
   * - R18
     - The top's port nets to the slices' west and east pins were routed
       over the slices on M2 to M4 with detours, where global route had
       counted free tracks, and their far pins read up to 0.529 ns of slew
       at SS in sign-off.
     - major
     - M6 and M7 get no global-route adjustment at the top, and M2 to M5
       are closed to global routing over each slice's outline and its edge
       strips, open only where the slice's pins face the spine.
     - Global-route trials on the release run's tree step (port nets with
       over 20 um of M2 to M4: 119 to 14, port-net slew record); closure
       run: no port net over the limit.
   * - R19
     - The flow's slew repair at global route reads wires on the platform's
       layer values, which sign-off's extraction exceeds: the slice's worst
       net read 240 ps in the flow and 364 ps in sign-off.
     - major
     - Slew is repaired on layer values scaled to sign-off's (R x1.8,
       C x1.25) with 10% margin, buffers and inverters still over 90% of
       the limit go up a size inside incremental global routing, and the
       routed level's ECO round makes the driver of a net over 80% of the
       limit one flavour faster.
     - Slice signal-slew record; closure run (slice 0 pins over, worst
       314.8 ps; top 4 driver outputs over, worst 395.5 ps, before the
       ECO round's slew pass was added); release run at f04bc6a (0 pins
       over at both levels, the top's worst 290.7 ps).
   * - R20
     - Splitting wide clock leaves moves hold and port-register arrivals:
       the second global-route reroute undid the hold repair (-88 ps on
       the estimate), and the depth queue's record registers ran 49.2 ps
       ahead of the registers' mean at SS, over the 47.6 ps port-skew
       limit.
     - major
     - Hold is repaired again after the second reroute; the split leaves'
       parents go to BUFx12; the routed slice's ECO round slows the leaf
       driver of a port register over 40 ps ahead, and finds registers
       through the timer's pins (a bracketed name was not found by name,
       which left one scan hop 1.57 ps short).
     - Closure run: slice hold +5.07 ps at FF, port skew 40.7 ps at SS,
       SIGNOFF PASS at 2c4ec07; the same figures in the release run at
       f04bc6a.
   * - R21
     - The slice's timing view had no slew limit on its inputs, so neither the
       top's repair nor its sign-off judged the slew at the slices' pins: 57
       position and index inputs of the signed-off top read up to 417.9 ps
       at SS, over the 320 ps limit.
     - major
     - Each view carries the kit's 320 ps on every input; the top is built
       again against these views.
     - ``make handoff-timing`` on the release layout fails with the 57 pins
       (run record "Hand-off views: causes and fixes on the layout of
       release 1.0"); the top built on the new views passes sign-off and
       the hand-off timing with no input over 320 ps (releases 1.0.1 and
       1.1, run record "Release run of commit fdd59c5 (release 1.1)").
   * - R22
     - A vertex-cache entry's clock gate buffer drove its 11 to 17 split
       leaves over the whole cache, and the parent nets' shape gave 4.2 kOhm
       to the farthest clone: 357.1 ps of slew at SS on the entry clocks,
       over the 320 ps limit (layout run of 012cffe). Double spacing on
       those nets tripled the routing time and left 361.1 ps (run of
       495fd8e).
     - major
     - A level of buffers under each parent of split leaves that spans more
       than 60 um (``CLOCK_PARENT_SPAN``), at the slice's tree step.
     - Layout run of 6cdb65b: the entry clocks' worst slew 152.9 ps, the
       slice's worst pin 295.9 ps, slice SIGNOFF PASS.
   * - R23
     - A north pin of the top stood 0.056 um from an M7 supply strap, with
       the last M6 pair beneath the pins, and the router shorted it to VDD
       (layout runs of 012cffe and 6cdb65b): the pin script had taken the
       grid's offsets, the straps' centre lines, as the bands' starts.
     - major
     - The bands start half a strap width before the offsets, and every pin
       stands 0.29 um or more from the nearest strap of its layer.
     - Layout run of 3067f6d: routing, DRC and LVS clean on the layout;
       the floorplan check's pin-order item.
   * - R24
     - Over a slice a west or east port net has only M6, about 4.5 tracks
       in a global-route cell. With the 215 west pins on every third track
       the global router sent 78 of them more than 40 um round through the
       channel between the slices, with no overflow, and ``idx_last``'s port
       buffer read 333.8 ps of input slew at SS (layout run of 3067f6d).
     - major
     - West and east pins on every fifth M6 track.
     - Layout run of 767a359: no west net more than 40 um out of its way,
       worst signal slew 310.5 ps, top SIGNOFF PASS.
   * - R25
     - Where a row ends at a memory's halo or a slice, the rail beyond the
       last M5 strap pair is fed from one side, and a clock cell there drops
       it most: memory clock buffers read 1.525% on VSS (layout run of
       012cffe) and a leaf buffer 1.588% on VDD (layout run of 3067f6d),
       against 1.5%.
     - major
     - Memory clock buffers one strap pitch into the rows, and every cell
       that drives a clock net beside a strap pair of its row before
       legalisation at the top's tree step.
     - Layout run of 767a359: the worst standard cell 1.032% on VDD and
       0.884% on VSS; the worst points are the slices' supply points
       (1.454%, 1.405%).
   * - R26
     - A lockup latch in a top scan chain took the clock of the flop before
       it but was placed halfway to the next flop, 100 um from its leaf, and
       read 69.3 ps of clock slew at TT, against 60 (layout run of
       6cdb65b).
     - minor
     - The latch is placed beside the flop before it.
     - Layout run of 767a359: clock slew 46.6 ps, 0 of 6,839 clock pins
       over.

The review also noted four smaller points, each fixed in the plan. The
``ctl_phase`` enable never opens the gate two cycles running, and the gate
runs during a control reset. The kit's 256 x 64 model ORs each write into the
old word, so the project models all three macros itself. The scoreboard's
tail-search loop may take two cycles if one cycle needs too many SLVT cells.
The 64-entry index FIFO is enough only while triangles start before their
batch's last position, which the workload run shows.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``surv_ready`` is held low while three-vertex batches of one
       triangle flow. Batch 64 takes batch 0's position slot while batch 0's
       survivor still waits in the order queue, and the survivor is then
       expanded with batch 64's base slot.
     - critical
     - ``survivor_merge`` keeps its own running base slot and batch number,
       adding each batch's vertex count at its batch end.
     - backpressure_ring
   * - S2
     - Two clear requests are outstanding and one marker arrives. The sweep
       ends and lookups resume, so the second frame is culled against the
       first frame's depths.
     - major
     - Requests and markers are both counted in the core domain, and every
       marker sweeps. Lookups return "not culled" until the counts match
       and the sweep is done. A new request stalls until the previous one
       is taken.
     - clear
   * - S3
     - A 24-bit triangle depth was compared with a 16-bit tile depth
       without a rule, which could cull a visible triangle whose depth
       differs from the tile's only in the low bits.
     - major
     - The triangle's nearest depth is truncated to bits 23:8 and culled
       only when strictly farther than every covered tile, in either
       direction. The back end truncates or rounds towards far.
     - hiz
   * - S4
     - A 32-entry vertex cache stalls at every batch change when the next
       batch reuses vertex 0 (4 x 8 tori). The block reaches 3.88 triangles
       a cycle.
     - major
     - The next batch's vertices are fetched before the current batch
       ends. The next batch's cache entries are independent of the current
       batch's.
     - workload
   * - S5
     - A survivor waited to learn whether it was its batch's last, which
       breaks the 24-cycle bound when the batch's next triangle is far
       behind.
     - major
     - When the output would idle, the survivor leaves without batch end,
       and an end-only descriptor closes the batch. The descriptor gains
       ``has_triangle`` (bit 47), and the vertex count becomes 5 bits
       holding the count minus one.
     - latency

Project decisions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``ctl_phase`` high in the cycle that ends at the control clock edge
       reaches the gate only after the input register, so ``ctl_clk`` would
       rise one core cycle after the cluster's control clock and the
       AXI4-Lite budgets would be counted from the wrong edge.
     - major
     - ``ctl_phase`` is high one core cycle earlier, in the cycle before the
       one that ends at the control clock edge, because the port is
       registered.
     - batches_errors, resets, and the timing of the ``axi_`` ports
   * - D2
     - A ready signal from the top into a slice, or back, would either add
       a skid cycle to every link or form a path through two partitions
       that neither level can time alone.
     - major
     - Slices and the top talk by credits, with registers at both ends of
       every link, so no ready crosses the partition boundary.
     - backpressure_ring, with assertions that no credit counter overflows, and
       the slice's own timing

Protocol models
---------------

Rows for what the Murphi models of the ring protocol and the tail-search
pipeline find go in this section, numbered P1 onwards, each with its
counterexample and the case of the backpressure_ring run that replays it. The models, their
sizes and what they leave out are described in *Protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With no limit on the tail, or a limit of a whole ring, two fully
       culled batches fill the ring while the output is stalled. The tail
       passes slot 0, the vertex side reuses it for a live vertex, and when
       T - C reaches the ring size the distance reads as "behind C", so the
       live slot is freed.
     - critical
     - Distances are signed 11-bit differences, "behind C" is 1 to 1,024,
       and the tail never runs more than 1,023 slots ahead of C.
     - backpressure_ring (full ring, fully culled batches, ``surv_ready`` low for 70
       batches)
   * - P2
     - A ``batch_end`` that leaves before its kill is recorded lets attribute
       shading consume the batch first; the kill then arrives for a batch
       that no longer exists.
     - critical
     - The merge holds a batch end until the kill is recorded, and an
       assertion checks it.
     - backpressure_ring, and the assertion runs with the merge's wait removed
   * - P3
     - A tail-search write cycle that writes back the kill window it read
       loses a kill that arrived in the read cycle.
     - major
     - Each kill bit has its own set and clear, and the write cycle clears
       only the bits it passed.
     - backpressure_ring (a culled batch's kill swept over the cycles around the tail)
   * - P4
     - A tail search that reads every cycle sees the old T in its second
       read and credits the same slot twice.
     - major
     - A two-cycle loop with no bypass of T: read, then write, then the next
       read.
     - backpressure_ring (long runs of killed slots with consumption every cycle)
