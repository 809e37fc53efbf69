cull_unit: first sign-off run
=============================

``signoff run signoff/cull_unit.toml`` (signoff 1.6d, patience 3, about 35
minutes) on the top of run 5 (tree ``cull_unit_cts.rst``, global route
``cull_unit_grt.rst``, commit e61bf9b with the sign-off settings of 45ea0f1)
and the slice views and GDS of the third slice build. RTL 53d041b (frozen).
The flow took the top from its scanned placement to GDS in about three
hours on eight threads: tree 25.5 minutes, global route and its repair 34
minutes, detailed routing 81 minutes for two passes::

    [INFO DRT-0199]   Number of violations = 29239.
    [INFO DRT-0199]   Number of violations = 7019.

The verdict::

    SIGNOFF FAIL cull_unit (not signed off): 9 passed; failed: equiv, placement, macros, grid, antenna,
    corners, parasitics, constrained; open: gatesim, rtl, structure, crossings, routing, power, ir, drc,
    lvs, slack, clocks, electrical, levels, record

equiv, placement, macros, grid, antenna, corners and parasitics failed only
on pending rows written before the top had a final database ("nothing fails
under the pending row"): those checks pass on this layout. Lock, size,
design, bench, coverage (100% lines, 99.67% branches), mutants (100%,
control 90%), exceptions, sdc and the cell list pass as well.

Main figures (report.json)
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - -91.4 ps, scan_in[13] to u_slice3/scan_in[1]; 326 of 15,530 endpoints, TNS -6.72 ns
   * - Hold (FF)
     - -25.5 ps, pos_data[25] to its capture register; 28 endpoints
   * - Clock latency, skew, slew (SS, TT)
     - 497 ps, 110 ps, 67.2 ps (9 pins over 60 ps)
   * - Port skew
     - 50.0 ps at most 47.6 (9 of 580 port registers)
   * - Router markers, DRC markers on the top's own shapes
     - 6,805; 524
   * - LVS shorts in the router's view
     - 847
   * - Placed cells (top), all levels
     - 46,324; 150,072
   * - Utilisation of the spine
     - 92.2%

Failures by class
-----------------

- Function. gatesim fails every one of the twelve runs on the synthesized
  and on the final netlist, from every start, while the RTL passes them
  (bench). A probe of the slices' ports in both simulations of the workload
  finds the first difference at cycle 457: the ring scoreboard's
  ``kill_credit`` to slice 0 stays low in the netlist. The rtl check agrees:
  the scoreboard's ``turn`` register differs, every slice's ``kill_credit``
  differs, and the synthesized netlist holds five ``turn`` flops and four
  ``held_valid`` flops named as a 2x2 array, where the RTL has a 4-bit
  ``turn`` and a four-entry array. The scoreboard alone, synthesized by
  Yosys from the same front end (generic synthesis, and the flow's sequence
  with clock gate inference), matched its RTL over 3,000 cycles of random
  inputs in Icarus (an ad hoc comparison, not kept in the repository), so
  the difference arises in the top's flat synthesis or mapping; the cause is
  not proved. power and
  ir need the workload on the final netlist and did not run.
- Timing. Setup was met after repair at global route and lost in
  legalising, the reroute and detailed routing; nothing repaired the routed
  database. Hold misses sit at position inputs, whose port delays are 0 ps
  against the tree's mean arrival.
- Layout. The unfinished routing (two passes) leaves the router's markers
  and the deck's M4/M5/V4 spacing markers, most of them east of the spine
  near x 194 um. This run read a GDS in which the slices were empty cells
  (the flow's ``GDS_ALLOW_EMPTY``), so lvs stopped at the cell comparison
  and drc judged the top's own shapes. The flow now merges the slices' GDS
  (``ADDITIONAL_GDS``).
- Configuration. structure and crossings named the AXI responses tied OKAY,
  the unread address, data and strobe bits and the slices' constant tag bit;
  the [[allow]] and [[crossing]] entries added after this run pass both
  checks (``signoff run --only structure,crossings``, 91 and 126 s).
  constrained lists the 16 registers that capture that constant tag bit.

Own checks on this layout
-------------------------

- Cell list on the final database: 82,591 instances, 0 withdrawn, SLVT 1.0% of
  logic: PASS.
- Scan flush through all sixteen chains on the final netlist with the third
  slice build's netlist inside: chains of 2,226 to 2,227 flops, 1,045 bits,
  no miss (Icarus, 24 minutes): PASS.
- Four-state reset on the final netlists: 11 control outputs known in each
  of 256 cycles after reset: PASS.

The merged GDS
--------------

After this run the top's GDS was merged again with the slices' layout
(``make cull_unit-gds``, 30 seconds, 152 MB), and
``signoff run signoff/cull_unit.toml --only lvs,drc,structure,crossings``
ran on it with an output folder of its own. structure and crossings passed
but for the stale pending rows (the new [[allow]] and [[crossing]] entries
hold). The kernel then killed the run for memory (its process at 41.8 GB
resident; the machine has 47 GB, and a CI rehearsal ran beside it) after 140
of the deck's 143 windows, before LVS started. DRC and LVS of the merged top
have no result; the next run gives them the machine alone.
