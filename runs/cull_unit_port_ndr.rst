cull_unit: a wide rule on the port nets across the slices (trial, stopped)
=========================================================================

The release run's top (commit ffb0ebc) misses the 320 ps slew limit at SS
on 76 pins, all at the far ends of west and east port nets that cross a
slice, about 123 um on M6 and M7, to the first buffer at the spine's edge
(``pos_data[8]`` reads 0.529 ns at ``wire9163/A``). No buffer can stand over
a slice, so the trial widened the wires: ``TOP_PORT_NDR_WIDTH=0.16`` (the
next width of the M6 and M7 width table after 0.032) puts a non-default
rule of 0.16 um on M6 and M7 with the layers' 0.032 um spacing on every
net of a west or east port (``flow/scripts/top_port_ndr.tcl``, commit
a4986f3).

From the release run's tree-step database, on eight threads, beside the
later full run's top:

- Global route: the rule on 330 nets, no overflow, 608.1 mm (release run
  607.9 mm); after the reroute setup -7.9 ps and hold -10.9 ps at FF with
  the 13 ps margin (release run -14.5 ps and -8.9 ps).
- Detailed route: pass 0 left 20,335 violations in 45 minutes 20 seconds
  (release run: 20,734 in 11 minutes 45 seconds); pass 1 had reached 10%
  after 7 minutes.

The trial was stopped there, since the release's records had to land:
the router was four times slower with the rule, and whether it converges,
and what the slews become, was not measured. Nothing of it is in the
build, and the setting stays off.
