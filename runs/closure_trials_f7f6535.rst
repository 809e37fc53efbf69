Trials behind commit f7f6535: clock leaves, hold at global route, slews
=========================================================================

Each trial below starts from the release run's database (commit ffb0ebc) of
the stage it names, with the flow scripts of its row, at seven threads (the
Makefile's eight were taken by the trials beside it), in a git worktree of
its own. Sign-off ran with ``--only timing`` (slack, clocks, electrical, sdc,
constrained) on each finished trial. Trial figures are not release figures:
the release run builds both levels from an empty folder at eight threads.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Trial
     - What it changed
     - Outcome
   * - t1
     - Every leaf over 35 um split (dummy loads aside), clones sized to their
       share of the registers; slew repair on scaled layer values
       (``slew_rc.tcl``)
     - Tree step: 280 leaves to 684 clones (608 BUFx4, 76 BUFx8). Global
       route: the slew repair buffered 117 nets (168 buffers, +0.6% area);
       the second round then read -71.0 ps of hold on the flow's estimate,
       and nothing repaired it (that round repaired setup alone). A session
       of its own on the same database read -28.6 ps at FF on a scan hop
       between two vertex-cache entries, where a BUFx8 parent drove 14
       sized clones with 90 to 100 ps of slew at SS and each BUFx4 clone
       took up to 140 ps. Stopped in detailed routing, when three routers
       beside each other held 47 GB.
   * - t4
     - As t1 with clones at the driver's size (as commit 07988e0), hold
       repaired again at global route after the second round's reroute
       (``grt_repair_again.tcl``), and the port-leaf balance hook on the
       flow's M5 clock estimate
     - Global route: hold -88.4 ps after the second round, +5.18 ps after
       the new repair (162 hold buffers). Router to its end in 44:39 (peak
       15.6 GB). Sign-off: setup +18.5 ps, hold +1.34 ps at FF and +3.99 ps
       at SS (passes), clock slew 40.3 ps at TT (passes), port skew 62.2 ps
       at SS and 48.6 ps at TT (fails: the depth wait queue record, 0.240 ns
       against a mean of 0.302 ns), 25 pins over the slew limit at SS: the
       inputs of the clones under three vertex-cache entries' BUFx8 parents
       (0.330 to 0.558 ns) and four scan-enable branch buffers (0.335 to
       0.378 ns). The balance hook delayed one leaf; the record's leaf was
       not among those it saw early.
   * - t5
     - As t4 with the same split one level up, on the gated trees' parents
     - Tree step only: 68 parents split among 419 clones, and one entry's
       registers went from 331 ps to 614 ps of clock latency on the flow's
       estimate. Stopped; the parents of split leaves go to BUFx12 instead
       (``clock_leaf_parents_up``, 85 parents on the same database). With
       the balance hook at 10 ps it delayed eight leaves of the main tree,
       and again not the record's.

The port-leaf balance hook is kept but off: on the estimate the depth wait
queue record is within 10 ps of the port registers' mean, and sign-off
reads it 62.2 ps early.

Top
---

t2 started from the release run's placement with the release run's slice
views: every leaf over 35 um split with sized clones (8 leaves to 20
clones), slew repair on scaled layer values, M6 and M7 at no global-route
adjustment and M2 to M5 closed over the slices' edge strips and channels
(``cull_unit_port_slew.rst``). Global route converged; the router ran to
its end in 45:33 (peak 19.3 GB).

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - t2
     - Release run
   * - Port skew at SS (``clk``)
     - 36.0 ps (passes)
     - 52.1 ps
   * - Slew at SS
     - 15 pins over, up to 0.383 ns, all at the outputs of BUFx2 and INVx4
       cells that drive two or four slices' inputs across the spine (190 to
       245 um); no port net over
     - 76 pins over, up to 0.529 ns
   * - Clock slew at TT
     - 46.2 ps
     - 43.4 ps
   * - Hold
     - -5.39 ps at FF (23 endpoints), -2.50 ps at SS (8), slice 1's
       ``zreq_tag`` and ``zreq_depth`` into the hierarchical-Z entries
     - +0.32 ps at FF
   * - Setup
     - met (worst item 0 ps between two scan lockup latches)
     - met

Global route's slew repair had found 200 violations and mended 118 nets,
resizing none. The 15 drivers over the limit read 315 to 344 ps on the
scaled estimate; one size up each (``slew_upsize.tcl``) took them to 134 to
265 ps on that estimate (84 size steps over the whole top). That step is in
the flow from commit f7f6535 and was not routed in a trial.
