cull_slice: signal slew after routing, and the flow's estimate
================================================================

The release run (commit ffb0ebc) left 18 pins of the slice over the 320 ps
slew limit at SS, all on two nets that placement buffers drive across the
vertex cache's compare logic. This record corrects what the release records
said about the gap between the flow's estimate and sign-off, and gives the
fix.

The correction
--------------

The release records put the flow's global-route estimate for these nets at
35 to 38 ps. That figure came from an analysis session that read the guides
(``read_guides``) and then called ``estimate_parasitics -global_routing``:
the net then had no wire at all (``report_net``: wire capacitance 0.00 fF),
so the figure is a driver into pin loads alone. It is not what the flow saw.

What the flow saw
-----------------

Routed again in a session of its own from the release run's tree-step
database (``5_1_grt.odb``, the flow's layer adjustment of 0.25 on M2 to
M5), the worst net, ``net4386`` (``place4387``, a BUFx6f, to 29 loads over
42 by 25 um), reads at SS:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Wire capacitance
     - Worst slew on ``net4386``
     - ``net4528``
   * - The platform's layer values (the flow)
     - 31.5 fF
     - 239.8 ps
     - 190.3 ps
   * - Resistance x 1.5
     - 31.5 fF
     - 314.3 ps
     - 241.9 ps
   * - Resistance x 1.8, capacitance x 1.25
     - 39.4 fF
     - 359.8 ps
     - 274.5 ps
   * - Resistance x 2.0, capacitance x 1.25
     - 39.4 fF
     - 390.2 ps
     - 296.5 ps
   * - Sign-off's extraction of the routed net
     - 39.7 fF
     - 363.9 ps
     -

On the routed net, sign-off's SPEF gives 8.5 kOhm over 210 segments and
4.8 kOhm from the driver to the far pin. The routed wire is 13.7 um of M2,
47.0 of M3, 56.1 of M4 and 65.3 of M5, for which the platform's layer
values give 4.7 kOhm and 31.5 fF in all. Sign-off's extraction (OpenRCX
with the kit's rules) thus reads about 1.8 times the resistance and 1.25
times the capacitance of the flow's values. At the flow's values the net
read 240 ps, under the slew repair's target of 256 ps (20% under the
limit), so the repair left it.

The fix
-------

Slew repair at global route now runs on the platform's layer values scaled
by 1.8 and 1.25 (``GRT_SLEW_RC_SCALE``, ``flow/scripts/slew_rc.tcl``) at
both levels, to 10% under the limit, and the flow's own values return for
timing repair. On the first trial with it (the release run's placement,
seven threads) the slice's second repair round buffered 117 nets with 168
buffers (+0.6% area).
