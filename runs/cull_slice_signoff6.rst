cull_slice: sixth sign-off run, first layout routed to its end
==============================================================

``make signoff`` at commit 34ac6df, eight threads, from an empty build
folder: the slice took 50 minutes from synthesis to its views (detailed
routing 34 minutes, ``cull_slice_route_converge.rst``), then ``signoff run
signoff/cull_slice.toml -j 4 --record`` took 16 minutes beside the top's
build. The run's figures went to the run's own ``runs/signoff.csv``; the
release run (commit ffb0ebc and later) recorded them again.

The verdict::

    SIGNOFF FAIL cull_slice (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: clocks

Every failed item of drc and lvs, and all but one of routing, is a pending
row written for the third build's unfinished routing, under which nothing
failed any more ("nothing fails under the pending row ... remove the row").
What the layout itself failed:

.. list-table::
   :header-rows: 1

   * - Check, item
     - Figure
     - Cause
   * - routing, rules/Metal_Spacing/M4
     - 3 markers
     - The lowest pin of banks 0, 1 and 2 (``rd_out[0]``, 48 nm above the
       bank's lower edge) against the obstruction of the bank below, since
       the banks abutted. The router left them from its ninth pass on.
   * - clocks, slew/func/TT and shift/TT
     - 107.3 ps (at most 60), 216 of 7,208 clock pins
     - 39 leaf nets of the vertex cache's gated entry trees, each a BUFx12
       driving 12 to 19 registers spread over 45 to 70 um (half-perimeter);
       about 3.8 kOhm of wire and vias from driver to far pin. The flow's
       estimate after global route read 46 ps at most.
   * - electrical, slew/func/SS and shift/SS
     - 99 pins over 0.32 ns, worst 0.368 ns
     - Nine nets, each driven by a scan flop of the triangle issue's select
       register (``issue_select``) to 9 to 12 loads over 50 to 74 um; repair
       at global route had left them just under the limit on its estimate.

What passed, among the 22: setup +10.3 ps at SS, hold +7.3 ps at FF (+16.3
ps at SS), port skew 19.0 ps at most (limit 47.6), static drop 0.40% on VDD
and 0.41% on VSS (limit 0.5%), power 29.98 mW on the workload, the DRC deck
(258 rules, no marker), LVS (no short, no open), equivalence, the rtl check
(6 of 6), gatesim, bench, coverage and mutants. 32,997 placed cells, 61.99%
utilization, 346.3 mm of wire.

Measured on the same layout for the fixes (OpenROAD with the run's SS
parasitics and TT or SS Liberty): the worst clock pins sit on leaves wider
than 45 um, and no leaf under 35 um passed 37 ps (744 leaf nets); the nine
slew nets are listed with their drivers above.

Fixes, in the release run (commits 78741f3 and 0ded0b4, release run at ffb0ebc):

- The banks stand 0.144 um apart (three M4 tracks).
- Clock leaves wider than 35 um are split among clones of their driver at
  the tree step (``flow/scripts/clock_leaf_split.tcl``).
- Slew repair at global route aims 20% under the limit
  (``GRT_SLEW_MARGIN``).
