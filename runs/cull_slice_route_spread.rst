cull_slice: detailed routing of the spread placement
=====================================================

The slice of commit 1e141d7 (spread placement, rows filled before routing,
second repair round at global route) went to detailed routing on eight
threads with no end set. Filling before the router took 36 seconds and found
no one-site gap::

    [INFO FLW-0965] 0 cells moved by one site to close one-site gaps
    [INFO FLW-0966] 5102 x DECAPx10_ASAP7_75t_L
    [INFO FLW-0966] 10912 x TAPCELL_WITH_FILLER_ASAP7_75t_L
    [INFO FLW-0966] 25752 x FILLER_ASAP7_75t_L

The router did not converge. Its passes took 20 to 25 minutes each and peaked
near 15 GB::

    [INFO DRT-0199]   Number of violations = 42022.
    [INFO DRT-0199]   Number of violations = 18473.
    [INFO DRT-0199]   Number of violations = 17346.
    [INFO DRT-0199]   Number of violations = 10589.
    [INFO DRT-0199]   Number of violations = 9013.

After the first pass the violations were spread over every layer (end-of-line
keep-out 8,238 on M2, shorts 3,589 on M2 and 2,880 on M3, rectangles-only
1,945 on M4, cut spacing 1,058 on V3). Spreading the logic took global routing
from packed to 47% of the derated tracks with no overflow, but it did not make
detailed routing converge faster than in the first sign-off run (30,121 and
11,247 after its first two passes). In that run a third of the remaining
violations lay in the 20 um column of the position banks, whose M4 pins sit
24 nm from the ends of their own M4 supply bars, and the rest were spread
over the core.

The run was stopped in its sixth pass, since no database is written before
the router ends, and the sign-off run was routed again with two passes
(``DETAILED_ROUTE_END_ITERATION = 1``). The router's convergence on four
layers stays the slice's main open item: the next step is to read the
violations' places from a capped run's report and treat the bank pins and
the densest squares by their cause.
