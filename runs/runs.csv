run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_synthesis,synthesis,16,0,,,,25062,estimate of synthesis; 79022 cells with macros
02_placement,detailed placement before setup repair,-138.6,-23627.4,,0.0994,,27037,ideal clocks at SS
02_placement,detailed placement after setup repair,72.6,0.0,-3.7,0.0994,not routed,27037,ideal clocks; hold at FF
03_ci_flow,global placement with early sign-off,,,,0.0994,,,early sign-off partial pass; placed netlist equivalent to RTL
04_clock_tree,clock tree and repair,46.2,0.0,3.6,0.0994,not routed,27771,propagated clocks; 6314 hold buffers
04_clock_tree,clock tree with chains restitched by leaf,45.8,0.0,2.0,0.0994,not routed,27338,propagated clocks; 1173 hold buffers
04_clock_tree,clock tree with hold repaired in both modes,49.5,0.0,2.0,0.0994,not routed,27311,propagated clocks; 1305 hold buffers; shift hold +2.0
05_lane_count,synthesis at 4 6 and 8 lanes,33,0,,,,24665,4 lanes 75827 cells (chosen); 6 lanes 78199; 8 lanes 80503
06_routing,global and detailed route,22.5,0.0,4.2,2 tracks,0,,global-route parasitics; both modes
07_signoff_checks,routed with extraction (sign-off),87.7,0.0,1.6,,0,,sign-off slack and electrical pass in both modes
08_final_gds,fillers and GDS of the run 07 layout,,,,,0,,sign-off drc lvs and routing pass; 74282 markers of stock classes only; 695292 fillers
09_full_signoff,whole sign-off of the rebuilt layout,57.4,0.0,-0.9,,0,,SIGNOFF FAIL: hold at FF; IR drop; gatesim from non-zero start; stale mutant row; no record row; own checks pass
09_full_signoff,extracted-wire hold repair aimed at 4 ps,57.4,0.0,9.0,,,,slack 36 of 36 and electrical 13 of 13; 685 hold buffers
09_full_signoff,final layout with the denser grid and the hold aim,56.8,0.0,9.1,,0,,slack electrical drc lvs and routing pass; 642 hold buffers; IR and the rest not rerun
10_power_grid,static IR drop on a scratch copy of the routed layout with the grid rebuilt,,,,,,,sign-off ir: VDD 2.91% to 1.55% and VSS 4.00% to 1.50% with M8 and M9 twice as dense
11_release_signoff,whole sign-off from a clean checkout,56.8,0.0,9.1,,0,,SIGNOFF OPEN: only the lane-count goal; IR 1.56% VDD 1.42% VSS; own checks pass
12_release_signoff_eco,whole sign-off from a clean checkout,56.8,0.0,9.1,,0,,SIGNOFF OPEN: only the lane-count goal; every figure equal to run 11; own checks pass
12_release_signoff_eco,timing ECO round on the final database,44.4,0.0,9.5,,0,,router's view; 0 cells changed at the 4 ps hold aim; 4531 hold buffers routed clean at a 15 ps aim in a scratch copy
13_release_signoff_pass,whole sign-off from a clean checkout on the corrected limits,56.6,0.0,9.2,,0,,SIGNOFF PASS: 29 passed; shift stream inputs timed from the edge (+44.3 ps at FF); mutants 28 of 30 and 16 of 20; own checks pass
14_release_1_0,release sign-off from a clean checkout with the release bars,56.6,0.0,9.2,,0,,SIGNOFF PASS 29 passed with record; power over the peak window 62.2 mW; IR 1.74% VDD 1.58% VSS; views-check fails on m_axis_tready arcs and the shift SDC reference
15_views_readback,hand-off views written again on the 1.0 layout,,,,,,,views-check 41 passed 1 failed; m_axis_tready arcs within 0.2 ps; shift reference gated register that the check's clock-gate library cannot time
16_scan_restitch_eco,scan re-stitch ECO on the routed release 1.0 database and its sign-off,56.6,0.0,9.2,,0,,SIGNOFF PASS 29 passed with frozen 18 of 18: 0 cells added removed resized or moved; 3 nets rerouted; check-sync fails on 1.0 and passes on the ECO; own checks pass
17_release_1_1,release sign-off from a clean checkout with the release bars,56.6,0.0,9.2,,0,,SIGNOFF PASS 30 passed with record and frozen; base equal to release 1.0; views-check 42 passed 0 failed; own checks pass
18_synthesis_2_0,synthesis of the release 2.0 RTL,27,0,,,,23938,estimate of synthesis; 67756 cells against 74562 in 1.1; 2013 held flops against 7094; 239 gates against 114; 69844 cells at 6 lanes and 72110 at 8
19_first_full_pass_2_0,make signoff with record on the first 2.0 layout,81.5,0.0,5.8,,0,12140,SIGNOFF PASS 28 passed; check-sync FAIL: the routed hold repair buffered both tck synchronizers between stages; power 56.4 mW
20_signoff_2_0,make signoff with record after holding the nets between synchronizer stages,81.5,0.0,5.3,,0,12139,SIGNOFF PASS 28 passed; own checks pass (11 steps); power 56.4 mW; IR 1.15% VDD 1.08% VSS; views-check 42 passed 0 failed
21_release_2_0,release sign-off from a clean checkout with the release bars,81.5,0.0,5.3,,0,12139,SIGNOFF PASS 29 passed with record; final DEF equal to run 20; own checks pass (11 steps); views-check 42 passed 0 failed
22_tap_eco,make signoff with record on the TAP test enable ECO of the 2.0 layout,81.5,0.0,5.3,,0,12140,SIGNOFF PASS 30 passed with frozen and faults; base equal to release 2.0; 2 cells added 0 removed resized or moved 3 nets rerouted; own checks pass (18 steps); gate check and shift-mode TAP test fail on 2.0
23_release_2_1,release sign-off from a clean checkout with the release bars,81.5,0.0,5.3,,0,12140,SIGNOFF PASS 31 passed with record frozen and faults; base equal to release 2.0; ECO DEF equal to run 22; own checks pass (18 steps); views-check 42 passed 0 failed
24_release_2_1_at_1ghz,sign-off timing of the routed release 2.1 layout under the 1.0 ns constraints,-168.5,-132500,5.3,,,12140,2266 of 29425 endpoints miss at func SS: accumulator 771 projection 713 weight 359 solver 295 stream output 128; hold and shift pass
25_rebuild_at_1ghz,synthesis to GDS at 1.0 ns and sign-off timing and electrical checks,48.1,0.0,5.0,,0,,placement -301.6 before repair and +45.3 after; first rebuild failed SE slew on 50 pins; gate leaves regrouped after gate placement and cut to 12; SLVT 23.8% of all instances
26_first_full_pass_3_0,make signoff with record at 1.0 ns from a clean checkout,48.1,0.0,5.0,,0,12413,SIGNOFF PASS 29 passed; own checks pass (15 steps); power 70.9 mW; IR 1.56% VDD 1.34% VSS; SLVT 25.9%; mutants 27 of 30 and 18 of 20
27_release_3_0,release sign-off from a clean checkout with the release bars,48.1,0.0,5.0,,0,12413,SIGNOFF PASS 30 passed with record; final DEF equal to run 26; own checks pass (15 steps); views-check 42 passed 0 failed; views-check-bad fails
28_six_lanes_placement,six-lane synthesis to placement at 1.0 ns; flow routed to GDS; power and IR on the routed layout,34.9,0.0,4.8,,0,26449,placement -216.3 before repair and +34.9 after; routed +39.7 flow estimate; 71999 cells; 53.9% starting utilization; IR 1.53% VDD 1.64% VSS at 75.6 mW; grid kept; pass 9309 cycles
29_first_full_pass_4_0,make signoff with record at six lanes from a clean checkout,45.0,0.0,5.1,,0,12685,SIGNOFF PASS 29 passed; own checks 15 of 16 (floorplan check stopped its scan trace at a clock inverter; fixed and passing 17 of 17 on the same DEF); power 75.6 mW; IR 1.53% VDD 1.64% VSS; SLVT 26.9%; pass 9309 cycles
30_release_4_0,release sign-off from a clean checkout with the release bars,45.0,0.0,5.1,,0,12685,SIGNOFF PASS 30 passed with record 18 of 18 and faults 7 of 7; final DEF equal to run 29; own checks pass (16 steps); views-check 42 passed 0 failed; views-check-bad fails
31_port_repairs_layout,three port repairs (4.1 RTL before the prior-weight rule) from synthesis to GDS at 1.0 ns,40.6,0.0,5.0,3 tracks,0,26455,placement -168.1 before repair and +33.8 after; CTS +18.6; global route +12.7 with 3 tracks of overflow; 72311 cells (flow count); no ECO needed
32_first_full_pass_4_1,make signoff with record at 1cd16bc (4.1 RTL) from a clean checkout,47.5,0.0,4.6,,0,12785,SIGNOFF PASS 29 passed; own checks 16 of 16; power 76.3 mW; IR 1.75% VDD 1.50% VSS; SLVT 26.5%; mean clk arrival 484 ps SS; mutants 26/30 18/20; pass 9309 cycles
33_release_4_1,release sign-off of d4e37e8 from a clean checkout with the release bars,47.5,0.0,4.6,,0,12785,SIGNOFF PASS 30 passed with record 18 of 18 and faults 7 of 7; final DEF equal to run 32; own checks 16 of 16; views-check 42 passed; mutants 27/30 19/20
34_first_full_pass_4_2,make signoff with record at c23cf8c (4.2 RTL) from a clean checkout,29.2,0.0,5.0,,0,13049,SIGNOFF PASS 29 passed; own checks 16 of 16; power 76.1 mW; IR 1.56% VDD 1.76% VSS; SLVT 19.3%; mean clk arrival 466 ps SS; 74479 cells at synthesis; mutants 28/30 18/20; pass 9309 cycles at z_min 0 and 0.1 m
35_release_4_2,release sign-off of f4a61b8 from a clean checkout with the release bars,29.2,0.0,5.0,,0,13049,SIGNOFF PASS 30 passed with record 18 of 18 and faults 7 of 7; final DEF equal to run 34; own checks 16 of 16; views-check 42 passed; views-check-bad fails; mutants 28/30 18/20
36_first_full_pass_4_3,make signoff with record at cb67f0a (4.3 RTL) from a clean checkout,41.4,0.0,5.5,,0,13047,SIGNOFF PASS 29 passed; own checks 16 of 16; power 76.6 mW; IR 1.91% VDD 1.60% VSS; SLVT 24.7%; mean clk arrival 421 ps SS; 74441 cells at synthesis; mutants 27/30 18/20; pass 9308 cycles
37_release_4_3,release sign-off of 6236815 from a clean checkout with the release bars,41.4,0.0,5.5,,0,13047,SIGNOFF PASS 30 passed with record 18 of 18 and faults 12 of 12; final DEF equal to run 36; own checks 16 of 16; views-check 42 passed; views-check-bad fails; mutants 28/30 18/20
