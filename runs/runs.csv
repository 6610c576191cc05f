date,commit,level,outline,stage,sdc,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
2026-12-22,7bb770f,mvm_partition,base,synth,,,,,,,4314,,"first synthesis: 32,523 cells, 8,025 flops, 7 macros (RTL before the tag array and queue rework)"
2026-12-22,9326069,mvm_partition,base,synth,,,,,,,4314,,"29,726 cells, 7,859 flops (all SDFHx1 after the swap), 68 ICG, 7 macros"
2026-12-22,9326069,mvm_partition,base,3_place,flow,-2.0,-27.9,10.5,,,5142,50.2,"worst: scan_en fan-out to 7,900 SE pins, timed at 1.111 ns only under the flow SDC"
2026-12-22,9326069,mvm_partition,base,3_place,func,263.8,0,10.5,,,5142,50.2,"worst: request queue count to a clock-gate enable, 770 ps arrival"
2026-12-22,9326069,mvm_partition,base,3_place,shift,3836,0,10.5,,,5142,50.2,"10 ns shift clock"
