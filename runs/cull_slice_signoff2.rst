cull_slice: second sign-off run
===============================

``signoff run signoff/cull_slice.toml`` (signoff 1.6d, -j 4, 40 minutes) on
the slice of commit 1e141d7 with the routing cap of commit 8905ec0: RTL
1551325 (queue depth 10), spread placement, rows filled before routing,
detailed routing stopped after two passes with 18,473 violations. The
verdict::

    SIGNOFF FAIL cull_slice (not signed off): 19 passed; failed: structure, routing, drc, lvs, slack;
    open: rtl, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The structure failure is only the two pending rows that this run made
obsolete (the constant outputs and the unread input are now listed under
``[[allow]]`` with their reasons); the hold, well and mutant rows went the
same way.

What changed since the first run
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (6208ff4)
     - This run
   * - Setup at SS
     - +5.7 ps
     - -55.1 ps on 9 of 14,874 endpoints, index FIFO read pointer to head word
   * - Hold (worst of SS, TT, FF)
     - -7.7 ps at FF on 20 scan hops
     - +3.2 ps at FF
   * - LVS
     - 235 shorts, 5,569 wells without a tap
     - 339 shorts, every well tapped (rows filled)
   * - DRC markers
     - 693 over 7 rules
     - 917 over 8 rules
   * - Router markers in sign-off
     - 10,778
     - 18,104
   * - Clock slew at TT
     - 117.8 ps, 155 pins over 60 ps
     - 122.4 ps, 128 pins over
   * - Signal slew
     - 35 pins over 0.32 ns at SS
     - 52 pins over at SS
   * - RTL match (``rtl``)
     - 844 registers differ
     - 808 registers differ
   * - Mutants (twelve runs)
     - 70% and 55%
     - pass (bench of the twelve runs)
   * - Static drop at the workload's power
     - 0.28%
     - 0.28% (30.1 mW)
   * - Cell area
     - 6,043 um2
     - 6,008 um2

Everything else passed: design, bench (15 of 15), coverage, mutants,
gatesim (24 of 24), size, equiv, crossings, placement, macros, grid, power,
ir, corners, parasitics, sdc, constrained and exceptions. The cell-list check
on the final database and netlist passes (0 withdrawn, SLVT 0.3% of logic),
and the scan flush on the final netlist passes (four chains of 1,802 flops,
260 bits, no miss).

Reading the misses
------------------

The router's markers in sign-off (18,104) lie mostly in two places: the
lower half of the east edge (x 100 to 120 um, y 0 to 60 um, about 7,200), where
the index, order-queue word and lookup pins come in, and the bank column
(x 0 to 20 um, about 3,800), where each bank's M4 pins sit 24 nm from its own
M4 supply bars. The DRC markers and most shorts are the same places. The
setup miss and the signal slews follow the detours of the unfinished routing;
setup was +0.9 ps at global route. Clock slew at TT is over its limit on
128 register clock pins, the worst on a vertex cache entry.

The ``rtl`` check lists 808 registers whose next state differs from the
RTL's. Every register it names is storage without a reset (depth wait queue
entries and requests, the position store's base slots, the index FIFO's
head word, the packing's held record), and the bench passes on the
synthesized and the final netlist. The check's cases were not read in this
pass, so the cause is not proved.

Next
----

Routing convergence comes first: spread the east pins' lower groups over
the edge or move some to the north and south edges, keep the cells off the
bank pins' M4 ends, then route to the end. The clock leaves over the slew
limit need a smaller cluster or a slew limit in the tree builder.
