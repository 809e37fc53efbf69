Triangle queue depth
====================

``TRIANGLE_QUEUE_DEPTH`` sets how many triangles a slice keeps waiting for
their hierarchical-Z results. It is set to the depth that comes nearest
22,000 cells a slice among the depths at which the workload run holds four
triangles a cycle. Every depth gives a slice well above 22,000 cells, so the
rule picks the smallest depth that holds the rate.

The sweep ran the project's testbench (Verilator, the committed top and the
slice with only the default depth edited in a scratch copy, at commit
6e852ce) and counted generic cells with Yosys (``synth -flatten``, the
macros and the clock-gate cell as black boxes).

.. list-table::
   :header-rows: 1

   * - Depth
     - workload
     - hiz (every triangle looks up)
     - random
     - nocull
     - Generic cells
   * - 8
     - 3.110
     - 2.667
     - 3.403
     - 2.168
     - not counted
   * - 9
     - 3.381
     - 2.999
     - 3.669
     - 2.168
     - 43,418
   * - 10
     - 4.000
     - 3.336
     - 3.877
     - 2.169
     - 43,776
   * - 12
     - 4.000
     - 4.000
     - 4.000
     - 2.170
     - 44,052
   * - 14
     - 4.000
     - 4.000
     - 4.000
     - 2.171
     - not counted
   * - 16
     - 4.000
     - 4.000
     - 4.000
     - 2.172
     - 45,162

Depth 10 is the choice. It saves 1,386 generic cells a slice against the
planned 16. The cost is in the runs that have no bound: with every triangle
looking up, the rate falls from 4.0 to 3.34, and random index triples fall
from 4.0 to 3.88. The workload, whose rate is the specification's goal, is
not affected. The review's finding on the hierarchical-Z rate asked for a
depth of at least 16 from a bank-conflict estimate; the measured workload
holds its rate at 10, and the lower lookup-bound rate is listed in the
README.

This sweep ran the workload in its own order alone. Run in four more orders
of each batch, depth 10 falls to 3.455 at worst, and commit 3fde889 sets the
depth to 20, the smallest run that holds every order (run record "Rate over
triangle orders").
