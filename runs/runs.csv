run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile_place_1,cgra_tile,47e93ea,place,-28.9,-1044.5,-9.0,,,3708,first placement; SLVT 29.12% over the limit
tile_place_2,cgra_tile,47e93ea,place,-200.0,-98492.1,-8.9,,,3791,mapping without SLVT leaves 41% RVT
tile_place_3,cgra_tile,47e93ea,place,-0.5,-0.6,-9.8,,,3766,LVT mapping and setup repair at placement; SLVT 1.47%
tile_cts_1,cgra_tile,47e93ea,cts,-164.6,-8906.1,-71.4,,,3989,scan_en free in the flow; repair of all endpoints stopped at -20.1 ps after 17 min
tile_cts_2,cgra_tile,47e93ea,cts,-164.6,-8906.1,-71.4,,,3989,"scan_en free in the flow; 10% TNS repair stopped at -20 to -37 ps after 40 min; func view before repair -66.5 ps, skew 55.6 ps"
tile_place_4,cgra_tile,47e93ea,place,-0.1,-0.1,-9.3,,,3711,test inputs held in the flow; SLVT 0.71%
tile_cts_3,cgra_tile,47e93ea,cts,16.4,0.0,5.3,,,4309,after repair; latency 234-287 ps and skew 53.3 ps at SS; 5112 hold buffers; SLVT 5.18%
tile_grt_1,cgra_tile,47e93ea,grt,,,,,,,stopped: scan_en unbuffered (4625 terminals); no overflow figure
top_place_1,cgra_top,2379f9f,place,-196.3,-378900,,0,,97100,provisional tile views; all failing paths from test_mode; global route with no overflow
top_place_2,cgra_top,2379f9f,place,-347.9,-17503,,,,97100,tile views after the tile's tree; cross-die paths to the feeders
top_place_3,cgra_top,eb0f0e7,place,-93.7,-12684,,,,97100,feeder paths pipelined; remaining paths from the reset synchronizer to the spine context
top_place_4,cgra_top,c246204,place,-17.3,-373,,,,97100,spine context on its own reset register; floorplan check passes; SLVT 0.16%
tile_place_5,cgra_tile,5ab9e79,place,-0.1,-0.1,-9.5,,,,scan_en live and buffered in the flow; no slew violations; the tree's hold repair stalled at -40 ps on scan_in to the first SI
tile_place_6,cgra_tile,c77716b,place,-0.04,-0.04,,,,3750,scan_in ports buffered at stitching
tile_cts_4,cgra_tile,c77716b,cts,0.0,0.0,11.9,,,3979,hold repair ends with 4995 buffers; latency 227.6 to 284.0 ps and skew 56.4 ps at SS; SLVT 7.20%
tile_grt_2,cgra_tile,c77716b,grt,0.03,0.0,12.0,0,,4354,clock roots at the default rule; the two runs before with double spacing overflowed for 60 and 84 rounds
top_cts_1,cgra_top,c77716b,grt,,,12.0,,,,trial on the committed tile views with clocks on M5 to M7; 5368 hold buffers; global route overflowed on the gated clock roots and was stopped
top_cts_2,cgra_top,ced9b77,cts,0.19,0.0,12.0,,,66240,tile views from tile_cts_4; placement of top_cts_1; 6576 hold buffers; register latency up to 695 ps
top_grt_1,cgra_top,ced9b77,grt,-16.7,-26.0,12.0,0,,66948,no overflow; 1017 more hold buffers; worst on a clock-gate enable in the input writer
tile_route_1,cgra_tile,c77716b,final,3.0,0.0,6.8,0,,4354,router clean after 45 min; sign-off stopped early: electrical failed on two bare scan outputs
tile_eco_1,cgra_tile,03a4d82,final,2.85,0.0,,0,0,4329,port buffers on scan_out[1] and [3]; incremental route clean
signoff_tile_1,cgra_tile,03a4d82,signoff,2.9,0.0,6.8,0,0,4329,every check passes but record (no row yet); IR 0.36%; latency 258 ps and skew 54 ps
top_route_1,cgra_top,ced9b77,final,-49.2,-587.4,,0,0,66948,router clean after 2 h 44 min; flow's report: worst path a reg_clk to clk crossing; test_mode unbuffered to the tiles (1.8 ns slew)
signoff_top_1,cgra_top,621a4e9,signoff,-49.2,-594.1,-11.3,0,,66948,"fails macros (clock-tree abstract), electrical (test_mode unbuffered), slack, clocks and lvs (28 shorts); ir 0.85%; drc, mutants and levels not reported when recorded"
signoff_tile_2,cgra_tile,03a4d82,signoff,2.85,0.0,6.75,0,0,4329,SIGNOFF PASS with --record; runs/signoff.csv written
top_place_5,cgra_top,a7a0759,place,-76.7,-1309.9,,,,66118,routed tile views; scan out and back from the west edge (hops 5 to 55 um); test_mode live in the flow; 5557 repair buffers at a 15% slew margin
top_cts_3,cgra_top,a7a0759,cts,0.0,0.0,14.2,,,,scan reordered by clock leaf after the tree; far leaf sinks buffered; 2811 hold buffers (6576 in top_cts_2); the attempt without reordering ran out of buffers (RSZ-0060)
top_grt_2,cgra_top,b37c118,grt,-7.78,-12.4,-18.9,0,,,derate 0.15 (0.25 did not converge); tiles' interiors closed; hold and the reg_clk crossing meet on u_control.spine_read
top_route_2,cgra_top,b37c118,route,,,,,,,stopped in the router's second iteration (27179 violations after the first; 66 min an iteration on 11 threads)
tile_route_2,cgra_tile,494efd9,final,-7.06,-7.06,6.65,0,,,rebuild from RTL; the earlier run closed at +2.97 ps from the same flow files
signoff_tile_3,cgra_tile,b37c118,signoff,5.4,0.0,8.6,,,,ECO with setup repair only (its SPEF reading came in 5889593); stopped after electrical failed: six pins 2.8 ps over the slew limit
tile_eco_2,cgra_tile,5889593,final,5.43,0.0,6.65,0,0,4330,ECO with setup and slew repair on the final report's SPEF; 68 cells; router clean in 25 min
signoff_tile_4,cgra_tile,5889593,signoff,5.4,0.0,8.6,0,0,4330,SIGNOFF PASS with --record; IR 0.37%; SLVT 7.77%; latency 235 to 295 ps and skew 60 ps (own script)
top_place_6,cgra_top,1a44ca3,place,-177.2,-2855.0,,,,66234,spine 69.12 um (buses at 45% of M4/M6 tracks); die 562.032 x 190.080 um; scan hops 21 to 64 um
top_cts_4,cgra_top,1a44ca3,cts,-37.19,-366.5,-103.4,,,,207 delay buffers; 611 hold buffers; repair stopped on setup (clock-gate enables) and hold (scan inputs between leaves 140 ps apart at FF and 16 ps at SS)
top_grt_3,cgra_top,1a44ca3,grt,-48.15,-1765.5,15.0,0,,66952,derate 0.20 met in one extra round; 807048 um; 14.75% usage; 1001 hold buffers; worst a feeder FIFO's clock-gate enable
top_route_3,cgra_top,1a44ca3,final,-37.32,-628.5,,0,0,66952,"router clean in 2 h 12 min on 14 threads (18730 violations after the first iteration); 206 slew pins in the flow's report; flat timing: 2845 of 7800 checks over 10 ps at SS, array clock 478.6 to 779.8 ps"
signoff_top_2,cgra_top,7af1eb7,signoff,-32.4,-196,-28.1,0,,66952,"stopped in drc (67 of 228 windows); context image's SRAM on a reg_clk leaf fails crossings, equiv, rtl and gatesim (power and ir cannot run); macros and lvs pass"
signoff_top_3,cgra_top,62de185,signoff,-32.4,-196,-28.1,0,0,66952,SIGNOFF FAIL: power and ir cannot run (workload fails on the final netlist); drc (228 of 1140 windows) lvs routing macros and levels pass; gatesim equiv rtl crossings electrical slack clocks and record open
handoff_1,cgra_top,17d5e48,handoff,-32.4,-196.0,-28.1,,,,views of the third pass (signoff_tile_4 and signoff_top_3) with their manifest; make handoff-retime on them gives sign-off's func slack at SS TT and FF; shift differs (scan_en held at 1 turns off the scan flops' D checks in OpenSTA)
rtl_partners_1,cgra_top,4dcad8f,signoff,,,,,,,rtl on the third pass: the 198 registers without a partner are renames recoding merges and clones of synthesis; rtl passes on 3_place and (with equiv) on 6_final with only the image SRAM's clock moved to a clk leaf
power_workload_1,cgra_top,5b84b4e,signoff,,,,,,,power over the workload's steady window with the tile's power at u_tile2: tile 6.158 mW (drop 0.52%); top on the mended third pass 102.1 mW analysed with every tile at 6.158 mW (drop 0.97%); array about 75 mW (estimate)
flat_timing_2,cgra_top,818f5aa,flat,,,,,,,tile Liberty from the tile's own timing tables (slew-dependent checks with OCV; latest and earliest clock-to-output); flat timing of the third pass: 60 of 7808 checks over 10 ps at SS and 30 at FF (2845 and 1706 on the earlier views); all on the scan_out[0] and scan_out[2] hops; worst -31.9 ps
signoff_tile_5,cgra_tile,8c3924c,signoff,5.4,0,8.6,0,0,6853,SIGNOFF PASS with power at u_tile2 over the workload's steady window: 6.158 mW; ir 0.49% VDD 0.52% VSS
top_cts_5,cgra_top,4009146,cts,-2.77,,14.2,,,,scripted trunk with region taps after 9 13 and 12 stages: tile pins 194.6 to 197.0 ps but the top's registers 508.3 ps mean against the tiles' 468.3 ps at SS (placement parasitics); rejected
top_cts_6,cgra_top,7b92df1,cts,0.00,0.0,14.1,,,,taps after 7 9 and 9 stages: array 410.0 to 497.9 ps at SS and 251.8 to 297.2 ps at FF on placement parasitics; 315 broadcasts with 1260 spine repeaters; 1599 hold buffers
top_grt_4,cgra_top,7b92df1,grt,-19.82,-121.6,15.0,0,,66623,812124 um; 14.90%; 765 slew misses buffered (1113 buffers); 275 hold buffers
top_route_4,cgra_top,7b92df1,final,0.44,0.0,,0,0,66623,router clean in 2 h 31 min on 14 threads (20211 violations after the first iteration); 179 slew pins; flat timing at SS: array 402.7 to 547.4 ps (skew 144.8 ps); 60 of 7808 checks over 10 ps
signoff_top_4,cgra_top,c8fa6da,signoff,0.44,0.0,-11.5,0,0,106832,SIGNOFF FAIL: slack (hold on in_data only: -10.2 ps SS -11.5 ps FF) and clocks (stale pending rows); electrical slew open (179 pins); crossings equiv rtl gatesim power (100.0 mW) ir (0.86%) drc lvs port skew and clock slew pass
ci_time_2,both,f0c8739,ci,,,,,,,CI dry run on a fresh clone with empty HOME on four cores at nice 19 beside the full rebuild: passed in 22 min 43 s; the top's mutant run (1358 s) sets the length
rebuild_1,both,135b598,rebuild,,,,,,,make signoff from a clean checkout: tile reproduced (final -7.06 ps; clock and SLVT as signed off; views equal the committed ones); both levels routed in 2 h 56 min side by side; the top's GDS merge failed as the tile's GDS was not yet written; make stopped after 230 min and the rest run by hand
top_route_5,cgra_top,135b598,final,-18.0,-20.0,,0,0,106832,fifth pass from the clean rebuild: taps 4 6 9 8 and slew margin 35%; route clean in 1 h 51 min; flat timing: array 395.3 to 515.9 ps at SS (skew 120.6 ps) and 246.2 to 336.3 ps at FF (90.1 ps); 60 of 7808 checks over 10 ps; SLVT 1.73%
signoff_top_5e,cgra_top,135b598,signoff,-18.0,-20.0,8.4,,,,partial run (parasitics slack electrical clocks) on the fifth pass: setup -18.0 ps at SS on 2 endpoints (input writer to gen_feed[2]'s SRAM); hold met at every corner; 5 slew pins (worst 208.5 ps); port skew 20.5 ps and clock slew 39.6 ps pass
top_eco_1,cgra_top,db7d915,eco,6.58,,8.2,,,,ECO on the fifth pass with sign-off's extraction: 23 slew buffers 3 Vt swaps and 13 hold buffers (40 cells) give +6.58 ps setup and +8.2 ps hold before routing; the incremental route's first iteration took 47 min (945 violations) and it was stopped
signoff_tile_6,cgra_tile,135b598,signoff,5.43,0.0,8.65,0,0,6853,SIGNOFF PASS on the rebuilt tile (record rebuild_1): the same figures as signoff_tile_5 and every recorded figure within 2%; lock not applicable in a clone outside the project folder
ir_bumps_1,cgra_top,c28db47,signoff,,,,,,,power and ir of the fifth pass with the bumps as sources (264 points a rail) and each tile at its run's 6.158 mW: 100.07 mW; drop 1.88% VDD and 1.79% VSS against 2% (0.86% and 0.73% fed at every M9 strap); with the tile 2.39% against 3%
top_eco_2,cgra_top,cdcd947,eco,,,,,4,,"bounded ECO route on the fifth pass (record top_eco_2): scratch design cropped to 18.3% of the die with the other nets held as special wires; 64 iterations left 4 shorts against held nets; rounds with release gave 0 violations in round 2 (86 nets, 4,813 um); the repair had used 23 HB1xp67 delay cells (don't-use list not set), so this database was dropped"
top_route_6,cgra_top,d09c004,grt,1.66,0.0,,0,,,sixth pass with the trunk routed first and each SRAM on its own clock buffer (record top_route_6): no overflow; trunk mirrored nets within 1.1 um; detailed route crashed on the held trunk's guides (fixed) and was stopped at 30% of its first iteration for cores
tile_route_3,cgra_tile,a2a9796,route,-8.56,-8.56,2.82,0,0,,"scan_out port buffers at stitching (record tile_route_3): routed clean; ECO stage stopped on RSZ-0074 and then DRT-1231; views from the final database before the ECO: flat timing on the fifth pass 0 of 7,808 checks over 10 ps at SS (worst 9.86 ps) and FF (5.45 ps)"
top_eco_3,cgra_top,0d65f08,eco,12.01,0.0,,,,,"ECO stage with the bounded route on the fifth pass (record top_eco_3): 40 cells, two route rounds (82 then 91 nets), 76 min; final report +12.01 ps setup, 9 slew violations up to 258.7 ps"
signoff_top_6,cgra_top,0d65f08,signoff,12.0,0.0,8.2,,,106831,"full sign-off of the ECO database (record top_eco_3): setup and hold met at every corner; electrical open (9 slew pins, worst 258.7 ps); routing failed (28 corner-spacing faults, 3 nets on M8 and V8); SIGNOFF FAIL: drc 27 corner-to-corner faults (M2.S.6, M3.S.6) in 228 windows; lvs, ir (bumps, 1.88% and 1.79%), power, equiv, crossings, rtl, gatesim, bench, coverage, mutants, levels and goals pass; 85 min 50 s"
ci_time_3,both,65df9a5,ci,,,,,,,"make test through .ci/run on a clean clone with an empty HOME: pass in 1,980 s at nice 19 beside the top's sign-off and the tile's views (a first try was stopped by a command that ended the tile's sign-off, whose pattern matched CI's early tile run)"
top_eco_4,cgra_top,36dcc3d,eco,10.61,0.0,,,0,,"ECO stage on the fifth pass with the route over the whole die (record top_eco_4): 40 cells (slew buffers BUFx6f); route 1 h 38 min on 14 threads, 887 violations after the first iteration then 0 after the fourth; the bounded route's rule check did not fit the top in memory"
signoff_top_7,cgra_top,36dcc3d,signoff,10.6,0.0,8.4,,0,106831,"SIGNOFF PASS on the ECO database (record top_eco_4), 29 checks, --record: setup +10.6 ps SS, hold +8.4 ps FF; worst slew 171.9 ps; routing and drc clean; ir 1.88% VDD; power 100.07 mW"
tile_eco_3,cgra_tile,3adba9d,eco,5.13,0.0,2.82,,0,,"ECO of the port-buffered tile (record tile_eco_3): the bounded route left 70 corner-spacing faults against held nets; routes over the whole tile stopped on DRT-1231 at spine_q[76]'s SI; 76 threshold swaps alone (+5.13 ps) applied outside any router keep every wire"
signoff_tile_7,cgra_tile,3adba9d,signoff,5.13,0.0,5.63,,0,6853,"SIGNOFF PASS on the port-buffered tile (record tile_eco_3), 27 checks, --record: setup +5.13 ps SS, hold +5.63 ps FF, ir 0.52%, 6.170 mW; its views committed"
flat_timing_3,both,3adba9d,flat,,,,,,,"flat timing of run signoff_top_7's top: committed views before: 60/30 of 7808 over 10 ps at SS/FF, array 395.3 to 516.0 ps (skew 120.7) at SS; with signoff_tile_7's tile and views: 0/0 over 10 ps, array 398.4 to 516.5 ps (skew 118.1) at SS and 247.6 to 336.4 ps (88.9) at FF"
ci_time_4,both,a2abb8e,ci,,,,,,,"make test through .ci/run on a clean clone with an empty HOME: pass in 13 min 42 s at nice 10 beside the tile's ECO stage and flat timing"
rebuild_2,both,dfc5c9c,rebuild,5.17,0.0,,0,0,,"make signoff from a clean checkout (record rebuild_2): tile chain to SIGNOFF PASS and views equal to the committed ones; top's sixth pass routed clean in 3 h 47 min (detailed route 2 h 15 min), final report +5.17 ps with 5 slew misses; its ECO stage added 30 buffers and was stopped at the start of its whole-die route, so the top's sign-off and the later steps did not run"
signoff_tile_8,cgra_tile,dfc5c9c,signoff,5.13,0.0,5.63,,0,6853,"SIGNOFF PASS on the tile of the clean rebuild (record rebuild_2), 28 checks with the lock: the same figures as run signoff_tile_7 (hold +14.6 ps at SS, ir 0.516%, 6.170 mW); 1 h 51 min at nice 10 beside the top's detailed route"
flat_timing_4,both,dfc5c9c,flat,,,,,,,"flat timing of the sixth pass before its ECO stage on sign-off's extraction (record rebuild_2): array 397.8 to 492.2 ps, skew 94.3 ps at SS, 245.7 to 324.2 ps, skew 78.5 ps at FF; 0 of 7808 checks over 10 ps at SS (worst +9.70) and FF (worst +5.26)"
ci_time_5,both,4eaf320,ci,,,,,,,"make test through .ci/run on a clean clone with an empty HOME: pass in 13 min 15 s at nice 10 beside the seventh pass's global route and a detailed-route trial (a first try with an emptied environment stopped at the four-state check, FLOW_HOME unset)"
top_grt_5,cgra_top,50266fb,grt,10.05,0.0,15.0,0,,,"seventh pass to global route (record top_grt_5): no clock-gate enable or clock pin over 200 ps (sixth pass: 526.6, 255.2, 245.4 ps), two repeater inputs at 204.8 ps, 351 hold buffers; derates of 0.50 on M2 and 0.35 on M3 on the sixth pass: no overflow, about 40% fewer violations through 80% of the detailed router's first iteration, setup before repair 24 ps worse; not adopted"
top_route_7,cgra_top,1249ae8,final,22.71,0.0,,0,0,106831,"seventh pass routed in the release run (record release_1_0): global route 29 min (the same figures as top_grt_5), detailed route 1 h 59 min (21127, 4787, 3715, 125, 0 violations); final report +22.71 ps, TNS 0, no slew, capacitance or hold violation; its ECO stage found nothing to repair"
signoff_tile_9,cgra_tile,1249ae8,signoff,5.13,0.0,5.63,,0,6853,"SIGNOFF PASS in the release run (record release_1_0), 28 checks with the lock: the figures of runs signoff_tile_7 and signoff_tile_8 (hold +14.6 ps at SS, ir 0.516%, 6.170 mW)"
signoff_top_8,cgra_top,52d5280,signoff,22.7,0.0,2.4,,0,106831,"SIGNOFF PASS in the release run (record release_1_0), 30 checks with the lock, on the seventh pass after its ECO stage (no change): hold +23.6 ps SS, +2.4 ps FF; shift setup +5.59 ns; worst slew 194.7 ps; routing, drc and LVS clean; ir 1.88% VDD, 1.78% VSS; power 100.14 mW; levels and record passed. A first run beside the tile's sign-off failed levels and record (power 50.78 mW without the tiles)"
flat_timing_5,both,52d5280,flat,,,,,,,"flat timing of the signed-off seventh pass on sign-off's extraction (record release_1_0): array 395.1 to 493.9 ps, skew 98.9 ps at SS, 243.3 to 321.4 ps, skew 78.1 ps at FF; 0 of 7808 checks over 10 ps at SS (worst +9.70) and FF (worst +5.26)"
release_1_0,both,52d5280,rebuild,22.7,0.0,2.4,0,0,,"make signoff from a clean checkout of 1249ae8 in 5 h 15 min, both levels SIGNOFF PASS (signoff_tile_9, signoff_top_8), every project step passed; stopped twice on the Makefile's step ordering (top-parasitics before the views, 4aaf236; the top's sign-off beside the tile's, 52d5280), each time resumed with the finished steps kept"
release_1_0_clean,both,06e4520,rebuild,22.7,0.0,2.4,0,0,,"make signoff from a clean checkout of the release commit 06e4520 with the lock beside it, as a new user would run it: uninterrupted, exit 0, every step passed, both levels SIGNOFF PASS with the figures of release_1_0 (top setup +22.7 ps at SS, hold +2.4 ps at FF; flat timing 0 of 7808 checks over 10 ps); about 2 h 00 min on 15 cores. No record, log or step times of this run are kept in the project, so it is not counted as an uninterrupted rebuild"
tile_holds_1,cgra_tile,06e4520,count,,,,,,,"hold buffers of the rebuilt tile after its ECO stage by cause (scripts/hold_buffers.tcl on the clean rebuild of 06e4520): 5063 buffers, 4009 feeding scan inputs alone (chain hops), 1048 starting at an input port or ending at an output port, 6 other; 4928 of them were already there after the clock tree"
scan_eco_1,cgra_top,b0272be,eco,22.39,0.0,,,0,106831,"scan ECO on the released top of a clean rebuild of 06e4520 (record scan_eco_1): 81 reg_clk flops swapped to SDFH and put on the four chains (21, 20, 20, 20) behind DLLx1 lockup latches, 22 hold buffers, 111 cells and 208 nets changed; whole-die route 404, 109, 124, 12, 0 violations in 1 h 06 min (a first try was killed for memory beside the rebuild's sign-off); flow final report setup +22.39 ps (release +22.71), no slew or capacitance miss; shift through all chains (10656 to 10664 flops), its cut-SI self-test and the four-state check pass on the hand-over netlist; not yet signed off"
signoff_scan_1,cgra_top,5cf6f24,signoff,22.39,0.0,2.44,,0,106831,"first full sign-off of cgra_top-scan on the routed scan ECO (record scan_signoff_1): SIGNOFF FAIL on exceptions alone, 29 checks passed; the shift hold false path written with -through D and ENA pins matched no path in the audit, though a separate timing run shows 2747 hold paths it removes (worst -207.5 ps at FF)"
signoff_scan_2,cgra_top,3550dd5,signoff,22.39,0.0,2.44,,0,106831,"SIGNOFF PASS cgra_top-scan, 30 checks with the lock, on the routed scan ECO of record scan_eco_1 with the shift hold exception naming its endpoints (record scan_signoff_1): hold +23.6 ps SS, +12.4 ps TT, +2.44 ps FF; shift setup +1.13 ns at SS (lockup latch to scan_out); worst slew 194.7 ps; routing, drc and LVS clean; ir 1.876% VDD, 1.785% VSS; power 100.14 mW; frozen and the ECO's goals passed (81 resized, 67 moved, 30 added, 0 removed); ir total with the tile 2.392%"
flat_timing_scan_1,both,3550dd5,flat,,,,,,,"flat timing of the scan ECO's top on sign-off's extraction (record scan_signoff_1): array 395.1 to 493.9 ps, skew 98.9 ps at SS, 243.3 to 321.4 ps, skew 78.1 ps at FF; 0 of 7808 checks over 10 ps at SS (worst +9.70) and FF (worst +5.26), as flat_timing_5"
handoff_2,cgra_top,3550dd5,handoff,22.4,0.0,2.4,,,,"make handoff with the scan ECO's top (run signoff_scan_2) and make handoff-retime (record scan_signoff_1): func equals sign-off at SS TT and FF to 0.1 ps; shift setup at FF times ten endpoints fewer than SS and TT and leaves out the scan_out exits"
handoff_3,cgra_top,ecc400b,handoff,22.4,0.0,2.4,,,,"make handoff-retime on handoff_2's views with the clock gates' CLK-to-GCLK arc read without its (ENA)+(!ENA*SE) condition: all six re-timings equal sign-off (signoff_scan_2) to 0.1 ps, shift 18,360 endpoints (9,205 before; 3,983 of 6,675 register clock pins had no rising edge); self-test on the kit's files caught (record handoff_3)"
release_1_1,cgra_top,5485e76,signoff,22.4,0.0,2.4,,0,,"make signoff from a clean checkout with the scan ECO, resumed from its stamps after a memory kill, a session's end and the ECO make file's -j fault (record release_1_1): every step passed; tile, top and cgra_top-scan SIGNOFF PASS (ECO 31 checks, record 19 of 19) with signoff_tile_9, signoff_top_8 and signoff_scan_2's figures; ECO database byte-equal to scan_signoff_1's; flat timing 0 of 7,808 over 10 ps, skew 98.9 ps; IR 2.392%; re-timing equals sign-off; longest chain of steps about 8 h 10 min"
signoff_tile_10,cgra_tile,8c755cb,signoff,5.13,0.0,5.63,,0,4329.3,"tile rebuilt on a new machine (make -C flow tile-final 3,108 s at 8 threads, tile-eco 352 s, views 861 s, signoff run -j 6 1,314 s): SIGNOFF PASS 28 checks, record 17 of 17, the figures of signoff_tile_9; the rebuilt views equal the committed ones"
tile_clock_2,cgra_tile,a236366,clock,,,,,,,"clock_report.tcl on sign-off's SS and FF extraction of signoff_tile_10's tile (record tile_clock_2): 230.9 to 281.3 ps, skew 50.5 ps at SS; 132.7 to 164.7 ps, skew 31.9 ps at FF; the check now exits 1 on a miss, and its self-test fails the placed tile (skew 1,379.7 ps) and a routed tile without extraction"
reset_request_1,cgra_top,e3908c4,rtl,,,,,,,"bench case reset_request, core reset while a register request is outstanding (record reset_request_1): before the third reset synchronizer 16 of 25 writes and 18 of 25 reads failed in each sweep, after it none; coverage and mutants of the top unchanged"
block_order_1,cgra_top,07b5189,rtl,,,,,,,"bench cases block_order (kernels A and B) and block_stress (24 random kernels) (record block_order_1): round-robin order hangs A, B and 7 of 24 stress kernels; demand order ends all with the model's results; workload 8.000 cycles an iteration; synthesis 31,363 cells against 29,913"
rebuild_3,both,de3bccb,route,10.2,0.0,,0,0,,"make signoff from a clean clone of the mended top (record rebuild_3): tile chain and tile SIGNOFF PASS (signoff_tile_9's figures, views equal); top global route 0 overflow, +10.19 ps flow estimate; detailed route 1 h 04 min, 0 violations, 28.5 GB; fill stopped on DPL-0010 for two flops under the clk trunk's pin stubs, so no top sign-off; fixed in ea55b2f (10 cells moved, check_placement passes), not yet routed"
rebuild_4,both,62a3a4d,signoff,5.22,0.0,8.16,0,0,106831,"make signoff-resume of the new top on rebuild_3's tile (record rebuild_4): top-final 5,971 s, ECO 2,148 s (29 slew buffers, 2 Vt swaps, 7 hold buffers); sign-off FAIL: routing, lvs and parasitics (trunk_pair_w moved 0.378 um off the held trunk by the cell move of ea55b2f), electrical (6 pins over 200 ps at SS, worst 261.1 ps) and record; flat timing at TT 0 of 7,808 over 10 ps, at SS array skew 111.3 ps on the open trunk"
rebuild_5,both,e6ffb9f,signoff,8.39,0.0,1.30,0,0,106831,"make signoff-resume with the trunk's clear step (record rebuild_5): top-final 2,963 s, ECO 3,839 s (32 slew buffers, 6 Vt swaps), sign-off 1,690 s with --record: SIGNOFF FAIL on electrical alone (4 pins over 200 ps at SS, worst 259.2 ps, M2 runs in the north tiles' outer strip); routing, lvs, drc pass; flat timing: array skew 76.5 ps at SS, 59.6 ps at TT and 55.1 ps at FF, 0 of 7,808 over 10 ps at each; the top's figures in runs/signoff.csv come from this run"
top_grt_6,cgra_top,1a75e59,grt,10.25,0.0,15.02,0,,,"tile cover closed to the die's edge on the tiles' outer side, global route and trunk steps on rebuild_5's 4_cts.odb (record rebuild_5): 0 overflow, no M1 to M5 guide in the outer strips (rebuild_5: 16 nets), 1,081 slew repairs, the same 10 cells moved off the trunk; detailed route not ended when this row was written"
signoff_tile_11,cgra_tile,23eb624,signoff,5.13,0.0,5.63,,0,4329.3,"SIGNOFF PASS in release 1.2's run (record release_1_2), 28 checks, record 17 of 17: setup +5.13 ps at SS, +216.4 ps at TT, +261.2 ps at FF; hold +14.6, +11.1 and +5.63 ps; worst slew 188.5 ps; drops 0.50% and 0.52%; 6.170 mW; the rebuilt views equal the committed ones"
signoff_top_9,cgra_top,23eb624,signoff,5.47,0.0,8.09,0,0,106831,"SIGNOFF PASS in release 1.2's run (record release_1_2), 30 checks, record 19 of 19 against rebuild_5's figures: setup +5.47 ps at SS (u_block_order), +158.7 ps TT, +226.5 ps FF; hold +17.6, +14.4, +8.09 ps; shift setup +1.14 ns; worst slew 185.5 ps; port skew 26.2 ps; routing, drc and LVS clean; drops 1.874% VDD, 1.785% VSS; 100.23 mW; 31,280 cells at synthesis; ECO stage 22 slew and 7 hold buffers, 11 Vt swaps"
flat_timing_6,both,23eb624,flat,,,,,,,"flat timing of release 1.2's top and tile on sign-off's extraction (record release_1_2): array 411.6 to 489.1 ps, skew 77.5 ps at SS; 312.5 to 373.2 ps, skew 60.7 ps at TT; 257.3 to 312.5 ps, skew 55.3 ps at FF; 0 of 7,808 checks over 10 ps at each (worst +9.61, +7.06 and +5.24 ps)"
handoff_4,cgra_top,23eb624,handoff,5.5,0.0,8.1,,,,"make handoff and make handoff-retime in release 1.2's run (record release_1_2): all twelve worst slacks (func and shift, setup and hold, SS TT FF) equal sign-off's to 0.1 ps; 6,774 register clock pins see both edges; the self-test caught 3,983 unclocked on the kit's clock-gate arcs"
release_1_2,both,23eb624,rebuild,5.47,0.0,8.09,0,0,,"make signoff from a clean checkout of 23eb624 with an empty build folder, uninterrupted, exit 0 in 3 h 21 min, step log and times in record release_1_2: tile and top SIGNOFF PASS (signoff_tile_11, signoff_top_9), views equal the committed ones, flat timing at SS TT FF 0 of 7,808 over 10 ps (flat_timing_6), IR total 2.390%, re-timing equals sign-off (handoff_4), project checks passed (floorplans, Vt 7.25% and 1.63%, tile clock and self-test, array shift and self-test, four-state)"
