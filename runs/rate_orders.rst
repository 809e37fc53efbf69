Rate over triangle orders
=========================

The specification's rate of four triangles tested a cycle holds when half of
every batch is culled, in any order of culled and surviving triangles within
the batch. At a triangle queue depth of 10 (commit 7ca9611 and earlier), of
the five orders below only the workload's own held it. Commit 3fde889 sets
``TRIANGLE_QUEUE_DEPTH`` in the slice's top module to 20, and every order we
ran now holds 4.000.

The orders are cases written by the case generator from the workload's own
stream (1,344 batches, the window over batches 768 to 1279, the same seed and
tile updates). Only the order of triangles inside each batch changes:

* ``workload``, which ends each batch on its back faces
* ``workload_rings``, tube step by tube step round the torus, so the 32 front
  faces with their lookups come first and the 32 back faces last
* ``workload_shift2``, each batch with its last two triangles moved to the
  front
* ``workload_shift5n``, batch n starting at its triangle 5n and wrapping round
* ``workload_shuffled``, each batch in its own random order (seed 1 of a
  generator apart from the stream's)

The first four are sign-off runs of the bench at both levels. Each prints its
own ``tested_per_cycle`` and fails below 4.0, so the bench check fails when
any of the four orders falls short. Note that the figure
``bench_min_tested_per_cycle`` does not show such a miss. On the RTL of
7ca9611 the bench check failed on three runs while that figure read 4.0, so
the rate rests on the bench check and not on the goal.

``make rate-orders`` builds the bench with Verilator and runs all five. It
fails when any order falls below four triangles a cycle, or when a run does
not reach its end or prints no figure. There is no list of known misses. It
was seen to fail on a case that does not exist, on a run that prints no rate
figure (``latency``) and on an RTL folder that does not exist. It takes about
30 s of wall time from an empty build folder on three threads.

Depths other than 20 were run from scratch copies of ``rtl/`` outside the
repository, with only the default of ``TRIANGLE_QUEUE_DEPTH`` edited, through
``RATE_ORDERS_RTL``. The bench and cases are those of commit 7f0e979, and the
RTL is that of 3fde889. The RTL of 7ca9611 gave the depth 10 column exactly.

.. list-table:: ``tested_per_cycle`` over batches 768 to 1279
   :header-rows: 1

   * - Depth
     - workload
     - workload_rings
     - workload_shift2
     - workload_shift5n
     - workload_shuffled
   * - 10
     - 4.000
     - 3.455
     - 3.742
     - 3.756
     - 3.669
   * - 12
     - 4.000
     - 3.654
     - 4.000
     - 3.895
     - 3.892
   * - 14
     - 4.000
     - 3.747
     - 4.000
     - 4.000
     - 3.974
   * - 16
     - 4.000
     - 3.818
     - 4.000
     - 4.000
     - 3.999
   * - 18
     - 4.000
     - 3.921
     - 4.000
     - 4.000
     - 4.000
   * - 20 (committed)
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000
   * - 24
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000

The ring order, in which a batch sends all 32 of its lookups before its back
faces, is the slowest at every depth below 20. Depth 20 is the smallest of the
depths run that holds every order. Fifteen more shuffle seeds (2 to 16),
written to a scratch case folder and not committed, each gave 4.000 at depth
20. At depth 18 seeds 2 to 6 gave 4.000 but for seed 5 at 3.999 (8,194
cycles), so two entries below the committed depth a random order already falls
short.

At commit 7f0e979, ``make rate-orders``::

    workload           tested_per_cycle 4.000  meets 4.0  (32768 triangles over 8192 cycles)
    workload_rings     tested_per_cycle 4.000  meets 4.0  (32768 triangles over 8192 cycles)
    workload_shift2    tested_per_cycle 4.000  meets 4.0  (32768 triangles over 8192 cycles)
    workload_shift5n   tested_per_cycle 4.000  meets 4.0  (32768 triangles over 8192 cycles)
    workload_shuffled  tested_per_cycle 4.000  meets 4.0  (32768 triangles over 8192 cycles)
    rate orders: 5 of 5 hold 4.0 triangles a cycle, 0 failed

On the RTL of 7ca9611 the target fails (exit 2)::

    workload_rings     tested_per_cycle 3.455  BELOW 4.0  (32768 triangles over 9483 cycles)
    workload_shift2    tested_per_cycle 3.742  BELOW 4.0  (32768 triangles over 8756 cycles)
    workload_shift5n   tested_per_cycle 3.756  BELOW 4.0  (32768 triangles over 8724 cycles)
    workload_shuffled  tested_per_cycle 3.669  BELOW 4.0  (32768 triangles over 8930 cycles)
    rate orders: 1 of 5 hold 4.0 triangles a cycle, 4 failed

and so does sign-off's bench check, run on a scratch copy of commit 7f0e979 with
that RTL (``signoff run signoff/cull_unit.toml --only bench``)::

    FAIL  bench        12 of 15 items passed, 30 s
            fail run/test=workload_rings: BENCH FAIL workload_rings cycle 25648: 3.455 triangles tested a cycle, below the bound, ...
            fail run/test=workload_shift2: BENCH FAIL workload_shift2 cycle 23584: 3.742 triangles tested a cycle, below the bound, ...
            fail run/test=workload_shift5n: BENCH FAIL workload_shift5n cycle 23476: 3.756 triangles tested a cycle, below the bound, ...

Every one of these runs checked all 43,008 descriptors against the reference
model, so the shortfall is rate alone.

On the RTL of 7f0e979, ``signoff run --only design,bench,coverage,mutants -j 4``
passed all four checks at both levels (verdict PARTIAL, as for any ``--only``
run):

.. list-table::
   :header-rows: 1

   * - Level
     - ``bench_min_tested_per_cycle``
     - Lines, branches
     - Mutants, control mutants
     - RTL simulation
     - Wall time
   * - ``cull_slice``
     - 4.0
     - 100%, 100%
     - 30 of 30, 19 of 20
     - 12.9 s
     - 2 min 53 s
   * - ``cull_unit``
     - 4.0
     - 100%, 99.68%
     - 30 of 30, 18 of 20
     - 15.0 s
     - 9 min 15 s

The hiz run catches the slice's mutant 28, an entry's tag compare that also
takes another entry's result. The three control survivors are those of release
1.1 and get no test. The slice's survivor loads ``zreq_qx`` while no request
is sent, which the top never reads. At the top, one removes the merge's wait
for a kill, whose race cannot reach the ports, and the other delays a position
bypass by a cycle, which changes only timing that the interface leaves free.
The assertion runs (``make assertions``) pass all twelve runs.

We did not run the orders on gate-level netlists or in Icarus (sign-off's
gatesim would run the four sign-off orders, but it was not run here). No
order beyond the five cases and the fifteen scratch seeds was tried, and no
search was made for a worst order, so a batch order slower than the ring
order may exist. Depths between those in the table were not run, and where
the cycles go at the smaller depths was not measured.
