Rate over triangle orders
=========================

The workload run sends 4 x 8 tori whose batches end on their back-facing
triangles, and at a triangle queue depth of 10 it holds 4.000 triangles a
cycle. Half of every batch is culled in any order, so the rate in the
specification ("Rates and latency") should not depend on where in a batch the
culled triangles fall. We checked that with two more orders of the same
stream, run beside the twelve sign-off runs and not among them.

The cases are written by the case generator from the workload's own stream
(1,344 batches, the window over batches 768 to 1279, the same seed and tile
updates). Only the order of triangles inside each batch changes:

* ``workload``, the sign-off case itself, as the control
* ``workload_shift2``, every batch with its last two triangles moved to the
  front, so it ends on two back faces behind front faces
* ``workload_shift5n``, batch n starting at its triangle 5n and wrapping round

``make rate-orders`` builds the testbench with Verilator as the bench check
does, runs each case with ``+test=NAME`` and prints the figure. It fails when
an order falls below four triangles a cycle, and also when a run does not
reach its end or prints no figure. Other queue depths were run from scratch
copies of ``rtl/`` outside the repository, with only the default of
``TRIANGLE_QUEUE_DEPTH`` in the slice's top module edited, through
``RATE_ORDERS_RTL``.

.. list-table:: ``tested_per_cycle`` over batches 768 to 1279
   :header-rows: 1

   * - Order
     - Depth 10 (committed)
     - Depth 12
     - Depth 14
     - Depth 16
   * - workload
     - 4.000
     - 4.000
     - 4.000
     - 4.000
   * - workload_shift2
     - 3.742
     - 4.000
     - 4.000
     - 4.000
   * - workload_shift5n
     - 3.756
     - 3.895
     - 4.000
     - 4.000

At the committed depth the two short orders are listed as known misses in
``tests/rate_orders.sh``. The target passes only when exactly those orders
miss, so that the workload's own order must hold 4.0, any other miss fails,
and a listed order that starts to hold the rate fails too until the list is
corrected. At commit fdd59c5::

    workload           tested_per_cycle 4.000  meets 4.0  (32768 triangles over 8192 cycles)
    workload_shift2    tested_per_cycle 3.742  BELOW 4.0, known miss  (32768 triangles over 8756 cycles)
    workload_shift5n   tested_per_cycle 3.756  BELOW 4.0, known miss  (32768 triangles over 8724 cycles)
    rate orders: 1 of 3 hold 4.0 triangles a cycle, 2 known misses, 0 failed

With the list emptied (``RATE_ORDERS_KNOWN_MISS=""``) the same runs fail with
two misses, and with ``workload`` added to the list they fail because it
holds the rate. CI runs the target.

Every run checked all 43,008 descriptors against the reference model, so the
shortfall is rate alone. The two short orders are a listed miss against the
four-triangle rate, and depth 10 holds the rate only for the order in which
the workload run sends its batches. Depth 14 is the smallest depth at which
all three orders reach 4.000. A batch rotated the other way by two triangles,
so that it ends on two front faces, gave 4.000 at depth 10 in a scratch case
that was not committed.

The figures in the table were made at commit b18cc37, whose RTL is that of main at
011d40b, with Verilator 5.046. The RTL of main at e4c6a0b, run the same way,
gave the same figures at depths 10 and 16. The target took 18 s of wall time
from an empty build folder, mostly the Verilator build on three threads. It was also seen to
fail on a case folder that does not exist, on a run that prints no rate figure
(``latency``), on an RTL folder that does not exist, and on a scratch RTL
whose queue depth of 1 left the workload run stuck until the bench's stall
check stopped it.

The rate orders were not run under ``signoff``, on gate-level netlists or
with Icarus. Where the lost cycles go (stalls on the index link, or a ring
short of credits) was not measured by these runs. The cell counts at depths
12 and 16 are in the run record "Triangle queue depth".
