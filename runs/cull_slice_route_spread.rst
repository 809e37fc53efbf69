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

Bank pins on tracks and a quieter east field (third sign-off slice)
-------------------------------------------------------------------

The capped run's marker report (``5_route_drc.rpt``, 18,473 markers after two
passes) gave two causes:

- Bank column. Each bank pin is a 24 nm square on M4 whose centre lies
  60 + 144k nm above the bank's lower edge, and the M4 tracks lie at
  12 + 48n nm. From the core's lower edge (1.08 um) every pin sat half a track
  off (the router warned that the pins have no access on the routing grid),
  so it reached them by jogs beside the banks' own M4 supply bars:
  1,945 rectangle-only markers on M4 and most of the 1,865 spacing markers
  against VDD and VSS named bank read data nets.
- East field. 11,000 markers lay between x 85 um and the east edge and y 5 to
  45 um, where the index FIFO, the depth wait queue and their gated clock
  trees filled 73.5% of the area (cells without fill), beside the index,
  record and hierarchical-Z pins.

Commit 04cab0d starts the bank column on a multiple of 48 nm (y 1.104 um) and
holds that field at 50% during global placement. The build (six threads,
folder ``cull_slice_r3``, now ``build/cull_slice``) took 90 minutes from the
floorplan to the views; global route ended at +0.6 ps setup and +4.9 ps hold,
and the router's two passes took 51 minutes::

    [INFO DRT-0199]   Number of violations = 30952.
    [INFO DRT-0199]   Number of violations = 10556.

against 42,022 and 18,473 before. Markers on bank nets fell from about 2,400
to 494. The field above the held one took the crowding: 4,304 of the 10,556
markers lie at x from 85 um and y 47 to 90 um, beside the rest of the pins,
and most of the others are spread over the core between x 30 and 60 um. The
final report gives -32.4 ps of setup (against -55.1 ps). The slice's views
and its third sign-off run come from this build. A fourth build held the
field along the whole pin span (x from 85 um, y up to 90 um, at 50%). Its
placement, tree and first global route went through (46.2% of the derated
tracks, no overflow), but the reroute after timing repair at global route,
one minute in the third build, had not ended after 45 minutes on a loaded
machine, and the build was stopped. The field is back to y 47 um; spreading
the rest of the east field needs another way (moving logic west, or fewer
tracks claimed beside the pins), which is open.
