cull_unit: power grid and static drop
=====================================

The placed top (fa5df0a) dropped 1.75% on VDD at SS against its share of
1.5%, with the grid fed only at the planned bumps, the memories at the
specification's powers and each slice at 24.2 mW. The worst drop sat at the
order queues' register files, whose supply pins are M4 bars across the macro,
joined on 0.12 um M5 straps every 2.16 um::

    g_queue\[1\].u_order_queue.u_words.u_macro M1 192.6600 122.2560 0.618948

Each grid was rebuilt on the same placement (``pdngen -ripup``, the changed
grid script, ``pdngen``) and analysed with ``flow/scripts/top_ir.tcl``. These
are the flow's own estimates (PDNSim), not sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M8 1.6 um, M9 1.6 um, memory M5 0.12 um every 2.16 um (before)
     - 1.75%
     - 1.49%
   * - M9 4.0 um
     - 1.70%
     - 1.35%
   * - M8 2.0 um, M9 4.0 um
     - 1.51%
     - 1.30%
   * - M9 4.0 um, memory M5 0.216 um every 1.08 um
     - 1.48%
     - 1.06%
   * - M8 2.0 um, M9 4.0 um, memory M5 0.408 um every 1.08 um
     - 1.26%
     - 0.99%

M8 is at its widest (the rules allow 2.0 um). M9 grew to 4 um, centred under
the bump columns, and the memory straps came closer, so that the register
files are no longer far ahead of the rest (worst VDD node 0.6221 V there,
0.6250 V at the worst standard cell). The last grid is the one in
``flow/scripts/top_pdn.tcl``, with the banks on 0.216 um straps and the
register files on 0.408 um straps, which leaves more M5 tracks over the banks.

The estimate takes the slices at 24.2 mW each; the slice's workload run gives
30 mW, so the routed top's own run may read higher. It was not run in this
pass, since the top did not reach detailed routing.
