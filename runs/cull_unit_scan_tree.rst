cull_unit: scan chains along the clock tree, and the control clock in the tree step
====================================================================================

The tree step of the seventh build put 6,018 hold buffers into the top, and
ended with hold at -138.5 ps and setup at -112.2 ps. The buffers were counted by
path class on its database with ``flow/scripts/hold_buffer_report.tcl``::

    hold buffers, scan hop               2957
    hold buffers, port                    655
    hold buffers, macro                    24
    hold buffers, register to register   2382
    hold buffers, total                  6018

Scan hops
---------

The scan step cuts the top's 6,794 flops into sixteen bands by height and
walks each band in columns, so a hop often joins flops of two clock branches.
As on the slice, such a hop shares no clock path below the root and loses the
5% derate on both sides, while a hop on one clock net gets it back through
reconvergence pessimism removal. On the built tree only a third of the hops
stay on one net::

    [INFO FLW-0956] scan step's chains on the built tree: 2263 of 6778 hops on one clock net, 11254 um between flops

``flow/scripts/top_scan_restitch.tcl`` now runs in the tree step after the
trunks and before repair. It walks the tree from the clock port through
buffers, inverters and clock gates, takes at each net the flops and child
branches nearest first (a branch by its centre), and deals the flops out
again in that order. Each chain keeps its length (2,226 or 2,227 with its
slice), its head (the lockup latch behind the slice's scan output) and its
tail (the scan_out buffer). The segments between lockup latches keep their
clock. The 128 control flops fill the control segments of chains 3, 6 and 7,
and the script stops if a flop of a control segment is not behind the control
clock gate or a core flop is. Each run of core flops in tree order goes to the
open segment whose head stands nearest its first flop. A lockup latch inside a chain takes
the clock net of the flop before it and moves halfway between its
neighbours, and a chain still never ends on a register fed from an input
port. The order goes to ``scan_chains_tree.txt`` beside the scan step's
file, in the same form::

    [INFO FLW-0959] chains along the clock tree: 6009 of 6778 hops on one clock net, 18222 um between flops; 0 hop buffers removed, 6 lockup latches moved, 0 scan-only outputs dropped

The same script on the seventh build's repaired database took out exactly
the 2,957 scan hop buffers that the report counts there, and wrote the same
order.

Register to register
--------------------

For each of the 2,382 register-to-register buffers of the seventh build the
worst hold path through it at FF in the flow's own two-corner
session was taken, and its skew (capture clock arrival less launch clock arrival, with
the pessimism credit):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Buffers
     - Endpoints
     - Median skew
     - Main pairs
   * - core clock to ctl_clk
     - 1,071
     - 52
     - 218.6 ps
     - event counters and ring scoreboard into ``u_control_regs.axi_rdata``
   * - gated to free branch
     - 617
     - 164
     - 40.8 ps
     - lookup buffer entries into read registers, write-back data into banks
   * - gated to gated
     - 490
     - 315
     - 22.7 ps
     - ``merge_data`` into ``back_data`` of the hierarchical-Z buffer
   * - free to gated
     - 86
     - 62
     - 27.6 ps
     - depth update input, hierarchical-Z buffer
   * - ctl_clk to core clock, ctl_clk to ctl_clk, AXI ports
     - 72
     - 25
     -
     - control registers into the event counters
   * - free to free
     - 46
     - 8
     - 15.9 ps
     - order queues

Almost half sit on paths into the control clock's registers. The constraints
of the scanned placement still define ctl_clk, and the flow's constraints,
which leave it out on purpose, do not delete it when they are read again.
In this session the generated clock takes the slow corner's latency up to
the control clock gate at FF too, the trap that the tool notes describe. The
same path in the same database, with both corners loaded and with the fast
corner alone::

    both corners
     365.3  365.3   clock source latency
       0.0  365.3 ^ u_control_clock.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       0.4  494.3 ^ u_control_regs.axi_rdata[30]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    -107.5   slack (VIOLATED)

    fast corner alone
     201.3  201.3   clock source latency
       0.4  330.3 ^ u_control_regs.axi_rdata[30]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      71.1   slack (MET)

The worst hold at FF of that database is -138.47 ps with both corners and
+6.11 ps with the fast one alone. These paths took a median of ten buffers
each (up to 19), and repair still gave up on them. The tree step now deletes
ctl_clk before it reads the flow's constraints again, so the core clock
reaches the control registers through their gate, as the flow's constraints
intend. Sign-off times ctl_clk as before, from the functional constraints.

The rest come from skew between branches of the core clock. The tree builder
hangs each clock gate on a short tree of the gates' own, and the gated
registers of the hierarchical-Z buffer come out early against the free
registers they feed. The lookup buffer's entries, for example, sit 40 to
52 ps ahead of the read registers at FF::

      12.7  215.6 ^ _66073_/GCLK (ICGx1_ASAP7_75t_R)
       1.7  251.9 ^ u_hiz_buffer.entry_depth[1][53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      ...
       0.4  319.4 ^ u_hiz_buffer.read_depth[2][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -10.8  316.6   clock reconvergence pessimism

The tree step balances each gate's registers against the mean of all the
top's registers at SS, to within 30 ps, and not against the registers that
they feed. ``_66073_`` was neither moved nor delayed, and ``_66086_``, moved
up the tree as 37.8 ps late, still launches 41.5 ps ahead of its read
registers at FF. That step was left alone.

Results
-------

All three runs start from the seventh build's scanned placement, with
placement parasitics and clock wires estimated on M5. The two new runs used
four threads in a work folder of their own. Hop wire is the Manhattan length
of every scan connection after legalisation (lockup latches and the scan_out
buffers included).

.. list-table::
   :header-rows: 1

   * - Tree step
     - Hops on one clock net
     - Hold buffers (scan hop, register, port, macro)
     - Hop wire
     - Setup, hold after repair
     - Time
   * - Seventh build
     - 2,263 of 6,778
     - 6,018 (2,957, 2,382, 655, 24)
     - 12.7 mm
     - -112.2 ps (TNS -1,223.8), -138.5 ps
     - 22:07 on 8 threads
   * - Chains along the tree
     - 6,009
     - 2,282 (45, 1,559, 655, 23)
     - 20.4 mm
     - -35.6 ps (TNS -153.3), -148.8 ps
     - 19:48 on 4 threads
   * - Chains along the tree, ctl_clk deleted
     - 6,009
     - 1,127 (45, 745, 314, 23)
     - 20.4 mm
     - -0.8 ps (TNS -2.2), +7.0 ps
     - 14:48 on 4 threads

Hold repair found 2,980, 725 and 622 endpoints under its 10 ps margin (worst
-181.7, -181.7 and -72.6 ps). In the last run it reached +10.0 ps, and
legalisation left +6.96 ps. Of its 745 register buffers, 652 lie on paths
inside the hierarchical-Z buffer, 202 of them into the banks' write pins.

The scan flush through all sixteen chains passes on the netlists of both new
runs, written from their databases, with the slice's netlist from its views
(Icarus, about 10 minutes each)::

    scan flush passed: chains of 2226, 2226, 2227, 2227, 2227, 2227, 2226, 2227, 2226, 2226, 2227, 2227, 2227, 2227, 2226, 2227 flops, 1046 bits

What failed or went unchecked
-----------------------------

- The chains cost wire: 129 hops are longer than 20 um against 39, and the
  tails to the scan_out buffers grew from 0.9 to 1.5 mm. Global routing and
  sign-off have not been run on these databases.
- The flush rule still reads the scan step's ``scan_chains.txt``. The new
  file has the same chain lengths, slices and latch counts field by field,
  and the flush needs only those, so the verdict does not change, but its
  cut self-test picks a flop from the old order.
- The hold buffer report walks back through buffers only, so a path through
  logic counts as register to register even when it starts at a port or ends
  at a memory (10 and 172 of the seventh build's 2,382).
- The gate moves earlier in the tree step still see ctl_clk. They judged the
  control clock gate 441.3 ps late, moved it, then found it 85.6 ps early and
  delayed it by three buffers. Deleting the clock before those moves was not
  tried.
- The port buffers fell from 655 to 314 with ctl_clk deleted. They were not
  analysed by port.
