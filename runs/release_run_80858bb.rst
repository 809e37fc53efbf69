Run of commit 80858bb from a clean worktree (not a release)
===========================================================

One ``make signoff THREADS=8`` from a clean worktree of commit 80858bb (the
head of the ``release-1.0.1`` branch then), with no ``build/`` folder, on a
host with 15 cores (AMD EPYC) and 47 GB. It took 2 h 47 min 38 s wall time
(02:57 to 05:45), 20.2 GB at most, and ended ``make signoff: 5 of 19 steps
failed: unit_signoff view_arcs handoff_timing flat_timing_SS
flat_timing_FF``. It reproduced the rehearsal of e5bc466
(``runs/rehearsal_e5bc466.rst``), which had reused a slice, figure for
figure, so that rehearsal's failures are those of the commit itself.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice_build
     - passed
     - 02:57 to 04:01
   * - slice_signoff
     - passed, SIGNOFF PASS, 27 checks (setup +15.78 ps, hold +5.07 ps,
       30.05 mW, as in release 1.0)
     - to 04:18
   * - slice_cell_list, slice_scan_flush
     - passed
     - to 04:20
   * - unit_build
     - passed (router 40 min, 0 violations)
     - 04:01 to 05:17
   * - unit_signoff
     - **failed**: SIGNOFF FAIL, 27 passed, ``slack`` 34 of 36 items
     - 05:17 to 05:40
   * - unit_cell_list, floorplan_check, handoff, handoff_read, gds_read
     - passed
     - to 05:29
   * - view_arcs
     - **failed**: the early views' output slew tables differ from the late
       views', which the check's rule then required
     - 05:29
   * - model_accuracy
     - passed at 0, 4 and 16 fF, both levels, every corner, no outlier
       (worst -3.00 ps, slice SS at 0 fF)
     - 05:29 to 05:31
   * - handoff_timing
     - **failed**: func SS setup -2.21 ps, shift FF hold -0.09 ps; no
       unconstrained endpoint; worst slew 291.2 ps at SS
     - to 05:32
   * - unit_scan_flush, four_state_gates, four_state_rtl
     - passed
     - to 05:45
   * - flat_timing_SS, flat_timing_FF
     - **failed**: the same two endpoints (setup -2.21 ps at SS, hold
       -0.09 ps at FF)
     - 05:40 to 05:45

The top's two failed items, from the sign-off run's check lines::

    FAIL  slack        34 of 36 items passed, 137 s
        fail setup/func/SS: -0.00221 ns (at least 0), u_event_counters.small_q[1]$_SDFF_PN0_/QN to u_event_counters.count_low[3][15]$_SDFF_PN0_/D; 1 of 15506 endpoints miss, by 0.00221 ns in all
        fail hold/shift/FF: -8.7e-05 ns (at least 0), idx_data[25] to u_idx_input.capture_data[25]$_DFF_P_/D; 1 of 15506 endpoints miss, by 8.7e-05 ns in all

Every other check of the top passed, DRC, LVS, equivalence, clocks and IR
drop among them (cell area 6,081.9 um2, wire 505,730 um, 215.25 mW).

Causes, read from the run's logs and path reports
-------------------------------------------------

Setup at SS. The flavour-swap round (``flow/scripts/eco_vt.tcl``) left no
path under its 10 ps margin after its setup step; its hold step then slowed
237 cells, each of which had 40 ps of setup of its own, but all of a pass at
once, and two of them lie on the event counter's increment path. The
round's own report::

    == after the setup swaps (740)
    slow max worst 0.0 ps at scan_lockup_3_1/D
    ...
    [INFO FLW-0984] ECO hold pass 1: 150 endpoints under 5 ps, 237 cells one flavour slower
    == after the hold swaps (237)
    slow max worst -2.2 ps at u_event_counters.count_low[3][15]$_SDFF_PN0_/D

Hold in shift at FF. The path is the port, its buffer and the capture
register (arrivals in ps at FF, functional constraints, summarised from a
path report of OpenSTA on the hand-off netlist and SPEF)::

    idx_data[25] (in)                               18.33  302.54
    input364/Y (BUFx2_ASAP7_75t_R)                  32.09  334.63
    u_idx_input.capture_data[25]$_DFF_P_/D           6.61  341.24
    clock at the register (clkbuf_leaf_41, 34.01 ps)       333.15
    port budget's reference (mean arrival)                 284.21

The buffer is of the slowest flavour already, so the round's hold step
cannot lengthen the path; the register is clocked 48.9 ps after the mean
arrival that the port's budget counts from. In functional mode the same
path had +0.72 ps; shift mode reads it 0.81 ps worse.

What changed after this run
---------------------------

``runs/cull_unit_eco_80858bb.rst`` gives the trials on this run's routed top
and the changes that followed (commits 6ff7fc9 and ee2aa8a).
