Top: drivers of the nets to the slices' pins, slew after routing
=================================================================

In the closure run (top at commit 2f919bb, ``runs/closure_run.rst``)
sign-off failed the top on signal slew at SS alone: four pins over the
320 ps limit, all driver outputs, the worst ``_35611_/Y`` at 395.5 ps and
``place7034/Y`` at 339.4 ps.

What the two drivers are
------------------------

The run at commit f04bc6a built the same top (its router's first pass left
19,121 violations, as in the closure run, and its global route made 43
size steps). Its global-route database (``5_1_grt.odb``), read in a
session of its own with the slew repair's scaled layer values (R x1.8,
C x1.25, ``flow/scripts/slew_rc.tcl``) and ``estimate_parasitics
-global_routing``, gave:

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Net and loads
     - Output slew, scaled estimate
     - Sign-off, closure run
     - Ratio
   * - ``_35611_``
     - INVx1_ASAP7_75t_R
     - ``kill_credit[0]``, slice 0's ``kill_credit`` pin
     - 277.9 ps
     - 395.5 ps
     - 1.42
   * - ``place7034``
     - BUFx2_ASAP7_75t_L
     - ``net7033``, ``pos_data[84]`` of slices 2 and 3
     - 279.4 ps
     - 339.4 ps
     - 1.21

Both were under the upsizing step's target (90% of the limit, 288 ps), so
the step left them, and INVx1 was not on its inverter ladder, which
starts at INVx2. The slices' Liberty views give these pins 0.99 and
1.28 fF, so the gap lies in the top's own wires, between global route's
estimate and the routed extraction.

Changes
-------

- Commit f04bc6a (in the release): a logic gate with one output is an
  upsizing candidate too (``SLEW_UPSIZE_LOGIC``), taking the smallest larger
  cell of its own stem and flavour that is equivalent by its Liberty
  functions. It made no visible change in the release run: ``_35611_``
  is an inverter, and the top's router left 19,121 violations after its
  first pass and finished in six passes, as in the closure run.
- Commit d2f2536 (trial, withdrawn in 1d76e05): a driver whose net reaches
  a hardened block's pin aims at 65% of the limit
  (``SLEW_UPSIZE_BLOCK_TARGET``; 65% times 1.42 is 92% of the limit), and a
  buffer or inverter off the ladder takes the next equivalent size.
- Commit 6ec82dd added a slew pass to the ECO round: the driver of a net
  with a pin over 256 ps on the routed wires goes one flavour faster. On
  the slice of the run at f04bc6a it took six placement buffers one flavour
  faster; three already at SLVT stayed over 256 ps (the L-to-SL step moved
  a 278.3 ps net to 270.7 ps, 3%, since these nets' slew lies in their
  wires), and the slice's sign-off was unchanged (worst pin 314.8 ps, a
  clock buffer's input, which the round does not touch).

Global-route trial
------------------

The top's global-route stage of commit d2f2536 was run on the tree-step
database of the run at f04bc6a, at four threads (the run itself uses
eight), and the same probe read its database:

.. list-table::
   :header-rows: 1

   * - Figure
     - f04bc6a (run)
     - d2f2536 (trial)
   * - Upsizing step
     - 43 size steps, 0 still over
     - 324 size steps, 0 still over; 1,302 drivers on nets to a block's
       pin (a slice or a memory)
   * - ``_35611_``
     - INVx1_ASAP7_75t_R, 277.9 ps
     - INVx2_ASAP7_75t_R, 144.1 ps
   * - ``place7034``
     - BUFx2_ASAP7_75t_L, 279.4 ps
     - BUFx4_ASAP7_75t_L, 141.0 ps
   * - Setup at SS after the reroute (flow's estimate)
     - -6.5 ps
     - -8.6 ps
   * - Hold after the reroute, SS and FF
     - +6.7 ps, +0.2 ps
     - +6.7 ps, +0.2 ps

The trial was not routed. A full run at d2f2536 was started beside the
run at f04bc6a and stopped in its slice's build once the run at f04bc6a had
signed off both levels; commit 1d76e05 withdrew the change, so that the
release's flow is the flow of its run.

Result at f04bc6a
-----------------

In the release run (commit f04bc6a, ``runs/release_run_f04bc6a.rst``) the
ECO round's slew pass took ``_35611_`` from INVx1_ASAP7_75t_R to SLVT in two
passes and ``place7034`` from LVT to SLVT, among 249 flavour steps, and
sign-off read no pin over the limit: the worst was ``place7034/Y`` at
290.7 ps.
