run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
cull_slice_scan,cull_slice,scan,0459c1d,72,0,0.09,,,6991,"placement parasitics and ideal clock, both corners; 7,598 scan flops in 4 chains; flush 262 bits, no miss"
cull_slice_cts,cull_slice,cts,90372ea,3.4,0,5.1,,,,"placement parasitics, both corners, flow constraints; 3,331 hold buffers at a 6 ps margin; register insertion 267 ps mean at SS"
cull_slice_grt,cull_slice,grt,a44010b,0.6,0,-4.7,0,,7532,"global-route parasitics, both corners, flow constraints; clock nets without non-default rules; 708 more hold buffers"
cull_slice_place_3fa9190,cull_slice,place,3fa9190,84.7,0,-5.9,,,6414,"placement parasitics, ideal clock, queue depth 16; 53% utilization; worst path rst_n into the vertex cache"
cull_unit_place_3a61dd0,cull_unit,place,3a61dd0,-210.6,-14809,-12.3,,,,"provisional slice views; banks facing the slices; hierarchical-Z crossbar"
cull_unit_place_b7b380b,cull_unit,place,b7b380b,-23.3,-774,-10.7,0,,,"RTL a57573f, density 0.72, placer reverted to a 19% overflow snapshot; global route without overflow"
cull_unit_place_fa5df0a,cull_unit,place,fa5df0a,-3.9,-4.3,-7.4,,,,"RTL 53d041b, density 0.80, placer reverted to a 19.4% overflow snapshot; floorplan check 17 of 17"
cull_slice_place_48c5dbb,cull_slice,place,48c5dbb,106.6,0,-6.2,,,6216,"CI rehearsal's placement from a clean clone, queue depth 10; 31,538 instances after synthesis; 51% utilization"
cull_slice_route,cull_slice,route,7ab7f57,,,,0,11247,,"two detailed-route passes (30,121 then 11,247 violations); rows unfilled; flush passes on 6_final.v"
cull_slice_signoff,cull_slice,signoff,7ab7f57,5.7,0,-7.7,0,10778,6043,"sign-off FAIL: setup met (func SS), hold -7.7 ps at FF on 20 scan hops; 37,322 cells; drc 7 rules, lvs wells and 235 shorts, routing 10,778 markers"
cull_slice_spread_nopad,cull_slice,grt,1524b20,-3.2,,,1383,,,"density rule with addon 0.20, no global padding; clock tree -3.2 ps with 5,154 hold buffers; global route failed with 1,383 overflow"
cull_slice_spread,cull_slice,grt,1e141d7,0.85,0,3.96,0,,7484,"density rule with addon 0.10, one site of padding; 6,422 hold buffers at 10 ps; second repair round -106.5 -> +0.85 ps"
cull_slice_route_spread,cull_slice,route,1e141d7,,,,0,9013,,"router on eight threads with no end: 42,022 -> 18,473 -> 17,346 -> 10,589 -> 9,013 violations in five passes of 20 to 25 minutes; stopped, no database"
cull_unit_cts_trunks,cull_unit,cts,ab6fccb,-39.9,-139.5,-84.0,,,,"slices on trunks from the clock port, 3 root delay buffers, 24 clock gates moved up the tree; hold misses on control-clock paths come from both corners in one session"
cull_slice_signoff2,cull_slice,signoff,8905ec0,-55.1,-153,3.2,0,917,6008,"sign-off FAIL: routing capped at two passes (18,473 violations), 18,104 router markers, 339 LVS shorts, wells all tapped; hold met; mutants, gatesim, power, ir (0.28% at 30.1 mW) pass"
cull_unit_grt,cull_unit,grt,ab6fccb,-93.8,,,0,,,"global route without overflow (M3 64%); setup -472 ps before repair, -93.8 ps after; stopped in hold repair at the end of the pass, no database"
cull_unit_cts5,cull_unit,cts,d36c061,-19.2,-100.3,5.9,,,,"early gates delayed (14 gates, 22 buffers), no ctl_clk in the flow; 5,052 hold buffers at a 10 ps margin"
cull_slice_r3,cull_slice,route,04cab0d,-32.4,-468.3,,0,10556,,"banks on M4 tracks, east field at 50% to y 47 um; router 30,952 -> 10,556 in two passes (51 min, six threads)"
cull_unit_grt5,cull_unit,grt,e61bf9b,-57.4,-498.0,-15.2,0,,,"adjustment 0.20 (0.25 ended with 8 overflows); met after repair, lost in legalising and the one reroute"
cull_slice_r4,cull_slice,grt,e61bf9b,,,,0,,,"east field at 50% to y 90 um: first global route 46.2% without overflow, reroute after repair stalled over 45 min; stopped, field back to y 47 um"
cull_slice_signoff3,cull_slice,signoff,04cab0d,-32.4,-463,2.3,0,990,6000,"sign-off FAIL, 21 pass (rtl now passes); router markers 10,065, LVS shorts 347; hold met; power 30.0 mW, ir 0.28%"
cull_unit_route5,cull_unit,route,e61bf9b,,,,,7019,,"two detailed routing passes: 29,239 -> 7,019 violations in 81 minutes on eight threads"
cull_unit_signoff1,cull_unit,signoff,45ea0f1,-91.4,-6724,-25.5,0,524,6359,"first top sign-off: FAIL, 9 pass; gatesim fails on synthesized and final netlists (ring scoreboard kill_credit); GDS without the slices' layout"
cull_slice_eco,cull_slice,eco,29ba698,10.7,0,3.1,,,,"flavour swaps on the routed third build: 146 faster, 4 slower, no cell added or moved; flow estimate on extracted wires"
cull_slice_signoff4,cull_slice,signoff,6ff0ae6,10.7,0,3.1,0,990,6000,"sign-off OPEN, 22 pass; open only routing, drc, lvs, clocks, electrical, record (all pending); slack passes"
cull_unit_eco_trial,cull_unit,eco,47bdffa,-58.2,-111,-24.1,,,,"fifth build's routed top (failed netlist, test bed): 1,889 faster, 37 slower; setup -86.2 to -58.2 ps, TNS -5.94 to -0.11 ns; the rest is the scan inputs' 123 um port nets"
cull_slice_signoff5,cull_slice,signoff,386354a,10.7,0,3.1,0,990,6000,"clean rebuild on six threads, 55 minutes to the views; every flow figure as in the third build; sign-off OPEN, 23 pass (record now passes); cell list and flush pass"
cull_unit_signoff2,cull_unit,signoff,a9e3270,-76.1,-1573,-11.4,0,1338,6309,"seventh build, first tree: sign-off FAIL, 16 pass; gatesim, power (215.4 mW), ir (1.33%), port skew and constrained pass; internal setup +10.7 ps; a clock gate moved off the control branch (equiv, AXI outputs -76.1 ps)"
cull_unit_grt7,cull_unit,grt,a9e3270,-43.9,-294,-4.3,0,,,"seventh build: 4,864 hold buffers in the tree step; repair at global route to +1.1 ps setup, 0 ps hold; after the reroute -43.9 ps (ring scoreboard tail search), -4.3 ps at position inputs"
cull_unit_grt7b,cull_unit,grt,5fbb408,-37.4,-1956,-3.1,0,,,"seventh build, second tree (gates behind another gate left in place): 6,018 hold buffers; after the reroute -37.4 ps (survivor merge), -3.1 ps at position inputs"
cull_unit_signoff3,cull_unit,signoff,5fbb408,10.3,0,-11.0,0,1535,6388,"seventh build, second tree: sign-off FAIL, 17 pass (equiv, gatesim, setup, port skew, power 215.5 mW, drop 1.48% pass); hold -11.0 ps; DRC needed swap (48.4 GB); cell list, flush, four-state pass; flat timing -54.7/-6.0 ps"
cull_slice_route8,cull_slice,route,34ac6df,10.3,0,7.3,0,3,,"make signoff on eight threads: router to its end, 22,932 to 3 violations in nine passes (34 min); three M4 spacing markers at the abutted banks' lowest pins; ECO round on the flow's extraction"
cull_slice_signoff6,cull_slice,signoff,34ac6df,10.3,0,7.3,0,0,5585,"first slice routed to its end: sign-off FAIL, 22 pass; DRC and LVS clean; clock slew 107.3 ps at TT on 216 pins (wide vertex-cache leaves), signal slew 99 pins at SS, 3 router markers; drop 0.41%, 29.98 mW"
cull_unit_signoff4,cull_unit,signoff,34ac6df,0.0,0,-6.6,0,0,6102,"first top routed to its end (21,573 to 0 in eight passes, 34 min): sign-off FAIL, 20 pass; DRC with slices merged and LVS clean, rtl proves every register; hold -6.59 ps at FF (27 hierarchical-Z endpoints), port skew on one register, slew 186 pins at SS (port nets across the slices); make signoff 2 h 48 min, largest process 20.7 GB"
cull_slice_release,cull_slice,signoff,ffb0ebc,10.6,0,4.5,0,0,5639,"release run: banks spaced, 111 clock leaves split among 273 clones, slew repair 20% under the limit at global route; router 25,929 to 0 in nine passes (31 min); sign-off FAIL, 25 pass; clock slew 94.8 ps at TT on 40 pins, signal slew 18 pins at SS"
cull_unit_release,cull_unit,signoff,ffb0ebc,0.0,0,0.3,0,0,6027,"release run: router 20,734 to 0 in eight passes (38 min); sign-off FAIL, 25 pass (setup and hold met, DRC, LVS, rtl, equiv, drop 1.44%, 214.7 mW); port skew 52.1 ps on one register, 76 pins over slew on port nets across the slices, levels; make signoff 2 h 38 min, 11 of 13 steps pass"
cull_slice_leafsplit2,cull_slice,signoff,07988e0,15.8,0,-14.6,0,0,,"full run with the leaf split setting dummy loads aside: 280 leaves to 684 clones; router to 0 in ten passes (43 min); sign-off FAIL, 24 pass; clock slew 40.3 ps passes; one scan hop -14.6 ps at FF, port skew 61.3 ps on two registers, 7 pins over slew"
cull_unit_leafsplit2,cull_unit,signoff,07988e0,0.0,0,-18.1,0,0,,"top of the same run: sign-off FAIL, 24 pass; hold -22.95 ps at SS and -18.06 ps at FF on slice 0's outputs into the hierarchical-Z entries, port skew 64.6 ps, 81 pins over slew; not the release"
cull_unit_port_ndr,cull_unit,route,a4986f3,,,,0,,,"trial from the release run's tree step: 0.16 um rule on M6 and M7 for 330 west and east port nets; global route no overflow; router pass 0 20,335 violations in 45 min (release 11:45); stopped in pass 1, slews not measured"
trial_t4_slice,cull_slice,signoff,f7f6535,18.5,0,1.34,0,,,"trial from the release run's placement, seven threads, sign-off --only timing: every wide leaf split at the driver's size, hold repaired again after global route's second reroute (-88.4 to +5.18 ps on the estimate); clock slew 40.3 ps passes; port skew 62.2 ps at SS fails; 25 pins over slew (clone inputs under three BUFx8 parents, up to 0.558 ns; scan-enable branches)"
trial_t2_top,cull_unit,signoff,f7f6535,0.0,0,-5.39,0,,,"trial from the release run's placement and slice views, seven threads, sign-off --only timing: sized leaf split, scaled slew repair, M6/M7 unadjusted and M2-M5 closed over the slices' strips; port skew 36.0 ps passes; no port net over slew; 15 driver outputs over (up to 0.383 ns); hold -5.39 ps at FF on slice 1's outputs"
closure_slice_b65de02,cull_slice,signoff,b65de02,15.8,0,-1.57,0,0,5793,"clean make signoff at eight threads, slice: router 27,854 to 0 in 13 passes (38:31); sign-off FAIL, 25 pass: hold -1.57 ps at FF on one scan hop, port skew 49.2 ps at SS; clock slew 34.3 ps, 0 pins over slew"
closure_slice_2c4ec07,cull_slice,signoff,2c4ec07,15.8,0,5.07,0,0,5793,"the same routed slice through the corrected ECO round (flop lookup; record registers' leaf driver one flavour slower): SIGNOFF PASS, 27 passed; port skew 40.7 ps, clock slew 34.3 ps, worst slew 314.8 ps; 33,916 placed cells, 63.8%"
closure_unit_2f919bb,cull_unit,signoff,2f919bb,0.0,0,5.23,0,0,6010,"closure run, top from synthesis at eight threads on the slice views of 2c4ec07: router 19,121 to 0 in six passes (37:40, peak 19.9 GB); ECO 830 flavour swaps; sign-off FAIL, 27 pass; only signal slew at SS fails: 4 pins over (driver outputs, worst _35611_/Y 395.5 ps); port skew 37.7 ps, clock slew 46.8 ps, drop 1.45%, 215.0 mW; 41,647 placed cells, die 69,604 um2"
release_f04bc6a_slice,cull_slice,signoff,f04bc6a,15.8,0,5.07,0,0,5793,"release run (make signoff from a clean worktree, eight threads, 2 h 47 min, every step passed): router 27,854 to 0 in 13 passes (37:28, 16.5 GB); ECO 106 swaps (6 for slew); SIGNOFF PASS, 27 passed; clock slew 34.3 ps, port skew 40.7 ps, worst slew 314.8 ps, drop 0.41%, 30.05 mW; 33,916 placed cells"
release_f04bc6a_top,cull_unit,signoff,f04bc6a,0.0,0,5.23,0,0,6010,"release run, top: global route 43 size steps; router 19,121 to 0 in six passes (37:24, 19.6 GB); ECO 1,041 swaps (249 for slew); SIGNOFF PASS, 28 passed; worst slew 290.7 ps, clock slew 46.8 ps, port skew 23.7 ps (clk) and 37.7 ps (ctl_clk), hold +5.23 ps FF, drop 1.45%, 215.0 mW; 41,647 placed cells, die 69,604 um2; flat timing hold +5.07 ps FF"
trial_d2f2536_grt,cull_unit,grt,d2f2536,-8.6,,0.2,,,,"trial of the top global-route stage at four threads on the tree-step database of the release run: nets to a block pin aimed at 65% of the slew limit, off-ladder sizes; 324 size steps (43 in the run); _35611_ INVx1 to INVx2, 277.9 to 144.1 ps on the scaled estimate; not routed; withdrawn in 1d76e05 (the release run passed without it)"
stopped_d2f2536,cull_slice,place,d2f2536,,,,,,,"full make signoff at d2f2536 started 16:53 beside the release run, stopped at 17:39 in the slice build once the release run had signed off both levels; no figures"
release_check_f04bc6a,both,signoff,f04bc6a,,,,,,,"signoff run --release on the release run build: SIGNOFF PASS at cull_slice (28 passed) and cull_unit (29 passed), record check included"
ci_ae3bb23,both,ci,ae3bb23,,,,,,,"CI (.ci/run) in a clean clone with an empty HOME: 7 of 7 steps passed in 10 min 30 s"
rebuild_be10e7c,both,final,be10e7c,15.78,0,5.07,,0,,"make signoff THREADS=8 in a clean worktree on a slower host: slice build 2 h 01 min, top build 2 h 26 min, 5 h 58 min in all, 15 of 15 steps passed; router pass counts and both sign-off runs (SIGNOFF PASS, 27 and 28 passed) equal to the release run's"
views_be10e7c,cull_unit,handoff,040ed2f,0,0,4.46,,,,"views of 040ed2f on the be10e7c layout (slices' views with the input slew limit): read-back, GDS, view arcs and model accuracy pass; hand-off timing fails with 57 slice inputs over 320 ps at SS (worst 417.9 ps), hold +4.46 ps at SS and +5.23 ps at FF, no unconstrained endpoint"
trial_top_040ed2f_views,cull_unit,place,be10e7c,,,,,,,"top build from synthesis on the be10e7c slice with the slice views of 040ed2f (input slew limit, no double-counted load); placement repair buffered 784 nets (748 before); global route estimate after the reroute setup -8.8 ps, hold -5.7 ps at FF (-6.5 and +0.2 in the be10e7c build); router 19,335, 3,843, 3,280 violations after three passes at 09:11, when it was left unfinished; not run to sign-off"
views_5e79a56,cull_unit,handoff,5e79a56,0,0,9.34,,,,"hand-off timing on the be10e7c layout with the slices' late and early views and the 5% slice derate: hold +9.34 ps at SS, +10.05 ps at TT, +5.23 ps at FF, setup met, no unconstrained endpoint; fails with 57 slice inputs over 320 ps at SS; self-test caught its broken input"
ci_040ed2f,both,ci,040ed2f,,,,,,,"CI (.ci/run) in a clean clone with an empty HOME, on a slower host beside the trial build: 7 of 7 steps passed in 20 min 50 s"
ci_fe6b29b,both,ci,fe6b29b,,,,,,,"CI in a clean clone with an empty HOME: 6 of 7 steps passed in 26 min; the top's early sign-off failed sdc, since the provisional slice view (one typical library) was derated 5%"
signoff_views_release,cull_unit,signoff,fe6b29b,0,0,,,,,"signoff run --only timing on the be10e7c layout with the slices' new views: electrical fails with 57 slice inputs over 320 ps at SS (14 at TT, 8 at FF), slack, clocks, sdc, constrained, exceptions, corners and parasitics pass"
ci_33228ec,both,ci,33228ec,,,,,,,"CI (.ci/run) in a clean clone with an empty HOME, on the slower host: 7 of 7 steps passed in 20 min 41 s"
functional_eco_trial,cull_unit,eco,05e0092,,,,,0,,"functional ECO stage on the routed top of a second build of release 1.0 (be10e7c), 4 threads: one OAI22 added, one fill cell replaced, 0 cells moved, routing changed on exactly the 6 touched nets, 0 router markers, 1 h 47 min; sign-off equiv, rtl, drc, lvs and timing pass (hold +5.23 ps at FF), frozen reads 1 cell added, 0 moved, 6 nets rerouted and failed only on an unused fill exception (removed in 366848e)"
ci_366848e,both,ci,366848e,,,,,,,"CI (.ci/run) in a clean clone with an empty HOME, beside a release run: 8 of 8 steps passed in 30 min 11 s"
model_accuracy_loads,both,views,073da82,,,,,,,"model accuracy on the release run's hand-off views at other chip loads: 0 fF no outlier (worst -2.8 ps), 4 fF 1 outlier (-8.47 ps, surv_data[26] at FF), 16 fF 232 outliers at the top's FF (worst -25.55 ps) and 2 at the slice's FF (-5.51 ps)"
release_run_073da82,both,signoff,073da82,0,0,1.11,,,6100,"make signoff from a clean worktree, slower host: 18 of 19 steps passed in 6 h 40 min; SIGNOFF PASS at both levels (27 and 28 checks); hand-off timing passes (worst slew 297.5 ps at SS, hold +1.11 ps at FF); model_accuracy fails on surv_data[26] at FF (-8.47 ps, limit 8.34)"
view_tables_073da82,both,views,e5bc466,,,,,,,"clock-to-output tables measured at 0 to 64 fF, written on the 073da82 run's layouts: model accuracy at 0, 4 and 16 fF passes at every level and corner, no outlier, clock-to-output within 2.4 to 3.0 ps at every load; self-test catches a table off by 1 ps/fF at 16 fF alone"
rehearsal_e5bc466,both,signoff,e5bc466,-2.21,,-0.09,,,,"make signoff with the 073da82 slice reused: 14 of 19 steps; top SIGNOFF FAIL on slack; model accuracy passes at 0, 4, 16 fF; view_arcs fails on early transition tables (check rule); handoff timing func SS setup -2.21 ps, shift FF hold -0.09 ps"
release_run_80858bb,both,signoff,80858bb,-2.21,-2.21,-0.09,,,6082,"make signoff from a clean worktree, 2 h 47 min 38 s on a 15-core AMD EPYC host: 14 of 19 steps passed, the rehearsal of e5bc466 reproduced figure for figure; slice SIGNOFF PASS (27); top SIGNOFF FAIL on slack alone (setup -2.21 ps at SS on count_low[3][15], hold -0.09 ps in shift at FF on idx_data[25]); view_arcs fails on the early output slews (check rule); model accuracy passes"
cull_unit_eco_80858bb,cull_unit,eco,ee2aa8a,0,0,3.20,,,6082,"flavour-swap round of ee2aa8a on the 80858bb run's routed top: 2 hold swaps taken back for setup, 8 input-port clock leaf drivers to SL; SIGNOFF PASS (29 checks), hand-off timing and view arcs pass (hold +3.48 ps func FF, +3.20 ps shift FF); the hold ECO with delay cells stopped in the router three times (DRT-1231); not a release run"
release_run_ee2aa8a,both,signoff,ee2aa8a,0,0,3.20,,,6082,"release 1.0.1: make signoff from a clean worktree, 2 h 38 min 37 s on a 15-core AMD EPYC host, 19 of 19 steps passed; SIGNOFF PASS at both levels (27 and 28 checks); hand-off timing, view arcs, model accuracy (0, 4, 16 fF) and flat timing pass; top hold +3.20 ps at FF"
release_run_fdd59c5,both,signoff,fdd59c5,11.96,0,5.01,,,6086,"release 1.1: make signoff from a clean worktree, 2 h 45 min 3 s on a 15-core AMD EPYC host, 20 of 21 steps passed; SIGNOFF PASS at both levels (27 and 28 checks; slice setup +18.52 ps, hold +5.18 ps; top setup +11.96 ps, hold +5.01 ps at FF); view_arcs failed on its own sink-set comparison, corrected in 6851f28 and passed on the same build; scan_en timed in shift mode, every SE pin checked"
layout_run_012cffe,both,signoff,012cffe,13.57,0,1.53,0,2,6207,"first layout at queue depth 20 (slice 123.984 x 104.76 um, top 336.096 x 211.68 um): make signoff from a clean worktree; slice SIGNOFF FAIL on electrical alone (9 clone inputs of vertex-cache entry clocks 45 and 51 up to 357.1 ps at SS), setup +20.36 ps, hold +1.53 ps; top SIGNOFF FAIL on an M6 short of axi_rdata[13] to VDD under the north pins (router ended at 2 violations), VSS drop 1.525% at two memory clock buffers, and levels; setup +13.57 ps, hold +5.34 ps; floorplan check failed on the pin order table"
slice_grt_ndr_eb7ba71,cull_slice,grt,eb7ba71,,,,0,,,"double spacing kept on the 64 vertex-cache entry clocks through global routing: global route 30 min 37 s, usage 49.9% to 54.6%, rule dropped on 34 nets; stopped in the repair after global route, 57 min in"
top_trial_87bdae8,cull_unit,signoff,87bdae8,11.11,0,5.52,0,0,6108,"top alone on the slice views of the 012cffe run, eight threads: router 17,784 to 0 in four passes (43 min); M6 pairs at offset 2.7 um cleared the north-edge short (routing, DRC, LVS pass); with the slices' power counted, drop 1.56% VDD and 1.62% VSS at u_slice3 (limit 1.5%), so the offset was taken back (044394e)"
slice_ndr_495fd8e,cull_slice,signoff,495fd8e,20.21,0,1.87,0,0,6207,"double spacing on the 64 vertex-cache entry clocks before detailed routing: router 30,454 to 0 in 2 h 57 min (50 min without); SIGNOFF FAIL on electrical alone, 8 pins over at SS, worst 361.1 ps at entry 45 (357.1 ps without); the rule was taken out"
layout_run_6cdb65b,both,signoff,6cdb65b,10.1,,5.1,0,2,6266,"second layout at queue depth 20: make signoff from a clean worktree, stopped at 12:10 in the top's sign-off; slice SIGNOFF FAIL on its stale pending rows alone, then SIGNOFF PASS (27 checks) at 8dcebcf on the same build: worst slew 295.9 ps (357.1 before), entry-clock parents 22 to 153 ps with the new buffer level, setup +13.23 ps, hold +6.83 ps, 31.23 mW; top: setup +10.1 ps at SS, hold +5.1 ps at FF (sign-off's timing reports), router ended at 2 violations, the M6 short of axi_rdata[13] (pin 0.056 um from a VSS M7 strap), clock slew 69.3 ps at TT at scan_lockup_2_1, drop 1.454% VDD and 1.405% VSS (passed)"
layout_run_3067f6d,cull_unit,signoff,3067f6d,10.01,,3.20,0,0,6132,"top on the slice of the 6cdb65b run (SIGNOFF_SLICE_FROM=built make signoff), pins 0.29 um or more from the straps: router 18,075 to 0 in seven passes (39 min); the M6 short is gone (routing, DRC, LVS clean on the layout, failed only on stale pending rows); SIGNOFF FAIL on input407/A slew 333.8 ps at SS (idx_last's port net, 80 um detour in the spine) and VDD drop 1.588% at clkbuf_leaf_5_clk; slice SIGNOFF PASS again; 19 of 21 steps passed (handoff_timing failed on the same slew); flat timing +4.73 ps setup at SS, +0.45 ps hold at FF"
layout_run_767a359,cull_unit,signoff,767a359,12.26,,5.24,0,0,6089,"top on the slice of the 6cdb65b run (SIGNOFF_SLICE_FROM=built make signoff, 1 h 35 min 40 s), west and east pins on every fifth M6 track, clock cells beside the strap pairs, lockup latches beside the flop before them: make signoff every step passed; SIGNOFF PASS at both levels (slice 27 checks, top 28); no west port net more than 40 um out of its way (33 in 3067f6d), worst slew 310.5 ps at SS; drop 1.454% VDD and 1.405% VSS at u_slice1's supply points, worst standard cell 1.032%; clock slew 46.6 ps; flat timing +12.26 ps setup at SS, +5.24 ps hold at FF; router 18,713 to 0 (39 min 39 s)"
release_run_e50e86a,both,signoff,e50e86a,12.26,,5.24,0,0,6089,"release 1.2: make signoff from a clean worktree with no build folder, 2 h 38 min 42 s, every one of 21 steps passed; SIGNOFF PASS at cull_slice (27 checks) and cull_unit (28); final netlists of both levels and the top's DEF byte-identical to the layout runs of 6cdb65b and 767a359, every sign-off figure but the RTL simulation's seconds the same"
