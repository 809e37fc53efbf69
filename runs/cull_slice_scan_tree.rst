cull_slice: scan chains along the clock tree, and the hold buffers they saved
=============================================================================

The slice's tree step inserted 5,714 hold buffers in its third build (the
build of the third to fifth sign-off runs), nearly all on scan hops, and the
slice went from 52% start utilization to about 58% (mean of the 10 um squares
of the logic, 86% in the densest). They were counted by path class on the tree
step's database with ``flow/scripts/hold_buffer_report.tcl``::

    hold buffers, scan hop               5315
    hold buffers, port                    390
    hold buffers, macro                     0
    hold buffers, register to register      9
    hold buffers, total                  5714

Why a hop needs delay
---------------------

A hop is a flop's QN straight into the next flop's SI. Every hop of the routed third build was timed at FF with the flow's constraints (both scan inputs
free) in OpenSTA, once with the hold buffers in place and once with every
buffer that served only a hop taken out again. Hops whose two flops hang on
one clock leaf hold with about 20 ps to spare at FF, with the 8 ps of
uncertainty already counted, because reconvergence pessimism removal gives
back the 5% early and late derate over the whole shared clock path (20.97 ps
on a typical hop). The stitching by location joined flops of different
branches, mostly of different clock gates (the vertex cache and the index
FIFO gate each entry), which share no clock path below the root. Such a hop
loses the derate over about 150 ps of tree on each side::

    u_index_fifo.g_entry[50].word[9]$_DFF_P_/QN -> idx_data_q[53]$_DFF_P_/SI
      launch clock through the entry's gate, capture on the free tree
      0.00   clock reconvergence pessimism
      -2.87  slack (VIOLATED)            without its hold buffer

    u_vertex_reference.retire_slot[0]$_SDFFE_PN0P_/QN -> _53988_/SI
      both on clkbuf_leaf_99_clk_regs
      -20.97 clock reconvergence pessimism
      56.71  slack (MET)

Of the 4,104 hops that had one hold buffer, 3,757 read under 10 ps and 463
under 0 ps once it was taken out, with their clock arrivals a median 0.2 ps
apart. The 2,364 hops that had none read a median 19.6 ps.

Fix
---

``flow/scripts/scan_restitch.tcl`` runs in the tree step, before timing
repair. It walks the built tree from the clock port through buffers and clock
gates, takes at each net its flops and child branches nearest first (a branch
by its centre), and stitches the chains again in that order. Chain lengths
(1,802 flops each), the scan ports and their buffers stay as the scan step
left them, and a chain still never ends on a register fed straight from an
input port. The new order goes to ``scan_chains_tree.txt`` beside the scan
step's file.

The repair margin stays at 10 ps, now measured rather than chosen: on the
third build's routed slice, endpoints that the placement estimate put under
15 ps of hold slack at FF came out at most 7.6 ps worse with sign-off's
parasitics (5.3 ps at the first percentile). The placement estimate and the
flow's own extraction agreed to a median of 0.1 ps on the hops, with one
corner or two loaded.

Result
------

The tree step on the third build's scanned placement, as a trial with four
threads (folder ``trial/s1``, then ``trial/p1`` on a new placement):

.. list-table::
   :header-rows: 1

   * - Tree step
     - Hops on one clock net
     - Hold buffers (scan hop, port, other)
     - Hop wire (Manhattan)
     - Setup and hold after repair
   * - Third build (stitched by location)
     - not counted
     - 5,714 (5,315, 390, 9)
     - 11.0 mm
     - -13.2 ps, +8.5 ps
   * - Restitched in tree order
     - 6,507 of 7,204
     - 467 (75, 387, 5)
     - 49.8 mm
     - 0.0 ps, +10.0 ps

The chains now cost wire: hops inside a gated entry cross the entry's spread
bits, so 3,576 hops are 5 to 20 um long against 77 before. Global routing of
the same placement used 427,620 um against 416,094 um (+2.8%), with 32,597
nets against 37,844. Grouping small branches (up to 40 or 150 flops) before
ordering them, or smaller clock-tree clusters (CTS_CLUSTER_SIZE 20 or 24,
CTS_CLUSTER_DIAMETER 15 or 25), changed the hop wire by less than 7 mm and
were not kept. The shift of every chain through the tree step's netlist
passes (``scan flush passed: chains of 1802, 1802, 1802, 1802 flops``).

The remaining port buffers follow from the boundary's budget: every input
register sees its data at the mean clock arrival with a 0 ps minimum, and
gets about one buffer to cover the 8 ps uncertainty and the margin.

What this run did not check: the routed figures of the restitched slice come
with its next build (see the slice's routing record), and the top's own
chains are handled in the top's records.
