cull_slice: third sign-off run
==============================

``signoff run signoff/cull_slice.toml`` (signoff 1.6d, about 20 minutes) on
the slice of commit 04cab0d (third build: bank column on M4 tracks, the field
at the southern east pins held at 50% in placement), with the ``rtl`` check's
test_mode hold of commit 4e22422. RTL 53d041b (frozen). The verdict::

    SIGNOFF FAIL cull_slice (not signed off): 21 passed; failed: routing, drc;
    open: lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

routing and drc fail only because some rows of the second run's pending list
named rules that no longer fail (a corner spacing on M2, a notch on M4, the
rectangle-only rule on M4); the list was rewritten from this run's report.

Main figures (report.json)
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (8905ec0)
     - This run
   * - Setup at SS
     - -55.1 ps, 9 endpoints
     - -32.4 ps, 26 of 14,874 endpoints (TNS -463 ps)
   * - Hold (worst corner, FF)
     - +3.2 ps
     - +2.3 ps
   * - Router markers
     - 18,104
     - 10,065
   * - DRC markers (deck)
     - 917
     - 990
   * - LVS shorts
     - 339
     - 347
   * - Clock slew at TT
     - 122.4 ps, 128 pins over 60 ps
     - 110.3 ps, 291 pins over
   * - Clock latency, skew at SS
     -
     - 307 ps, 101 ps
   * - rtl
     - open (808 registers differ)
     - pass (test_mode held at 0 as inserted logic)
   * - Power, IR drop (workload)
     - 30.1 mW, 0.28%
     - 30.0 mW, 0.28% (1.75 mV)
   * - Placed cells, utilisation
     -
     - 38,630, 65.4%

Bench, coverage (100% lines and branches at this level's count), mutants
(100%, control 90%), gatesim, equiv, rtl, crossings, corners, parasitics,
sdc, constrained, exceptions, power, ir, grid, macros, placement, size,
structure and design pass. The remaining failures all follow from the
unfinished detailed routing (two passes; see ``cull_slice_route_spread.rst``):
the markers, the shorts, the slews and the setup miss. DRC markers by rule::

    M4.AUX.3 (M4 may not bend) 356, M4.S.1 304, M4.S.2 219, V4.S.1-2-3 58,
    M5.S.2 24, V3.S.2 20, V3.S.1 8, M3.S.6 1

Most of them lie at x 100 to 115 um, y 57 to 75 um, beside the east pins
above the field that this build held at 50%.

Own checks on this build: the cell-list check passes on the final database
(96,756 instances, 0 withdrawn, SLVT 0.3% of logic).
