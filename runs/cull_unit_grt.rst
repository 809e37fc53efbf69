cull_unit: global route
=======================

Run 5 of the top (tree of ``cull_unit_cts.rst``, run 5), slice views of the
third slice build, flow log ``5_1_grt.log`` of the variant scan, eight
threads.

Routing
-------

The first try, at the platform's layer adjustment of 0.25 on M2 to M7, ran
its 30 rounds against overflow for 27 minutes and ended with 8 overflows
(M5 4, M6 1, M7 3), which stops the flow (GRT-0116); the tree's 5,052 hold
buffers had added to the cells since the last pass, which routed at 0.25
after 27 rounds. At 0.20 (``GRT_LAYER_ADJUSTMENT``, with up to 50 rounds
allowed) the top routed after 11 rounds in 4.4 minutes with no overflow::

    M2  43.80%   M3  55.67%   M4  32.51%   M5  44.42%   M6  25.20%   M7   8.86%
    Total wirelength: 649001 um, routed nets: 46394

Pin access before it took 12 minutes on a loaded machine (7 minutes for the
first try).

Repair
------

The flow's own repair round is skipped (``SKIP_INCREMENTAL_REPAIR``): it
rerouted the top three times at about 20 minutes each in the last pass. The
round of ``flow/scripts/top_grt_repair.tcl`` reports each corner and
reroutes once (22 minutes in all)::

    == before repair
    slow max worst -132.4 ps at u_slice3/scan_in[2]
    fast min worst -28.3 ps at u_pos_input.capture_data[72]$_DFF_P_/D
    tns max -8248.05
    == after setup repair
    slow max worst 0.1 ps at u_hiz_buffer.g_bank[0].u_bank.u_macro/addr_in[6]
    fast min worst -28.3 ps at u_pos_input.capture_data[72]$_DFF_P_/D
    == after hold repair
    slow max worst 0.1 ps ...
    fast min worst 7.9 ps at u_hiz_buffer.merge_data[0][61]$_DFFE_PP_/SI
    == after the reroute
    slow max worst -57.4 ps at _66698_/ENA
    fast min worst -15.2 ps at u_pos_input.capture_data[25]$_DFF_P_/D
    tns max -497.97

Before repair the worst setup endpoint is a scan path into a slice, and the
worst hold a position input's capture register; the survivor merge endpoint
that read -472 ps in the last pass is gone with the early clock gates'
delay. Setup and hold were met (to the 10 ps hold margin) before the
legalisation and reroute that close the round. Legalising the repair's
buffers and the reroute then left -57.4 ps at a clock gate's enable (an
order-queue register through a 150 ps AND gate whose input wire got longer)
and -15.2 ps of hold on position input registers. Those are left to the
routed database's repair.
