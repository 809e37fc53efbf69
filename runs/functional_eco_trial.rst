cull_unit: functional ECO trial on release 1.0's layout
=========================================================

The change makes the control clock gate's enable register load 1 in the
cycle after a ``ctl_phase`` pulse (commit 9f5d796, the specification's
control clock section). In the routed netlist the gate's enable is a NOR2
of two nets whose OR is its complement, so one OAI22 of existing nets gives
the new next state: ``!((phase_qn | ctl_phase) & (a | b))``. A swap cannot
serve, because the clock gate must keep the old enable while the register's
D pin takes the new function. The stage (``make cull_unit-functional-eco``,
``flow/scripts/functional_eco.tcl``) was tried on the routed top of a second
build of release 1.0 (commit be10e7c, whose RTL is release 1.0.1's), since
release 1.0.1's own top was still being built. It ran on four threads,
beside the release run on eight.

Stage report of the second trial (commit 05e0092)::

    phase_q/D: net9067, ctl_phase through 7 buffers
    enable: u_control_clock.enable = NOR2 _44984_ of _17052_, _17055_
    cell added: u_control_clock.enable_next_gate (OAI22x1_ASAP7_75t_R)
    net added: u_control_clock.enable_next (u_control_clock.enable_next_gate/Y to u_control_clock.enabled_q$_DFF_P_/D)
    pin moved: u_control_clock.enabled_q$_DFF_P_/D from u_control_clock.enable to u_control_clock.enable_next
    fill removed: FILL_ROW_757_2_217 (DECAPx6_ASAP7_75t_L)
    cell placed: u_control_clock.enable_next_gate at (134.838, 204.390) MX, 0.46 um from the register
    fill added: FILL_ROW_757_2_227 (DECAPx1_ASAP7_75t_L)
    net rerouted: u_control_clock.enable_next
    net rerouted: u_control_clock.enable
    net rerouted: _03317_
    net rerouted: net9067
    net rerouted: _17052_
    net rerouted: _17055_
    router markers left: 0

A comparison of the two final DEFs (components and the routing of every
net, text against text) found:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the ECO
   * - Components
     - 85,539
     - 85,540 (the OAI22 added, one DECAPx6 replaced by a DECAPx1)
   * - Components moved
     -
     - 0
   * - Nets
     - 42,788
     - 42,789
   * - Nets whose routing changed
     -
     - 5, all of them touched by the ECO (the sixth is the new net)

The first trial (commit f4c3ce4) made the new net before the incremental
global route started, so the router never saw it and left it without wires.
Sign-off's ``parasitics`` check named the net as unrouted, and the stage
now starts the incremental route first and fails on a touched net without
wires. The second trial routed it in 1 h 47 min, most of it in the
router's two passes over the whole die (17.9 GB peak). The final stage and
GDS took 5 min more.

Sign-off of the second trial (``--only equiv,rtl,frozen,timing,drc,lvs``,
files.synth the RTL of 05e0092 synthesised alone): equiv, rtl, drc, lvs and
the whole timing group passed, with hold +5.23 ps at FF and +13.16 ps at SS
(release 1.0: +5.23 ps at FF). frozen gave cells_added 1, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 6, and failed only on its
own exception, which named row fill that the check does not count; commit
366848e takes the exception out. The control clock runs on the trial's
netlist passed 22 of 24 runs with the two known misses of the
specification's "Control clock runs".

Not done here: the stage on release 1.0.1's routed top, a full ``make
signoff`` of the base and the ECO, and the timing figures before and after,
which come from such a run.
