run,level,stage,commit_or_state,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
arf_lane_floorplan_1,arf_lane,place,d95ff94,41.8,0.0,-10.2,0,,3694.2,N = 6 outline 108.432 x 111.24 um at 54.1% starting utilisation with an ideal clock and -39.8 ps at SRAM wd_in after a trial global route
arf_lane_cts_1,arf_lane,cts,d95ff94,4.4,0.0,6.4,,,4183.5,balanced tree with ICGx4 and SRAM buffers giving 34 ps register spread and 4409 hold buffers (7.7% of area) at placement parasitics
arf_top_floorplan_1,arf_top,place,working tree with N=6 lane abstract from its placed database,78.4,0.0,-26.2,0,,2560.9,die 258.336 x 257.04 um fixed; ideal clocks
arf_top_cts_1a,arf_top,cts,working tree with scratch N=6 lane views,0.4,0.0,-10.5,,,,spine balanced to lane mean at SS; hold repair stopped at 4796 buffers (RSZ-0060) on lane inputs
arf_top_cts_1b,arf_top,cts,working tree with scratch N=6 lane views,-28.4,-111.0,,,,,spine balanced at FF too; SS mean 587 ps and rx_tvalid -57.6 ps before repair; dropped
arf_lane_grt_1,arf_lane,grt,d95ff94,-7.8,-43.1,,0,,,worst path is scan_en into a clock gate SE pin which only the flow SDC times and register to register met by 7.3 ps
arf_top_cts_2,arf_top,cts,working tree with scratch N=6 lane views closed to -35 ps input hold budget,0.4,0.0,4.7,,,2888.3,1755 hold buffers (127.9 um2 or 4.4% of cell area); gated groups within 15 ps
arf_top_route_1,arf_top,route,working tree with scratch N=6 lane views closed to -35 ps input hold budget,0.45,0.0,,0,7578,,global route met setup and hold with 1851 hold buffers; detailed route still in its second pass at 5664 violations when recorded
arf_lane_route_1,arf_lane,route,d95ff94 netlist,,,,0,12940,,initial detailed route pass left 12940 markers (4137 M2 end-of-line keep-outs); stopped twice before the first optimisation pass ended
arf_lane_cts_2a,arf_lane,cts,4fc12fc netlist with stream budget 450 ps and -35 ps minimum input delay,-59.3,-1511.3,9.9,,,,nine-buffer hold chains on stream inputs and the window clock gate enable missed setup so the stream budget went back to 400 ps
arf_lane_cts_2b,arf_lane,cts,4fc12fc netlist with stream budget 400 ps and -35 ps minimum input delay,7.0,0.0,10.5,,,,2317 hold buffers in the repair after the tree at placement parasitics
arf_lane_grt_2a,arf_lane,grt,4fc12fc netlist with stock layer adjustments,,,,141,,,stalled at 141 to 200 overflowed edges at the source pin channels over four rounds of 30 iterations
arf_lane_grt_2b,arf_lane,grt,4fc12fc netlist with flow/scripts/lane_grt.tcl,-54.1,-2252.3,-21.2,474,,,remainder passed to detailed routing after repair on global-route parasitics and a second full route
arf_top_route_2a,arf_top,route,working tree with scratch N=6 lane views (global route of arf_top_route_1),,,,0,1660,,detailed route rerun on 4 threads: 7578 markers after the first pass and 1660 after the second; 81% in the spine column; stopped in the third pass
arf_top_route_2b,arf_top,route,working tree with scratch N=6 lane views at density 0.42 and two sites of padding,0.04,0.0,,0,5908,,trial: 5908 markers after the first pass with 24% more wire and gated clock groups 65 ps later; not adopted
arf_top_power_1,arf_top,place,working tree with scratch N=6 lane views,,,,,,,own drop analysis with signoff resistances and feed points: 1.86% at 45 mW a lane on the 8 um M8 grid and 1.16% on the 2.16 um grid; estimate
arf_top_route_2c,arf_top,route,working tree with scratch N=6 lane views at density 0.50 and one site of padding (adopted),0.86,0.0,,0,6054,,first detailed pass 6054 markers in 33.6 min with 258737 um of wire; global route met setup and hold with 2236 hold buffers; second pass not finished
arf_lane_route_2a,arf_lane,route,24e1c23,,,,474,5017,,detailed route on 12 threads stopped in its fourth pass with 5017 markers at 90% of the pass after 18596 7579 and 6930
arf_lane_route_2b,arf_lane,route,4fdbd15 with LANE_ROUTE_ITERATIONS=3,-87.6,-5841.9,2.8,474,4309,4296.3,three-pass route to a dirty GDS; hold buffers 10.04% of cell area; SRAM-inclusive spread 85.7 ps at SS
arf_lane_signoff_1,arf_lane,signoff,ae2a5cc (database of arf_lane_route_2b),-91.5,-1677.0,1.8,,4309,4296.3,SIGNOFF FAIL with 13 checks passed; seven checks stopped on a buffer and net of the same name and the bench's model judged reset one edge early at power-up
arf_lane_cts_3,arf_lane,cts,5d19933 (outer column 32.022 um and 25 um clusters),-42.3,-306.4,7.2,,,,5977 hold buffers; register spread 110.3 ps before balance and 58.4 ps after; 50 um and 40 um clusters failed legalisation with DPL-0036
arf_lane_grt_3,arf_lane,grt,5d19933 (outer column 32.022 um and 25 um clusters),-37.0,-353.8,8.3,99,,,43 edges after the first route and 99 after repair and a second route against 474 with the 27.9 um column
arf_lane_route_3,arf_lane,route,5d19933 (global route of arf_lane_grt_3),-56.1,-1029.1,,99,123,,thirteen passes on eight threads in 73 min; flow's final report; the slow view reads -27.5 ps on a stream input
arf_top_route_3,arf_top,route,5d19933 on the views of arf_lane_route_2b with the GDS of arf_lane_route_3,-26.7,-227.4,,0,4,,twenty-one passes on seven threads in 69 min; four M5 markers at two AHB pins beside VSS at the south edge
arf_lane_signoff_2,arf_lane,signoff,f8374b2 (database of arf_lane_route_3),-51.7,-711.0,-0.3,,123,4288.9,SIGNOFF FAIL with 22 checks passed; routing drc lvs slack and clocks fail; IR drop 0.91% VDD and 0.49% VSS
arf_top_signoff_1,arf_top,signoff,f8374b2 (database of arf_top_route_3),-26.7,-227.4,-293.0,0,4,2720.2,SIGNOFF FAIL with 22 checks passed; grid ir routing drc slack electrical and levels fail; hold figure is shift mode
flat_timing_1,both,flat,82f8041 (sign-off netlists and parasitics of arf_lane_signoff_2 and arf_top_signoff_1),-29.0,-610.5,-0.3,,,,func at SS and FF; shift hold -293 ps at SS on the bridge synchronisers
arf_top_signoff_1b,arf_top,signoff,cfb68d4 (arf_top_route_3 finished again with the supply fix),,,,0,4,,partial run: grid and ir pass with 1.12% VDD and 0.85% VSS drop; routing and electrical fail as before
arf_lane_eco_1,arf_lane,eco,on a copy of arf_lane_route_3 (flow/scripts/lane_eco_hold.tcl),-16.9,-36.3,-0.3,,19,4228.4,831 hold buffers out in five rounds (10.25% to 8.97% of cell area); timing before reroute; route stopped halfway through its sixth pass with 19 markers
arf_lane_route_3b,arf_lane,route,46aa214 flow (global route of arf_lane_grt_3) with 31 passes,,,,99,9,,six threads in 2 h 25 min; nine M4 markers against the power via stack at x = 7.2 um in the stream pin corner; not taken to GDS
arf_lane_cts_4,arf_lane,cts,5bfbe34 (hold after the tree with HB delay cells; leaf buffers moved to their registers),-8.9,-34.2,1.6,,,4135.1,2791 HB4xp67 hold cells (6.9% of cell area); register spread 36.2 ps after balance
arf_lane_grt_4,arf_lane,grt,5bfbe34 (global route repairs setup only),-12.1,-30.5,-38.8,0,,,no overflow against 99 edges; hold read on the global-route estimate is not repaired here
arf_lane_route_4,arf_lane,route,5bfbe34 (global route of arf_lane_grt_4),-19.5,-462.1,-35.8,0,0,4135.8,seven passes on eight threads in 35 min; flow extraction; worst setup from scan_en (free in the flow SDC); worst hold on a hold cell that global-route setup repair made an SLVT BUFx4
arf_lane_eco_2,arf_lane,eco,5bfbe34 with exact name lookup (database of arf_lane_route_4),-19.5,-453.6,-20.1,,0,4083.5,572 hold cells out and 60 delay cells in (5.78%); 24 cells to a faster flavour; three reroute passes
arf_lane_signoff_3,arf_lane,signoff,1d9620b (database of arf_lane_eco_2),-13.6,-67.1,-21.2,,0,4083.5,all checks but slack pass (the pending rows for routing drc lvs port skew and clock slew failed only as empty); slack on 16 setup and 10 hold stream endpoints
arf_lane_eco_3,arf_lane,eco,1d9620b with the stream minimum at -15 ps,-19.5,-412.6,-5.1,,0,4072.1,672 hold cells out and 48 delay cells in (5.51%); four reroute passes
arf_lane_signoff_4,arf_lane,signoff,1d9620b (database of arf_lane_eco_3),-10.7,-17.0,-5.8,,0,4072.1,SIGNOFF FAIL only on record (figures moved from the recorded ones); open slack: 3 stream setup and 2 map_active hold endpoints; DRC LVS routing clocks pass
arf_lane_eco_4,arf_lane,eco,HB1 and HB2 delay cells with placement estimates on new nets (adopted),-19.5,-412.6,-5.1,,0,4071.8,672 hold cells out and 45 delay cells in (5.50%); four reroute passes; flow extraction and flow SDC (scan_en free)
arf_lane_signoff_5,arf_lane,signoff,database of arf_lane_eco_4,-11.6,-18.0,-5.8,,0,4071.8,SIGNOFF OPEN: 27 checks pass; slack open on 3 stream setup and 2 map_active hold endpoints; IR 0.97%; figures recorded in runs/signoff.csv
arf_top_route_4,arf_top,route,ac34415 on the views of arf_lane_eco_3 and eco_4 (own global route script),-51.9,-346.6,-19.4,2,0,2795.4,"five passes on seven threads in 59 min; flow final report; check-top-routed meets every target (insertion 475.7 ps, skew 92.2 ps, taps 0.5 ps, hold cells 5.12%, H-tree on M6 and M7)"
arf_lane_eco_5,arf_lane,eco,delay cells ahead of the pin with the most setup room (trial),-19.5,-410.7,-0.9,,0,4077.6,672 hold cells out and 167 delay cells in (5.64%); sign-off slack only: setup +9.7 ps and hold -0.36 ps at FF on map_hit[0][0]
arf_lane_eco_6,arf_lane,eco,delay cells ahead of the last pin with setup room (adopted),-19.5,-410.7,6.0,,0,4077.1,672 hold cells out and 166 delay cells in (5.63%); four reroute passes to 0 markers; flow SDC (scan_en free)
arf_lane_signoff_6,arf_lane,signoff,database of arf_lane_eco_6,10.7,0.0,5.3,,0,4077.1,SIGNOFF PASS: 28 checks pass; figures recorded in runs/signoff.csv; check-lane-routed and scan-lane pass
arf_top_signoff_2,arf_top,signoff,database of arf_top_route_4 with the views of arf_lane_eco_4,-51.9,-346.6,-19.4,,0,2795.4,SIGNOFF FAIL: 24 checks pass; setup on the map enables; hold on scan links; one slew at 350.3 ps; routing and drc pass with stale pending rows
arf_top_eco_1,arf_top,eco,threshold swaps only (hold repair off after three DRT-1231 stops),14.1,0.0,-19.4,,0,2795.4,103 cells to LVT and one INVx3 to LVT; no wire changed; check-top-routed and scan-top pass
arf_top_signoff_3,arf_top,signoff,database of arf_top_eco_1 with the views and GDS of arf_lane_eco_6,14.1,0.0,-19.4,,0,2795.4,SIGNOFF OPEN: 28 checks pass; hold open on 3 to 6 scan links at SS and FF in both modes; figures recorded in runs/signoff.csv
flat_timing_3,both,flat,arf_lane_signoff_6 and arf_top_signoff_3,-23.7,-46.5,-19.4,,,,setup miss on one map link into lane 3; hold misses are the top's scan links; stream bridge and shift crossings pass
arf_lane_views_1,arf_lane,views,a70b40c (database of arf_lane_eco_6),,,,,,,"derated checks, setup at each interface's slew bound, hold at an ideal edge, bounds as max_transition; map_active[226] setup 114.7 to 172.5 ps at SS; three corners side by side in 5 min 59 s"
arf_top_route_5,arf_top,route,a70b40c on the views of arf_lane_views_1,-32.8,-696.9,10.5,0,0,2887.7,"chains by clock branch with 28 delay cells; hold repaired at global route to +15 ps; seven passes on 11 threads in 42 min 22 s; flow final report"
arf_top_eco_2,arf_top,eco,copy of the ECO database of arf_top_route_4 (runs A and B),,,,,0,,"run A stops in pass 2 with DRT-1231 on g_entry[6].valid/SI as the three ECO runs did; run B with the four wires split over their own pins rerouted routes clean in four passes"
arf_top_eco_3,arf_top,eco,b4043a1 (database of arf_top_route_5),8.0,0.0,8.7,,0,2887.7,"123 cells to LVT in two rounds and one slew driver; no wire changed; hold cells 3.38%; check-top-routed passes"
flat_timing_4,both,flat,arf_lane_signoff_6 and arf_top_signoff_4,14.9,0.0,7.3,,,,"every class passes in func and shift at SS and FF; map link +15.4 ps; lane pin slews within the views' bounds; four sessions side by side in 2 min 45 s"
arf_top_signoff_4,arf_top,signoff,database of arf_top_eco_3 with the views and GDS of arf_lane_eco_6,8.8,0.0,8.7,,0,2887.7,"SIGNOFF PASS: 29 checks pass; figures recorded in runs/signoff.csv; check-top-routed, scan-top and flat_timing_4 pass"
make_signoff_1_lane,arf_lane,signoff,69bfc9a from a clean checkout,-11.2,-17.7,6.1,,0,4075.6,"first build of the lane with the committed flow; release run by hand after signoff refused --record beside --release; four stream inputs behind two HB4 hold cells with 73 to 81 ps of hold to spare at FF"
make_signoff_1_top,arf_top,place,69bfc9a from a clean checkout,,,,,,,"timing-driven global placement stopped with RSZ-2008 (wire step options empty) on the port buffer input670 into u_lane1's rx_tdata pin; twice, deterministic"
make_signoff_1b_lane,arf_lane,signoff,5797afb ECO and views on the base of make_signoff_1_lane,6.0,0.0,2.3,,0,4075.5,"SIGNOFF PASS with --release; the ECO shortened 10 hold buffers on failing setup paths; check-lane-routed and scan-lane pass"
make_signoff_1b_top_eco,arf_top,eco,e3a710f from synthesis on the views of make_signoff_1b_lane,-25.3,-48.8,6.8,,0,2756.7,"placement held 1416 stream nets and completed; routed top -49.4 ps in the flow's report; 89 cells to LVT; three endpoints left on the bridge crossing into bridge_read_data; check-top-routed and scan-top pass"
make_signoff_1b_top_signoff,arf_top,signoff,database of make_signoff_1b_top_eco with the views and GDS of make_signoff_1b_lane,-25.6,-49.2,6.4,,0,2756.7,"SIGNOFF FAIL with --release: setup on the map link into u_lane1, clock slew 95.6 ps on 4 alarm registers, one data slew, 896 stream ports without port buffers, record; check-top-routed, check-top-floorplan and scan-top pass"
make_signoff_1b_flat,both,flat,make_signoff_1b_lane and make_signoff_1b_top_signoff,-14.7,-27.4,6.8,,,,"func SS setup on the map link into u_lane1; rx_* slew 61.4 ps against 50 ps; every hold class passes"
map_lookup_1_lane_a,arf_lane,eco,f09da93 from synthesis,10.0,0.0,6.0,,,4159.8,"first two-stage lookup, map budgets 300 ps and -35 ps, by the flow's extraction; the slow view asks up to 303.4 ps of setup at the map pins"
map_lookup_1_lane,arf_lane,signoff,3005c5b from the placement of map_lookup_1_lane_a,7.9,0.0,6.2,,0,4121.9,"SIGNOFF PASS without --release; map budgets 500 ps and 0 ps; the slow view asks at most 104.2 ps at the map pins; routed checks, floorplan check and scan flush pass"
map_lookup_1_top_a,arf_top,signoff,"placement of make_signoff_1b with bb7c808, tree and ECO of 81f5293, views of make_signoff_1b_lane",14.3,0.0,4.9,,,2909.7,"slack, clocks, electrical and parasitics only: clock slew 33.6 ps at TT, no data slew over, every stream port buffered; four pending rows stale"
map_lookup_1_top,arf_top,signoff,"placement of map_lookup_1_top_a, tree to ECO again on the views of map_lookup_1_lane",18.3,0.0,6.4,,,2899.1,"slack, clocks, electrical and parasitics only; map link +20.3 ps against the view (make_signoff_1: -25.6 ps); routed -29.7 ps on the bridge crossing before 75 threshold swaps"
map_lookup_1_flat,both,flat,map_lookup_1_lane and map_lookup_1_top,18.3,0.0,6.4,,,,"every session passes; map link setup +89.6 ps at SS and hold +34.6 ps at FF; rx_* slew 40.5 ps against 50 ps"
map_lookup_1_top_rest,arf_top,signoff,database of map_lookup_1_top,,,,,0,2899.1,"the checks other than slack, clocks, electrical and parasitics: routing, LVS, power, IR 1.09%, gate simulation and DRC pass; goals failed only for the bench figures left out"
make_signoff_2a_lane,arf_lane,signoff,833f3b4 from an empty build,11.6,0.0,6.4,,0,4149.6,"SIGNOFF FAIL on electrical: 15 loads of one comparator net at up to 331 ps at FF, its driver at the largest inverter; every other check passes"
make_signoff_2a_top,arf_top,eco,833f3b4 from synthesis on the views of make_signoff_2a_lane,-68.2,-160.9,10.0,,,2851.5,"global route -123.6 ps and routed -141.7 ps on epoch_count[5] behind one BUFx2 over 111 um (574 ps slew); the ECO's own timing after 61 swaps and four slew drivers resized; check-top-routed, check-top-floorplan and both scan flushes pass; sign-off not run"
make_signoff_2c_lane,arf_lane,signoff,a209fea from an empty build,11.6,0.0,5.3,,0,4149.7,"SIGNOFF PASS in the third attempt of the recorded run; the ECO split 33 loads of the comparator net, worst slew 303.6 ps at FF; base database byte-identical to make_signoff_2a_lane"
make_signoff_2a_top_fix,arf_top,signoff,"tree of make_signoff_2a_top, global route to ECO with 21e63be and 741b1ab, views of make_signoff_2a_lane",12.0,0.0,10.0,,,,"parasitics, slack and electrical only: routed -12.6 ps before 20 threshold swaps; no slew over, every port buffered; hold +11.6 ps in shift"
make_signoff_2d_lane,arf_lane,signoff,2e2e7ae from an empty build,11.6,0.0,5.3,,0,4149.7,"SIGNOFF PASS in the fourth attempt of the recorded run; databases and views byte-identical to make_signoff_2c_lane; figures recorded in runs/signoff.csv"
make_signoff_2d_top,arf_top,signoff,2e2e7ae from synthesis on the views of make_signoff_2d_lane,12.1,0.0,8.7,,0,2905.0,"SIGNOFF PASS: global route +30.4 ps, routed +6.3 ps, ECO 6 swaps; check-top-routed, scan-top (19 of 19) and flat timing pass; figures recorded in runs/signoff.csv"
make_signoff_2d_flat,both,flat,make_signoff_2d_lane and make_signoff_2d_top,12.1,0.0,7.0,,,,"0 misses in func and shift at SS and FF; map link +89.6 ps at SS; lane pin slews within the views' bounds"
make_signoff_3_lane,arf_lane,signoff,affe1c4 from an empty build with --release,11.6,0.0,5.3,,0,4149.7,"SIGNOFF PASS with the lock and record checks passing; databases, netlist and views byte-identical to make_signoff_2d_lane"
make_signoff_3_top,arf_top,signoff,affe1c4 from synthesis on the views of make_signoff_3_lane with --release,12.1,0.0,8.7,,0,2905.0,"SIGNOFF PASS with the lock and record checks passing; databases and netlist byte-identical to make_signoff_2d_top; check-top-routed and scan-top (19 of 19) pass; release 1.0"
make_signoff_3_flat,both,flat,make_signoff_3_lane and make_signoff_3_top,12.1,0.0,7.0,,,,"0 misses in func and shift at SS and FF, line for line as make_signoff_2d_flat; map link +89.6 ps at SS"
view_compare_2_release_worked,both,views,"release build of affe1c4, release views, 8 lane pins at FF (session vc_test)",,,,,,,"u_lane0/alarm_valid hold 20.7 ps optimistic: latest path 11.4 ps, the SDC's output load counted twice 6.4 ps, 25 ps clock edge at the lane pin 3.8 ps"
view_compare_2_release_signoff,arf_top,signoff,"release build's top with the max and min lane views of 6d3409c, --only timing at five corners (t_newviews)",12.1,0.0,8.7,,,,"every timing check passed; hold +37.2 ps at SS_rcmin on a path from u_lane3"
view_compare_2_release_lane40,arf_lane,views,"release build of affe1c4, lane views of e8fab50, 40 lane pins in func at SS and FF (vc_q3)",,,,,,,"within +1.6 ps for hold and -1.3 ps for setup; the trial with zero output capacitance had read 23.9 ps optimistic for setup at SS (vc_q)"
view_compare_2_release_top16,arf_top,views,"release build of affe1c4, top views of 97f67eb, 16 ports in func at SS and FF (vc_t5)",,,,,,,"within +1.6 ps for hold and -0.9 ps for setup"
make_signoff_4_lane,arf_lane,signoff,"e8fab50 in the work tree on make_signoff_3's lane databases, views rewritten",11.6,0.0,5.3,,0,4149.7,"SIGNOFF PASS; every figure equal to make_signoff_3_lane; six views, max and min per corner"
make_signoff_4_top,arf_top,signoff,e8fab50 from synthesis on the views of make_signoff_4_lane with --record,13.2,0.0,8.7,,0,2905.5,"SIGNOFF PASS at five corners (SS_rcmin and FF_rcmax added); routed -17.5 ps, ECO 36 swaps; figures recorded in runs/signoff.csv"
make_signoff_4_flat,both,flat,make_signoff_4_lane and make_signoff_4_top,15.5,0.0,7.0,,,,"0 misses in func and shift at SS and FF on SPEF copies with grounded coupling; map link +84.2 ps at SS"
make_signoff_4_views,both,views,make_signoff_4 (views of e8fab50; top views and comparison of 97f67eb),,,,,,,"view-compare-lane and view-compare-top PASS at 4008 lane pins and 1680 top ports in func and shift at SS and FF; worst +1.8 ps for hold; 1534 s side by side"
view_compare_2_before,both,views,"release build of affe1c4 with release 1.0's lane views and hand-off top views (vc_before)",,,,,,,"lane: every constrained output optimistic for hold, up to 38.1 ps at SS and 21.6 ps at FF; inputs pessimistic; top: failed checks at nearly every port, up to 52.6 ps"
make_signoff_5_lane,arf_lane,signoff,f9adb55 from an empty build with --release,11.6,0.0,5.3,,0,4149.7,"SIGNOFF PASS with the lock and record checks passing; databases and netlist byte-identical to make_signoff_3_lane, six views byte-identical to make_signoff_4_lane"
make_signoff_5_top,arf_top,signoff,f9adb55 from synthesis on the views of make_signoff_5_lane with --release,13.2,0.0,8.7,,0,2905.5,"SIGNOFF PASS at five corners with the lock and record checks passing; databases and netlist byte-identical to make_signoff_4_top; check-top-routed and scan-top (19 of 19) pass; release 1.1"
make_signoff_5_flat,both,flat,make_signoff_5_lane and make_signoff_5_top,15.5,0.0,7.0,,,,"0 misses in func and shift at SS and FF on SPEF copies with grounded coupling; map link +84.2 ps at SS"
make_signoff_5_views,both,views,make_signoff_5 (f9adb55),,,,,,,"view-compare-lane and view-compare-top PASS at 4008 lane pins and 1680 top ports in func and shift at SS and FF; worst +1.8 ps for hold; 1525 s side by side; lane typical pair PASS at TT in a one-off comparison"
eco_1_lane,arf_lane,signoff,d65a7f9 work tree; ECO 1 on the lane of make_signoff_5,10.7,0.0,5.3,,0,4150.0,"SIGNOFF PASS arf_lane_eco1 (29 passed) with --record; 3 cells added, 1 removed, 0 moved, 10 nets rerouted; LEF byte for byte release 1.1's; route 45 markers after pass 1, 0 after pass 2"
eco_1_top,arf_top,signoff,d65a7f9 work tree; make_signoff_5 top with the eco_1_lane macro,13.2,0.0,8.7,,0,2905.5,"28 passed with --record; frozen stops on a start equal to the final layout and goals lack its figures, both listed as tool: rows; a second whole run ended SIGNOFF OPEN with 29 passed and the record check passing; database byte for byte release 1.1's"
eco_1_flat,both,flat,eco_1_lane and eco_1_top,15.5,0.0,7.0,,,,"0 misses in func and shift at SS and FF; map link +84.2 ps; view comparison PASS at 4008 lane pins and 1680 top ports, worst +1.8 ps for hold"
eco_2_lane_grt,arf_lane,grt,release 1.2 sources (rtl with eco1 and eco2 patches) on the flow of 2ba6800,5.7,0.0,-16.3,0,,,"lane from synthesis: 29182 cells and 3665 flip-flops; starting utilisation 54.7%; global route with no overflow"
eco_2_lane_eco,arf_lane,eco,release 1.2 sources on the flow of 2ba6800,10.5,0.0,6.0,,0,4185.1,"timing ECO on the routed lane: 632 hold buffers removed, 130 flavour swaps, 1 clock sink buffer (match of comparator 0 at 85.0 ps clock slew), 447 delay cells, 1353 nets rerouted with no marker; flow extraction"
make_signoff_6_lane,arf_lane,signoff,2ba6800 work tree with --record,11.6,0.0,6.1,,0,4185.1,"SIGNOFF PASS (28 passed); clock slew 41.5 ps at TT; check-lane-routed FAIL: spread 86.3 ps at SS and 70.8 ps at FF against the 65 ps lane share"
make_signoff_6_top,arf_top,signoff,2ba6800 work tree with --record; top from synthesis on the views of make_signoff_6_lane,19.0,0.0,7.9,,0,2901.2,"SIGNOFF PASS (29 passed) at five corners; 22 flavour swaps in the top ECO; check-top-routed PASS by hand: skew 94.0 ps at SS, taps 0.9 ps apart; scan-top 19 of 19"
make_signoff_6_flat,both,flat,make_signoff_6_lane and make_signoff_6_top,18.6,0.0,3.0,,,,"0 misses in func and shift at SS and FF; hold +6.1 ps at FF in func and +3.0 ps in shift; map link +108.3 ps at SS"
make_signoff_6_views,both,views,make_signoff_6 (2ba6800 work tree),,,,,,,"view-compare-lane and view-compare-top PASS at 4008 lane pins and 1680 top ports in func and shift at SS and FF; worst +1.8 ps for hold; 1829 s side by side; make signoff FAIL on the checks step only (lane clock spread 86.3 ps against 65)"
