date,commit,level,outline,stage,sdc,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
2026-12-22,7bb770f,mvm_partition,base,synth,,,,,,,4314,,"first synthesis: 32,523 cells, 8,025 flops, 7 macros (RTL before the tag array and queue rework)"
2026-12-22,9326069,mvm_partition,base,synth,,,,,,,4314,,"29,726 cells, 7,859 flops (all SDFHx1 after the swap), 68 ICG, 7 macros"
2026-12-22,9326069,mvm_partition,base,3_place,flow,-2.0,-27.9,10.5,,,5142,50.2,"worst: scan_en fan-out to 7,900 SE pins, timed at 1.111 ns only under the flow SDC"
2026-12-22,9326069,mvm_partition,base,3_place,func,263.8,0,10.5,,,5142,50.2,"worst: request queue count to a clock-gate enable, 770 ps arrival"
2026-12-22,9326069,mvm_partition,base,3_place,shift,3836,0,10.5,,,5142,50.2,"10 ns shift clock"
2026-12-22,192fc1d,mvm_partition,base,4_cts,flow,-11.2,-417.0,-34.7,,,,,"stopped in post-CTS repair (RSZ-0060 after 6,909 hold buffers); chains in plain location order; scan_en budgeted at 667 ps; ICG-gated flops 95 ps ahead of free flops"
2026-12-22,192fc1d,mvm_partition,base,4_cts,flow,124.8,0,11.6,,,,52,"chains kept by clock net (424 changes); scan_en without budget in the flow SDC; -balance_levels; 5,696 hold buffers"
2026-12-22,7bb770f,mvm_top,base,synth,,,,,,,4310,,"27,525 own cells (7,262 INVx1 beside QN-only flops), 10,399 flops, 106 ICG; partitions as black boxes"
2026-12-22,7bb770f,mvm_top,base,3_place,func,-228.4,-9301,6.1,,,,,"clk_core; clk_fab -151 ps; global placement stopped at overflow 0.4 (GPL-0305 below 0.35)"
2026-12-22,7bb770f,mvm_top,base,3_6_repair,func,-107.5,-2247,6.1,,,,,"clk_core; clk_fab -29.3 ps; worst: res_tready into result FIFO pointers placed toward P3 and P7"
2026-12-22,192fc1d,mvm_partition,base,5_1_grt,flow,,,,4575,,,,"global route stopped (GRT-0116) after two rounds of 30 congestion iterations; overflow over the inner banks, where M2 and M4 have no capacity"
2026-12-22,192fc1d,mvm_partition,base,5_1_grt,flow,,,,3596,,,,"no rows beside the outer banks; layer adjustment 0.15; 100 congestion iterations: 5,170 at 10, 3,346 at 20, 3,596 at 60; stopped by hand in the second round"
2026-12-22,807c5aa,mvm_top,base,3_6_repair,func,-473.7,-5772,3.3,,,,,"worst: partition scan_out to the west pins in func mode (stitched partition views); then req_tvalid[7] to req_tready[7] flop placed ~400 um east (-296.6 ps); clk_fab -33.7 ps on the fab reset tree"
2026-12-22,86a8d6b,mvm_top,base,3_5_place_dp,func,,,,,,,,"failed: lane logic moved into a 36 um west strip after global placement; DPL-0036 on 7 output buffers after 34 min 46 s; not repaired, so no timing taken"
2026-12-22,192fc1d,mvm_partition,base,5_1_grt,flow,,,,4461,,,,"-allow_congestion after two rounds of 40 iterations; usage 34.5%; overflow M2 2,983, M3 718, M4 559, M5 201; 583 nets cross the head table and stashes with no way round in their box"
2026-12-22,192fc1d,mvm_partition,base,3_5_place_dp,flow,,,,,,,,"placement blockage over the outer channels: detailed placement failed (DPL-0036) on 33 taps and cells left inside it; rows are cut there instead"
2026-12-22,192fc1d,mvm_partition,base,4_cts,flow,125.9,0,2.3,,,5101,52,"no rows beside the outer banks; 5,776 hold buffers; scan shift simulation passes on 3_place"
2026-12-23,fb07a43,mvm_partition,base,4_cts,flow,142.9,0,5.75,,,,,"variant A (small macros in a west column); 6,357 hold buffers; nets crossing banks 0 and 1: 191 and 193 (runs/mvm_partition_base_macros.rst)"
2026-12-23,fb07a43,mvm_partition,base,5_1_grt,flow,,,,2169,,,,"variant A at iteration 40, all around bank 0; stopped"
2026-12-23,fb07a43,mvm_partition,base,4_cts,flow,-30.6,,7.36,,,,,"variant A2 (A without rows beside the stashes); 8,619 hold buffers"
2026-12-23,fb07a43,mvm_partition,base,5_1_grt,flow,,,,9035,,,,"variant A2 at iteration 10, over the west banks; stopped"
2026-12-23,fb07a43,mvm_partition,base,4_cts,flow,74.9,0,7.55,,,,,"variant B (stashes in the south corners, head table over a 10 um channel at x 58.5); 5,419 hold buffers"
2026-12-23,fb07a43,mvm_partition,base,5_1_grt,flow,,,,104,,,,"variant B: 41 at iteration 30, 104 at 60, at the head table's corners and the lane pins under its channel; stopped"
2026-12-23,fb07a43,mvm_partition,base,4_cts,flow,152.2,0,6.85,,,,,"variant B2 (B with the head table at x 70, lane pins past the south-west stash); 5,143 hold buffers"
2026-12-23,fb07a43,mvm_partition,base,5_1_grt,flow,,,,0,,,,"variant B2: no overflow after 14 extra iterations (80 s); repair found 878 hold misses, worst -161.2 ps at bank 0's address (bank clock on a register leaf 70 um away); stopped"
2026-12-23,fb07a43,mvm_partition,base,4_cts,flow,152.3,0,8.66,,,,,"adopted floorplan (B2) with a leaf buffer for each memory clock; 5,258 hold buffers"
2026-12-23,fb07a43,mvm_partition,base,5_1_grt,flow,110.2,0,15.0,0,,12912,54,"no overflow (usage 30.9%); 659 hold misses after extraction from global routes, worst -14.4 ps, repaired with 1,018 buffers; 0 antenna violations; 9 min on 8 threads"
2026-12-23,03104db,mvm_partition,base,5_2_route,flow,,,,0,0,,,"detailed routing clean after 14 iterations (23,881 / 6,131 / 4,760 / 167 / 4 / 0), 75 min on 8 threads, 19 GB"
2026-12-23,03104db,mvm_partition,base,6_final,func,26.3,0,3.6,0,0,6114,54.5,"whole sign-off (b6085ad): SIGNOFF OPEN, 26 passed, electrical open (95 SE pins over 320 ps slew at SS, worst 351.6 ps); hold +3.6 ps at FF; IR 0.40%; clock slew 35.3 ps; power 57.0 mW (estimate)"
2026-12-23,03104db,mvm_partition,base,6_final,shift,3669.7,0,3.6,,,,,"same run, shift mode"
2026-12-23,b5b8246,mvm_top,base,synth,,,,,,,,,"reset tree copies kept (top_synth_keep.tcl): 67 tree registers instead of 4 merged ones; 29,619 cells, 11,054 flops; scan outputs gated by scan_en"
2026-12-23,b5b8246,mvm_top,base,3_place,func,-49.9,-49.9,-0.4,,,,,"west strip 28 um; pin registers and lane cells anchored before global placement (overflow 0.55), cells over partitions moved out before legalization; detailed placement 2 min (was 19 to 35); only miss scan_in[57] to P7 scan_in[1]; clk_fab +153.6"
2026-12-23,b5b8246,mvm_top,base,3_6_repair,func,24.9,0,-0.1,,,8272,38.3,"clk_core +24.9 (scan_in[57] to P7 after one buffer removal), clk_fab +153.6; 6 top chains stitched (4 x 2,489 clk_core, 2 x 549 clk_fab); check_floorplan_top passes"
2026-12-23,b5b8246,mvm_top,base,4_cts,func,-1252.2,,-558.1,,,,,"not kept: partition views from the bare placed clock net (1,716 fF clock pin, 0 to 325 ps insertion); leaf slew 1.55 ns and delay-buffer chains; views now carry a provisional tree"
2026-12-23,e5c4e29,mvm_top,base,4_cts,func,-92.6,,13.5,,,,,"run n (tree of 15f4222 with working-tree hooks): views of the routed partition 03104db, trunk fed from the west clock pin; insert registers 84 ps early at SS and 116 ps late at FF against the ports' mean; 2,400 hold buffers"
2026-12-23,e5c4e29,mvm_top,base,4_cts,func,-166.0,,8.6,,,,,"run o: trunk from the middle of the zones, no buffer at the clock pin (184 ps slew on the feed); partitions 3 and 7 clocked 117 ps late; partition scan_in timed in func (-175.6 ps); 5,657 hold buffers"
2026-12-23,e5c4e29,mvm_top,base,4_cts,func,1.0,0,11.8,,,,,"run p: clock pin buffer, false path to partition scan_in in func (check_scan_in_func.sh); every partition clock within 8.1 ps of its target; 3,283 hold buffers; tree step 5 min 44 s"
2026-12-23,e5c4e29,mvm_top,base,5_1_grt,func,,,,,,,,"run p global routing stopped after 11 extra iterations (35 min): overflow along the spine's west half (horizontal) and just inside the partitions' spine-facing edges (vertical); see runs/mvm_top_base_route.rst"
2026-12-23,e5c4e29,mvm_partition,base,5_1_grt,func,-62.6,-133.2,,0,,,57,"not kept: hold margin 25 ps at global route put up to six hold buffers on insert inputs (7,544 endpoints, 47 min); stopped in detailed routing"
2026-12-23,e5c4e29,mvm_partition,base,6_final,func,41.7,0,1.1,0,0,6113,55,"slew margin 20% and capacitance margin 10% at global route (509 buffers on 224 nets), hold margin 15 ps (940 buffers); detailed routing clean in 70 min; whole sign-off: setup SS +41.7, hold FF +1.1, no slew miss"
2026-12-23,618d1e0,mvm_top,base,4_cts,func,-57.4,,8.1,,,,,"run r: repair repeaters replaced by 3,336 channel repeaters on 1,841 nets; routing abstract with M5 as a top obstruction; 28 um west strip; 3,788 hold buffers"
2026-12-23,618d1e0,mvm_top,base,5_1_grt,func,,,,16535,,,,"run r: overflow at iteration 10, 14,456 units in the west strip's rows (66% full, anchors packed from the west edge); stopped after 16 iterations (37 min)"
2026-12-23,618d1e0,mvm_top,base,4_cts,func,-38.8,,11.3,50986,,,,"run s: west strip 36 um (die 887.4 x 250 um), anchors still packed; 3,862 hold buffers; overflow is the router's first pass; stopped"
2026-12-23,1aa2966,mvm_top,base,3_5_place_dp,func,,,,7175,,,,"run t: anchors at a density of 0.55; overflow is the router's first pass"
2026-12-23,1aa2966,mvm_top,base,4_cts,func,-87.4,,13.8,12821,,4728,53,"run t: 8,678 hold buffers; overflow is the router's first pass; area and utilization of the west strip"
2026-12-23,1aa2966,mvm_top,base,5_1_grt,func,,,,1006,,,,"run t: 1,223 units at iteration 10 and 1,006 at 20 (2.7 min an iteration), in the south-west corner beside lane 7's result FIFO; stopped"
2026-12-23,98d312a,mvm_top,base,4_cts,func,-48.2,,6.0,9755,,,,"run u: anchors at a density of 0.37; 8,014 hold buffers; overflow is the router's first pass"
2026-12-23,98d312a,mvm_top,base,5_1_grt,func,,,,8,,,,"run u: 182 units at iteration 10, 30 at 20, 8 at 30 (about 4 min an iteration), beside the lane pins of P0 and P4; still iterating when recorded"
2026-12-24,233047c,mvm_partition,base,6_final,func,24.9,0,5.1,0,0,,55,"ECO after detailed routing (three hold buffers off); SIGNOFF PASS, 27 checks, clean clone of a864e92; hold is the FF figure"
2026-12-24,04dfcd6,mvm_top,base,5_1_grt,func,11.6,,-99.2,0,,,,"run v5: routing stage on final views; repair_design 74 min (1,831 buffers); hold repair still running after 530 iterations (-89.1 ps, total -10.8 ns); ended with the session"
2026-12-25,aa22fc1,mvm_top,base,5_1_grt,func,10.1,,-150.8,0,,,,"first run of the committed routing stage: slow nets and hold cells before the route, hold total -76.2 ns, 53 slew pins; ports counted from a stale reference register"
2026-12-25,aa22fc1,mvm_top,base,5_2_route,func,,,,,41424,,,"same run: detailed routing, violations after its 0th iteration (nearly all M2 to M5); stopped in its 1st"
2026-12-25,363534d,mvm_top,base,4_cts,func,-194.2,,-113.1,,,,,"run Y: SDC read again after the second balance; before the routing stage's repair"
2026-12-25,363534d,mvm_top,base,5_1_grt,func,9.7,,-20.6,0,,,,"run Y: no overflow after 10 extra iterations, 27 min, hold total -0.9 ns, 51 slew pins"
2026-12-25,363534d,mvm_top,base,5_2_route,func,,,,,39707,,,"run Y: violations after the 0th iteration (18,796 on M2); stopped by the end of the session"
2026-12-25,386712b,mvm_partition,base,6_final,func,24.9,0,5.1,0,0,,55,"rebuilt from an empty build folder: same routing and ECO as 233047c; SIGNOFF PASS, 27 checks, same figures; global routing stage 2 h 13 min"
2026-12-25,386712b,mvm_partition,narrow,5_2_route,func,,,,0,8,,,"detailed routing bounded at 30 iterations (four threads): 8 violations on M3 and M4 at the south-west corner of delta bank 2's macro"
2026-12-25,386712b,mvm_top,base,4_cts,func,-194.2,,-113.1,,,,,"rebuilt from an empty build folder: repeats run Y exactly (5,841 hold buffers, 469 delay buffers); 95 squares of 5 um over 80% full, 88 in the west strip"
2026-12-25,386712b,mvm_top,base,4_cts,func,-286.8,,-71.6,,,,,"not kept: one site of padding per side in detailed placement and the tree stage; registers' mean 1,209.5 ps (1,029.1), 7,880 hold buffers, 589 delay buffers; 71 squares over 80%"
2026-12-25,386712b,mvm_top,base,5_1_grt,func,9.7,,-20.6,0,,,,"rebuilt from an empty build folder: repeats run Y (hold total -0.94 ns, 51 slew pins); stage 39 min beside other runs"
2026-12-25,386712b,mvm_top,base,5_2_route,func,,,,,39707,,,"rebuild: 0th iteration of detailed routing (14 threads, 47 min), as run Y; stopped in the 1st iteration before any report"
2026-12-25,02a418b,mvm_top,base,5_2_route,func,,,,,8551,,,"detailed routing of the rebuilt routing stage (12 threads, report every iteration): 47,283 (0th, with rechecks), 19,059, 19,902, 11,102, 8,551 after the 4th; 8,538 of them in the west strip, 8,155 at x 15-25 um; stopped in the 5th (3 h 10 min)"
2026-12-25,649d36d,mvm_top,base,3_5_place_dp,,,,,,,,,"trial TOP_STRIP_SPREAD=1: west strip columns x 0-35 um 33-50% full (committed 9-66%), squares over 80% 63 -> 24"
2026-12-25,649d36d,mvm_top,base,4_cts,func,-120.5,,-93.0,,,,,"trial TOP_STRIP_SPREAD=1 (tree stage 12 threads): strip columns 42-62% full after the tree (run Y 22-75%), squares over 80% 40 (95); registers' mean 1,023.1 ps, 485 delay buffers, 7,944 hold buffers (5,841)"
2026-12-25,649d36d,mvm_partition,narrow,5_2_route,func,,,,0,1,,,"corner keep-out of 4 um beside the inner banks (three threads, 30 iterations): 9 violations by the 10th iteration, 1 from about the 13th (M3 at bank 2's bottom edge); sign-off FAIL: routing, drc and lvs from wires rewritten by the ECO's extraction (fixed in 68d51d2), electrical open (2 pins, worst 388.2 ps)"
2026-12-25,649d36d,mvm_top,base,5_1_grt,func,-33.8,,-111.4,0,,,,"trial TOP_STRIP_SPREAD=1 routing stage (12 threads, 87 min): hold total -56.3 ns (run Y -0.94 ns), 589 endpoints short of setup before repair (35), repair_design 3,517 s (681 s), 65 slew pins (51); not taken into the flow"
2026-12-25,9a94278,mvm_top,base,5_2_route,func,,,,,40056,,,"detailed routing bounded at its 0th iteration (14 threads, 39 min 19 s): 47,283 with rechecks, 40,056 in the report (29,243 west strip, 9,112 spine); ECO after it on extracted wires read setup -209.6 ps, hold -27.0 ps, 730 slew pins, put in 315 cells and its detailed routing stopped with DRT-1231 (85,941 at 50% of its 0th iteration); ECO then turned off (063de40)"
2026-12-25,063de40,mvm_top,base,6_final,func,-209.6,-2024.5,-27.6,,40056,,,"first routed top to GDS (fill, final, GDS 7 min; 6 dangling ties taken out before fill): 697 pins over the slew limit, hold total -0.82 ns (155 endpoints), static IR 10.7 mV VDD / 9.7 mV VSS in the flow's report"
2026-12-25,063de40,mvm_top,base,signoff,func,-209.6,,-42.5,,4680,,,"whole sign-off run, both modes (61 min, -j 14): SIGNOFF FAIL, 16 pass, 13 fail (routing 36,937 router violations, drc 4,680 markers, lvs 2,064 shorts, slack, electrical 697 slew pins, clocks 222.9 ps, ir VSS 2.87%, macros, gatesim; structure, crossings, equiv, rtl on missing configuration entries, which pass after 63f66e7 and 7a30df9); power 494.9 mW"
2026-12-25,063de40,mvm_top,base,flat,func,-544.0,-14672.3,-96.3,,,,,"flat timing on final netlists and SPEF of both levels: setup worst at SS (scan_in to a partition SI pin, cut only at the partition pin), hold worst at FF (res_tready to result FIFO skid, total -46.8 ns); shift setup met; IR split VDD 2.18%, VSS 3.22% (fails 3%)"
2026-12-26,771cfc0,mvm_top,base,4_cts,func,-55.0,,-64.2,0,,,,"run c3, second clock distribution (without the later zone trim, trunk protection and anchor change), new grid, strip spread: tree stage 45 min; clk_core mean 616.5 ps SS / 377.8 ps FF on its global routes, zones within 21 ps, partitions +23 / +52 ps; 6,426 hold cells; figures after the second balance, before the routing stage"
2026-12-26,771cfc0,mvm_top,base,5_1_grt,func,-85.0,-166.7,-6.95,0,,,,"run c3 routing stage (54 min): global routing without overflow; 2,154 repair buffers; 148 pins over the slew limit; clk_core means within 2 ps of the tree stage's; worst setup on lane 7's skid registers placed in channel c1"
2026-12-26,771cfc0,mvm_top,base,4_cts,func,-112.8,,-97.2,,,,,"run c5: c3's floorplan, placement with the strip-bound anchors (all 72 lane 7 skid registers in the strip), zone trim up to the partitions stopped after 3 passes at +14.6 ps; figures after the second balance"
2026-12-26,e0bc953,mvm_partition,narrow,6_final,func,,,,0,0,,,"narrowed partition rebuilt with the current flow (4 threads, 2 h): global-routing stage 16 min (445 hold buffers), detailed routing to 0 violations in 1 h 20 min; sign-off of clean clone 1332fd7 failed only design (fixed in 443f837) and a stale pending row"
2026-12-26,771cfc0,mvm_top,base,5_1_grt,func,17.1,0,-1.25,0,,,,"run c5 routing stage (54 min, 4 threads): no violating setup endpoint, hold -1.25 ps (7 endpoints), 57 slew pins, 6,716 hold cells; clk_core spread over all registers of both levels 50.3 ps SS / 60.2 ps FF on global routes, mean 664 ps SS; clk_fab spread 73.5 ps SS"
2026-12-26,771cfc0,mvm_top,base,5_2_route,func,,,,,40519,,,"run c3 detailed routing with the router's own iterations (8 threads): 0th iteration 40,519 violations after about 80 min; later iterations in runs/mvm_top_base_clock.rst"
2026-12-26,c563197,mvm_partition,base,6_final,func,28.3,,7.8,0,0,6041,,"rebuilt from the RTL of c563197 (head-table port, checks in shift), six threads, 64 min from synthesis: global-routing stage 17 min 30 s (623 hold buffers), detailed routing 32 min 45 s to 0 violations; sign-off SIGNOFF PASS, 28 checks (figures of the sign-off run)"
2026-12-26,c563197,mvm_partition,narrow,6_final,func,25.2,,2.2,0,0,6016,,"same RTL, six threads, 58 min, 0 router violations; sign-off FAIL on clocks only: 64.5 ps at TT on 8 flops of write_word_q, whose leaf buffer stood 30 um from them"
2026-12-26,832cb01,mvm_partition,narrow,6_final,func,25.2,,-15.5,0,0,6016,,"detailed routing again with the clock ECO after it: two leaf buffers moved to their flops, incremental routing 100 -> 0 violations; sign-off FAIL on slack only: hold -15.5 ps at FF on one scan path (write_word_q[14] to [8] SI); clocks pass"
2026-12-26,b67068c,mvm_top,base,4_cts,func,,,,,,,,"tree stage stopped after 35 min with ODB-0373: the second balance hung the partitions' feeds on dont-touch trunk nets (fixed in 832cb01)"
2026-12-26,832cb01,mvm_top,base,4_cts,func,-146.5,,-97.4,,,,,"tree stage 41 min, six threads: 5,998 hold buffers, 156 clock delay buffers, partitions 5.4 ps after the top's mean over both corners; figures after the second balance"
2026-12-26,832cb01,mvm_top,base,5_1_grt,func,-132.2,-552.8,,0,,,,"routing stage 50 min: worst setup on the reset window's paths (fab_resample_1_n); 6 hold pins, 326 slew pins (159 scan enable pins); clk_core 619.6 ps mean at SS, 52.2 / 72.8 ps spread at SS / FF, clk_fab spread 49.1 ps at SS"
2026-12-26,832cb01,mvm_top,base,5_2_route,func,,,,,41680,,,"detailed routing bounded at its 0th iteration on the command line (twelve threads, 36 min): 41,680 violations; fill, final report and GDS 6 min"
2026-12-26,a87805a,mvm_partition,base,5_2_route,func,,,,,0,,,"committed flow with the hold repair after the clock ECO, routing stage again from 5_1_grt in a scratch folder (six threads, 37 min): clock ECO worst 42.8 ps at SS, nothing moved; 5_2_route.odb checksum d7c12fed as the recorded layout's"
2026-12-26,a87805a,mvm_partition,narrow,6_final,func,25.2,,3.9,0,0,6018,,"routing stage again from 5_1_grt (six threads, 71 min): same first routing and clock ECO moves, then hold repaired again on the extracted wires (20 endpoints below 10 ps, worst -14.5 ps at FF; 13 cells), incremental routing 123 -> 0; SIGNOFF PASS, 28 checks (figures of the sign-off run, hold at FF)"
2026-12-26,832cb01,mvm_top,base,6_final,func,,,,,,,,"top scan shift simulation on the recorded layout with the base partition's: all 70 chains pass, 118,216 bits, 0 wrong (76 min)"
