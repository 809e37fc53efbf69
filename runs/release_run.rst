Release run: make signoff at commit ffb0ebc
===========================================

``make signoff THREADS=8`` in a clean checkout of commit ffb0ebc (a
``git worktree`` on this machine, build folder empty), started 23:12:23.
The slice's sign-off ran beside the top's build, and the top's sign-off
beside its hand-off views, scan flush and four-state run; both ran with
``-j 4 --record``. The figures of this record and of the README come from
this run's reports and logs. The run before it (commit 34ac6df) is in
``cull_slice_signoff6.rst`` and ``cull_unit_signoff4.rst``.

Slice
-----

Build, 47 minutes to its views (23:12 to 23:59):

- Tree step: 111 clock leaves over 35 um split among 273 clones of their
  driver; 486 hold buffers; worst hold +8.69 ps in the flow's estimate.
- Global route: no overflow; setup +7.75 ps, hold +10.01 ps (flow's
  estimate); slew repair 20% under the limit buffered 11 nets (22 buffers).
  Congestion map: ``cull_slice_congestion.png`` (heat map of a second
  global route on the stage's database; 0 of 38,734 grid cells over 100%,
  20,517 over 80%; the banks are drawn full).
- Detailed route, to its end (``5_2_route.log``)::

      pass   0      1     2     3    4    5    6    7    8
      left   25929  7432  6426  551  92   19   16   16   0
      time   7:27   8:07  6:42  3:52 1:01 0:48 0:10 0:06 2:18

  31 minutes, peak 17.3 GB.
- ECO round: setup +10.58 ps, hold +4.52 ps on the flow's extraction; 89
  cells one flavour faster.
- 33,162 placed cells (600 hold buffers, 1,674 clock buffers and dummy
  loads, 273 of them leaf clones), 53,653 fill and decap cells, 1,510 taps.

Sign-off, 15 minutes::

    SIGNOFF FAIL cull_slice (not signed off): 25 passed; failed: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Run before (34ac6df)
   * - Router violations, DRC markers, LVS shorts and opens
     - 0, 0, 0 and 0
     - 3 (bank pins), 0, 0 and 0
   * - Setup at SS; hold at FF and SS
     - +10.58 ps; +4.52 ps and +6.72 ps
     - +10.30 ps; +7.31 ps and +16.27 ps
   * - Clock slew at TT (at most 60 ps)
     - 94.8 ps, 40 of 7,208 pins over
     - 107.3 ps, 216 pins over
   * - Signal slew at SS (at most 320 ps)
     - 18 pins over, worst 363.9 ps
     - 99 pins over, worst 368.2 ps
   * - Port skew (at most 47.6 ps)
     - 42.4 ps
     - 19.0 ps
   * - Clock latency and skew at SS
     - 290.1 ps, 142.5 ps
     - 286.6 ps, 76.9 ps
   * - Static drop, power at SS on the workload
     - 0.41%, 29.94 mW
     - 0.41%, 29.98 mW
   * - Utilization, wire
     - 62.47%, 350.1 mm
     - 61.99%, 346.3 mm

The clock slew left is on twelve vertex-cache leaves that the split did not
touch: each carried one of the tree builder's dummy loads (``clkload*``),
which the split took for a load that is not a register, and so it left 164
leaves over 35 um. The signal slew left is on two nets that placement
buffers (BUFx6f) drive to 30 and 33 loads over 64 to 67 um; on the same
nets the flow's global-route estimate reads 35 to 38 ps and sign-off's
extraction 330 to 364 ps, and the cause of that gap was not found.

The slice's cell-list check passed on its final netlist and database, and
the scan flush through its four chains passed on the final netlist.

Top
---

Build, 68 minutes from synthesis to GDS (23:59 to 01:07), on the slice's
views of this run:

- Tree step: six root delay buffers bring the slices' registers and the
  top's together (top registers at 519.9 ps at SS in the flow's estimate);
  two late clock gates moved to earlier tree nets; no clock leaf of the
  top spans more than 35 um (none split); 996 hold buffers, worst hold
  +8.98 ps in the flow's estimate.
- Global route: before repair setup -85.8 ps (a position register) and hold
  -35.6 ps at FF (hierarchical-Z depth entries); slew repair 20% under the
  limit buffered 164 nets (132 buffers); after repair and the reroute the
  hold at position inputs read -8.9 ps at FF with the 13 ps margin
  included. Congestion map: ``cull_unit_congestion.png`` (0 of 213,594 grid
  cells over 100%; the slices, blocked on M1 to M5, read near full).
- Detailed route, to its end (``5_2_route.log``)::

      pass   0      1      2      3     4    5    6    7
      left   20734  3924   3688   175   11   4    4    0
      time   11:45  14:40  6:53   3:34  0:36 0:06 0:02 0:47

  38 minutes, peak 19.7 GB.
- ECO round: 1,340 cells changed flavour (1,273 faster, 67 slower).
- 41,832 placed cells (1,270 hold buffers, 1,570 clock buffers and dummy
  loads), 38,312 fill and decap cells, 5,429 taps, 12 memories and four
  slices.

Sign-off, 39 minutes (01:07 to 01:46)::

    SIGNOFF FAIL cull_unit (not signed off): 25 passed; failed: clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Run before (34ac6df)
   * - Router violations, DRC markers (slices merged), LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Setup; hold at FF and SS
     - met in every mode and corner; +0.32 ps and +14.90 ps
     - met; -6.59 ps and +13.38 ps
   * - Port skew at SS (at most 47.6 ps)
     - 52.1 ps on one of 581 port registers
       (``u_hiz_buffer.entry_quad[5][3]``)
     - 113.7 ps on one of 583
   * - Signal slew at SS (at most 320 ps)
     - 76 pins over, worst 0.529 ns on ``pos_data[8]``
     - 186 pins over, worst 0.817 ns on ``idx_data[42]``
   * - Clock slew at TT (at most 60 ps)
     - 43.4 ps
     - 48.2 ps
   * - Clock latency, skew at SS
     - 585.9 ps, 158.0 ps
     - 532.8 ps, 175.2 ps
   * - Static drop, power at SS on the workload
     - 1.44%, 214.7 mW
     - 1.45%, 215.1 mW
   * - rtl check, equivalence, gatesim
     - pass
     - pass
   * - levels
     - fails: the slice's run fails
     - open

The slews over the limit are on the west and east port nets: each runs
from the die edge across a slice, about 123 um on M6 and M7, to the first
buffer at the spine's edge (``pos_data[8]`` to ``wire9163`` at x 123.2 um),
since no buffer can stand over a slice.

Project checks of the run
-------------------------

Each as the run's step logs give it (``build/signoff_run``):

- Cell list: 0 withdrawn instances on the final netlist and database of
  both levels; SLVT 0.4% of the slice's logic and 1.7% of the top's.
- Scan flush: the slice's four chains of 1,802 flops (260 bits) and the
  top's sixteen chains of 2,225 to 2,226 flops with the slices inside
  (1,041 bits), no miss.
- Four-state reset: passes on the RTL and on both final netlists (11
  control outputs known in each of 256 cycles after reset).
- Flat timing of both final netlists with sign-off's parasitics: SS setup
  +0.00 ps, hold +14.90 ps; FF setup +0.00 ps, hold +0.32 ps, in both
  modes.
- Hand-off views: ``make handoff`` passed.
- The floorplan check on the routed top is not a step of ``make signoff``
  at this commit. Run afterwards on this run's database (``make
  cull_unit-check-final cull_unit-check-final-selftest``), it failed once:
  12 of 16 scan outputs were traced to a chain, because it followed at most
  three buffers back from a scan output and repair had put up to four on
  the long ones. With sixteen allowed (commit bb018e9) it passes 19
  of 19, pins against the committed pin order among them, and its
  self-test fails on the moved pin, the M8 wire and the cut chain as it
  must. ``make signoff`` now runs both as a step.

- The top's hand-off views read back as an integrator would (``make
  cull_unit-handoff-read``, written after the run and run on its views):
  the LEF, read alone with the kit's technology LEF, is 332.208 x 209.52 um
  like the die, and its 491 signal pins match the routed top's pins shape
  for shape; each Liberty view (SS, TT, FF) reads into the timer with 260
  setup and 260 hold arcs, 130 clock-to-output arcs and the two clock tree
  path arcs. Its self-test (the fast view removed, one LEF pin a track
  off) fails as it must. The AXI4-Lite port has no arc, as the integration
  notes say. ``make signoff`` runs it as a step from now on.

The whole ``make signoff`` took 2 hours 38 minutes of wall time (23:12 to
01:50); its largest process peaked at 20.2 GB resident. 11 of its 13 steps
passed; both sign-off runs failed.

A later full run: commit 07988e0
--------------------------------

``make signoff`` at commit 07988e0, which differs from the release commit
in the clock leaf split alone (the tree builder's dummy loads set aside),
started 00:19:04 beside the release run's top. The slice took 63 minutes to
its views: 280 leaves over 35 um split among 684 clones, 434 hold buffers,
the router 27,543 to 0 violations in ten passes (43 minutes, peak 21.5 GB).
Its sign-off::

    SIGNOFF FAIL cull_slice (not signed off): 24 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Commit 07988e0
     - Release run (ffb0ebc)
   * - Clock slew at TT
     - 40.3 ps (passes)
     - 94.8 ps, 40 pins over
   * - Hold at FF
     - -14.6 ps on one scan hop inside a vertex-cache entry
       (``g_entry[26].position[12]`` into ``position[17]``'s SI)
     - +4.52 ps
   * - Port skew at SS
     - 61.3 ps on two of 388 port registers (``u_depth_wait_queue.record[1][8]``
       62 ps early)
     - 42.4 ps
   * - Clock skew at SS
     - 176.1 ps
     - 142.5 ps
   * - Signal slew at SS
     - 7 pins over, worst 334.4 ps
     - 18 pins over, worst 363.9 ps
   * - Placed cells, utilization
     - 33,743, 63.4%
     - 33,162, 62.5%

The split closes the clock slew, but two of the slice's port registers now
reach their clock 62 ps early, and one scan hop misses hold at FF. The cause
of the hop's miss was not examined; the tree step's hold repair runs after
the split and the restitch, on the flow's estimate, and nothing balances
the port registers after the split. This run is not
the release.

Its top, on these slice views (the tree step split 11 of the top's leaves
among 21 clones; router 20,853 to 0 in six passes), signed off worse than
the release run's::

    SIGNOFF FAIL cull_unit (not signed off): 24 passed; failed: slack, clocks, electrical, levels

Hold missed at every corner on slice 0's outputs into the hierarchical-Z
entries (-22.95 ps at SS on ``zreq_greater``, -18.06 ps at FF, 20
endpoints at FF), port skew 64.6 ps at SS on one register, and 81 pins
over the slew limit at SS (worst 0.476 ns, the same port nets across the
slices); clock slew 49.4 ps passed. Flat timing at SS failed on hold
(-18.21 ps), and its floorplan-check step failed on the scan-chain tracing
limit that commit bb018e9 corrected. The slice's changed clock arrival at
its outputs is the likely link, but it was not traced.
