cull_unit: clock tree
=====================

The top's tree drives about 6,800 scan registers of its own, a hundred or so
clock gates, the twelve memories and the four slices, whose timing views give
their own tree's insertion delay (199 to 283 ps at SS, midpoint 241 ps, from
the routed slice of the first sign-off run). Four runs led to the structure in
``flow/scripts/top_cts_macros.tcl`` and ``flow/scripts/top_cts_repair.tcl``.
All figures are from the flow's own session at SS (setup, arrivals) and FF
(hold), with placement parasitics and clock wires estimated on M5.

Runs
----

The first run left ctl_clk defined at the control clock gate's output. The
tree builder then built the control domain as a clock of its own and put its
registers 0.9 to 1.8 ns after the core clock's, and hold repair found 2,302
endpoints, the worst at -651 ps. The flow constraints now delete ctl_clk until
the tree exists (``constraints/cull_unit_flow.sdc``), so that the gate is part
of the core clock's tree, and define it again for repair.

The second run still left the slices on the tree. The tree builder put them
on one macro tree with the clock gates and balanced the slices' insertion
delay there, and the gated registers came out far behind the rest. Hold
repair started from 2,508 endpoints (worst -184 ps) and setup from -325 ps.

The third run takes the slices off the clock with the memories. The tree is
built for the top's registers and gates alone. Each slice then hangs on a
trunk of its own from the clock port (a BUFx12 every 50 um), and delay
buffers go in at the root of the top's tree or at a trunk's end until the
slices' registers (pin arrival plus the 241 ps midpoint) and the top's mean
meet::

    [INFO FLW-0974] top registers at 426.2 ps, slice pins up to 250.4 ps, slice insertion 240.9 ps
    [INFO FLW-0975] u_slice0/clk at 267.8 ps with 6 delay buffers, registers near 508.7 ps
    [INFO FLW-0975] u_slice1/clk at 266.2 ps with 5 delay buffers, registers near 507.0 ps
    [INFO FLW-0975] u_slice2/clk at 246.0 ps with 2 delay buffers, registers near 486.9 ps
    [INFO FLW-0975] u_slice3/clk at 269.8 ps with 2 delay buffers, registers near 510.7 ps
    [INFO FLW-0976] top registers at 496.8 ps after 3 root delay buffers

The steps are whole buffers, so a slice lands up to 14 ps after the top's
mean. Register arrivals at SS ran from 441 to 562 ps. The tree builder hangs
each clock gate on the tree like a register and builds the gated branch
below it, so the gated registers come late by that branch. The fourth run
moves each gate whose registers are more than 30 ps behind the mean to an
earlier tree net within 60 um; 24 gates moved, between 31 and 64 ps late.

Control clock at FF
-------------------

Hold repair in the third and fourth runs stopped with misses on paths into
the control clock's registers (``u_ctl_reset.stage1`` -84 ps,
``axi_rdata`` -73 ps). The expanded path shows that the flow's session, which
holds both corners, times the generated clock's path at FF with the slow
corner's delays (13.2 ps at the clock port and 32.0 ps for the first root
delay buffer, against 5.2 and 15.2 ps on the core clock's launching path)::

    0.00    0.00   clock ctl_clk (rise edge)
   13.20   13.20 ^ clk (in)
   31.96   45.15 ^ root_delay_2/Y (BUFx4_ASAP7_75t_L)
   ...
    0.82  390.57 ^ u_ctl_reset.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same register's clock arrives at 225.8 ps at FF when read as a pin
property. These misses come from timing both corners in one session.
Sign-off times one corner at a time, and its figures are the ones that count.
Repair inserted hold buffers on some of these paths, as far as setup allowed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Worst setup after repair
     - Worst hold after repair
   * - 1
     - ctl_clk defined during the tree
     - stopped in hold repair
     - -651 ps at the start
   * - 2
     - slices and gates on one macro tree
     - -325 ps before repair (scan enable at gate test pins)
     - stopped in hold repair
   * - 3
     - slices on trunks, root delay
     - -46.0 ps
     - -84.4 ps (control clock at FF, see above)
   * - 4
     - as 3, late gates moved up the tree
     - -39.9 ps
     - -84.0 ps (the same)
   * - 5
     - as 4, moves kept only if they help, early gates delayed, no ctl_clk in the flow
     - -19.2 ps
     - +5.9 ps (5,052 hold buffers)

Runs 1 and 2 used the top placed on the slice views of the first sign-off run
without scan; runs 3 and 4 the scanned top (``cull_unit-scan``). Run 4 went on
to global routing, which routed without overflow (M3 at 64% of its derated
tracks) but read -472 ps of setup before repair and -93.8 ps after it. Its
worst endpoint, ``u_survivor_merge.surv_data[77]``, is already the worst
after the tree (-17.1 ps): the order queue register that launches it is
clocked at 503.8 ps and the merge register at 397.2 ps, behind clock gate
``_66601_``, which sits about 100 ps ahead of the mean and which the step
left alone, since it only moves late gates. A gate that comes out early
needs delay in front of it; that is the next change to the step. The run
was still repairing hold at global route when this pass ended, so it wrote
no database.

Moving a gate on its driver's arrival alone can overshoot, so the step now
keeps a move only if the gate's registers land closer to the mean than
before. A tree run with that check (stopped after the step, before repair)
moved 30 gates that were 35 to 64 ps late, and each group landed within
11 ps of the mean::

    [INFO FLW-0978] _66604_ registers 53.8 ps late, -6.4 ps on clknet_leaf_11_clk
    [INFO FLW-0978] _66631_ registers 47.0 ps late, -11.0 ps on clknet_leaf_5_clk
    [INFO FLW-0979] 30 clock gates moved to earlier tree nets

Run 5
-----

Commit d36c061, slice views of the second sign-off run (insertion midpoint
242.7 ps at SS), flow log ``4_1_cts.log`` of the variant scan. Two changes:

- Early gates. A gate whose registers' mean is more than 30 ps ahead of the
  top's gets BUFx4 stages in front of its clock pin while they are still more
  than 10 ps ahead. 14 gates took 22 buffers, among them the survivor merge's
  ``_66601_`` (38.8 ps early, -14.5 ps after two) and the control clock gate
  (46.8 ps early, -5.8 ps after two)::

    [INFO FLW-0980] _66601_ registers 38.8 ps early, -14.5 ps after 2 delay buffers
    [INFO FLW-0980] u_control_clock.u_gate.u_icg registers 46.8 ps early, -5.8 ps after 2 delay buffers
    [INFO FLW-0981] 14 early clock gates delayed by 22 buffers

- Control clock. With ctl_clk defined again after the tree, the hold repair
  of a first try of this run chased -155 ps at ``u_ctl_reset.stage1`` and had
  put in over 900 buffers when it was stopped: the two-corner session gives
  the divided clock the slow latency at FF (see above). The flow constraints
  now never define ctl_clk; the core clock reaches the control registers
  through the gate, every control path is timed in one 952 ps cycle, and the
  AXI ports keep their 1,144 ps internal budget by delays of -192 ps.

The trunks and root delay came out as in run 4 (top registers at 499.3 ps
after three root delay buffers, slices' registers near 502.5 to 507.9 ps).
Setup after repair is -19.2 ps (TNS -100.3 ps), hold +5.9 ps. Hold repair
started from 3,322 endpoints (worst -70.7 ps at a ring input capture register,
TNS -19,374 ps, most of it the 10 ps margin on scan shift paths) and put in
5,052 hold buffers, about a ninth of the 46,324 cells that the top placed in the end. The step took 25.5
minutes on eight threads.
