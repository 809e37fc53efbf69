Flat timing: each mode under its own constraints
================================================

The project's flat timing reads both final netlists in OpenSTA, the top's and
four copies of the slice's, each slice with its own SPEF under its instance,
and times them with the top's constraints of each mode. On the netlists and
extractions of both levels' last sign-off runs it gave -54.72 ps at SS on
``scan_in[14]`` into slice 3 in functional mode, and -6.02 ps of hold at FF.
What each session actually timed was looked at.

Scan enable was already held. The top's case analysis on ``scan_en`` reaches
every scan flop inside the slices (``SE`` at 0 in functional mode, at 1 in
shift). The scan input path stays because the kit's SDFH carries a check on
``SI`` without a condition beside its two conditional ones, and OpenSTA keeps
it whatever ``SE`` holds. Both levels' sign-off runs time the same path in
functional mode: the slice from ``scan_in[2]`` at +58.3 ps, the top up to
``u_slice3/scan_in[2]`` at +24.3 ps.

Three faults of the check itself came up instead:

- It timed setup only at SS and hold only at FF.
- The top's constraints count each port from the register nearest the mean
  clock arrival. The flat session took that mean over the slices' 28,848
  flops as well as the top's own registers, so its reference register sat
  later than the top's run's (late arrival 551.2 against 545.3 ps at SS,
  early arrival 284.3 against 279.6 ps at FF). Port hold looked about 5 ps
  better than it is, and port setup 6 ps worse.
- Shift mode timed 20,829 of the 74,229 endpoints. The kit's clock gates
  carry conditions on their output arcs, and while the test enable is high
  OpenSTA launches and captures nothing behind a gate. Nothing counted the
  endpoints, so the gap went unseen.

Fix
---

Every session now times setup and hold and prints the worst slack, TNS,
endpoint count and worst path of each mode and corner, with the worst path of
each region and crossing. The clock is held at each slice's entry and at every
memory while the top's constraints are read, so that the reference is the
top's own. The four reference registers are now the top run's
(``u_zup_input.entry1[11]`` and ``u_ring_scoreboard.kill_bits[743]`` at SS,
``g_queue[3]`` ``write_data[16]`` and ``g_queue[1]`` ``second_word[46]`` at FF).
The values that the slice's constraints of each mode hold ``scan_en`` and
``test_mode`` at are read from them and checked on all four slices. The
sequential Liberty is read from a copy whose clock gates' output arcs carry no
condition. An endpoint without a check is a miss, and a run without both
modes stops. The self-test also feeds it a run without the shift constraints,
functional constraints that leave ``scan_en`` free and the survivor outputs
without a delay, and checks that shift mode is still timed beside them.

Both corners on the current final netlists::

    func SS setup: worst -48.85 ps, TNS -48.85 ps, 74229 endpoints, scan_in[14] -> u_slice3/idx_control_q[5]$_DFF_P_/SI
    func SS hold: worst -6.77 ps, TNS -19.81 ps, 74229 endpoints, u_slice1/u_depth_wait_queue.zreq_depth[4]$_SDFFE_PN0P_/QN -> u_hiz_buffer.entry_depth[0][116]$_DFFE_PP_/D
    shift FF hold: worst -11.04 ps, TNS -119.50 ps, 74229 endpoints, pos_data[91] -> u_pos_input.capture_data[91]$_DFF_P_/D
    flat timing: FAIL setup -48.85 ps, hold -6.77 ps (routed, SS, 3 misses)
    flat timing: FAIL setup +207.74 ps, hold -11.04 ps (routed, FF, 2 misses)

===== ====== ====== ================== ================== ===============
Mode  Corner Check  Before (ps)        After (ps)         Top's run (ps)
===== ====== ====== ================== ================== ===============
func  SS     setup  -54.72             -48.85             +10.29
func  SS     hold   not timed          -6.77              -10.05
shift SS     setup  +4689.22           +4689.22           +4660.76
shift SS     hold   not timed          -6.77              -10.05
func  FF     setup  not timed          +207.74            +207.74
func  FF     hold   -6.02              -10.71             -10.71
shift FF     setup  not timed          +4791.38           +4770.75
shift FF     hold   -5.97 (20,829 of   -11.04 (74,229     -11.04
                    74,229 endpoints)  endpoints)
===== ====== ====== ================== ================== ===============

The top's run times the slices by their views, so it sees no path inside
them. A call times both modes of one corner side by side in two minutes, and
each session holds 2.9 GB.

What the misses are
-------------------

Position inputs (-10.71 ps at FF, -11.04 ps in shift, -3.84 ps at SS) never
enter a slice, and flat timing now agrees with the top's run to the
hundredth. Their repair is the top's input hold, an open item already.

Slice outputs into the top's registers miss by -6.77 ps at SS (slice 1's
``zreq_depth[4]`` into the hierarchical-Z buffer, -10.05 ps in the top's run)
and by -5.24, -2.32 and -1.78 ps at FF (slice 2's ``rec_data[45]`` into its
order queue, -3.60 ps in the top's run, and two depth bits of slices 1 and 0).
Two differences between the views and flat timing pull in opposite
directions. The top's run sees the slice's clock pin as 17.5 fF at the end of
its wire and brings the clock there about 7 ps later than flat timing does
with the slice's own RC behind the pin. The views were written with no driver
on their inputs, and their clock-to-output arcs depend on load alone, so
they are 4.9 ps (FF) and 10.1 ps (SS) shorter than the slice's path in flat
timing, where the top delivers a 32 ps (FF) or 65 ps (SS) edge. Both analyses
show these paths failing, and the capture registers are the top's, so the
repair belongs at the top, as hold delay on those links with some 10 ps of
margin for the views. The views themselves would be more faithful if written
with the edges that the top delivers.

Inside the slices flat hold is +3.75 ps at FF and +10.20 ps at SS, against
+3.09 and +7.78 ps in the slice's own run, so the effect of hold worsening by
4 to 6 ps inside the top does not show on these netlists. The top's own
-3.81 ps at FF (``u_hiz_buffer.entry_depth[0][73]`` into
``entry_depth[0][89]/SI``) is the same in its run.

The setup miss on ``scan_in[14]`` comes from the edge at slice 3's
``scan_in[2]``. The top drives that pin from ``place8600``, a BUFx2 with
30.3 fF of wire, and delivers a 176 ps edge. The first buffer inside the slice
(``hold9059``) then takes 132.6 ps against 29.9 ps in the slice alone, and the
slice's part of the path 422 ps against 316 ps. The view holds one setup
value at that pin (55.5 ps), so the top's run cannot see it. The fix is a
sharp edge at the pin from the top, or views whose constraints follow the
input edge. ``SI`` is not left out of functional mode, which would be an
exception that neither level has.

Not checked
-----------

TT was not timed, and ``make flat-timing-estimate`` was not run. The
self-test passed with the routed top named in ``FLAT_SELFTEST_TOP``, not with
the placement estimate. With ``scan_en`` left free in the broken functional
constraints, 36,237 endpoints lose their check, and why was not found.
Neither netlist has an asynchronous set or reset, so recovery and removal
were not switched on.
