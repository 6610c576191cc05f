# Kumasi-MVM

Kumasi-MVM is the multi-version tuple materializer of an HTAP database
accelerator, hardened on ASAP7 at 900 MHz. For each row that the column
scanner sends on one of eight AXI4-Stream request lanes, it walks the row's
version chain from newest to oldest and returns the version that the lane's
snapshot can see, byte-merged onto the base value, in request order. The
transaction engine writes versions and chain heads through one 160-bit insert
stream, and a 544-bit clk_fab bus crosses the block through exactly two
register stages.

The block has two levels: `mvm_partition` (one walk pipeline with seven SRAM
macros, hardened once and placed eight times) and `mvm_top` (lane staging,
result FIFOs, insert stream, pass-through and the eight partitions, 56 macros).

![Partition, base outline, routed](runs/mvm_partition_base_routed.png)

*mvm_partition, base outline, routed to GDS with the flow of commit b67068c (SIGNOFF PASS, runs/mvm_head_port_relayout.rst section 2); picture by scripts/layout_png.py from its 6_final.gds. The memories are the dark blocks, and most of the rest of the picture is metal fill.*

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Figures on SRAM paths, power and IR drop rest on the kit's
typical-only memory views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, random slots | at least 7,920 rows per 1,000 cycles | 7,983.7 | `signoff --only design,bench`, bench run workload, commit b058c21 |
| Throughput, slots in sequence | at least 7,920 | 8,000.0 | bench run workload_seq, same run |
| Testbench | every run passes | 12 of 12 runs pass (17.9 s), among them the head-write storm in ordering and scan_session; on the RTL of commit af758c0 both fail | `signoff --only lock,design,bench`, commit c563197, runs/mvm_head_port_relayout.rst section 1 |
| Coverage | 90% of lines and branches | 100% (603 lines, 211 branches) | `signoff --only coverage`, commit b67068c |
| Mutants, top configuration | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | `signoff --only mutants`, commit c563197 |
| Mutants, partition configuration | same | 100% (30 of 30), 100% (20 of 20) | partition sign-off run, commit b67068c |
| Partition cells | about 23,000 (limit 46,000 x 1.5) | 29,766 synthesized, 37,473 routed (base) | partition build and sign-off run, commit b67068c |
| Partition utilization | 51% at the floorplan | 50.0% after detailed placement, 55% routed | `make partition-place` and the flow's final report |
| Narrowed partition utilization | near 54% at the floorplan | 53% (core 192.240 x 116.640 um) | `make partition-finish OUTLINE=narrow`, commit 96304f9, runs/mvm_narrow_outline.rst |
| Sign-off, narrowed partition | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass, slack fails: hold -15.5 ps at FF on one scan path (write_word_q[14] to write_word_q[8] SI) after the clock ECO that took the clock slew from 64.5 ps (8 pins at TT, the first layout's only miss) to within 60 ps; setup +25.2 ps, routing, drc and lvs clean, power 57.06 mW, die 23,095 um2; listed in signoff/pending | `signoff run signoff/mvm_partition.toml -D outline=narrow --record`, layout of the flow of commit 832cb01, runs/mvm_head_port_relayout.rst section 3 |
| Pin comparison of the outlines | north, south and west pins kept, east pins in order | pass on trial floorplans of both tops; the broken cases fail | `scripts/compare_pins.py`, runs/mvm_narrow_outline.rst section 3 |
| Partition setup, func | no negative slack at SS | +28.3 ps (SS), +198.1 ps (TT), +241.2 ps (FF) | base partition sign-off, commit b67068c, runs/mvm_head_port_relayout.rst section 2 |
| Partition hold | no negative slack at SS and FF | +28.5 ps (SS), +18.8 ps (TT), +7.8 ps (FF) | same run |
| Partition clock slew | at most 60 ps at TT | 40.2 ps | same run |
| Partition IR drop | 1% (the partition's share of 3%) | 0.40% (VDD), 0.35% (VSS) | same run |
| Partition slew limit | Liberty's 320 ps | no pin over | same run |
| Partition DRC, LVS | clean | clean | same run |
| Partition SLVT share | at most 25% | 0% of the synthesized netlist; 0% of the routed one (37,473 cells) | `scripts/check_slvt.py` on the base partition's netlists, commit b67068c |
| Partition scan | 8 chains, shift through every chain | 4 x 983 and 4 x 982 flops, passes on the routed base partition | `scripts/scan_shift_sim.sh` on the base layout of commit b67068c |
| Top own cells | about 16,000 (limit 32,000 x 1.5) | 29,525 synthesized (19.0% SLVT) | top synthesis, commit b67068c |
| Top SLVT share | at most 25% | 17.5% of the synthesized netlist (5,169 of 29,595 cells); 8.8% of the routed one (4,758 of 54,373 cells) | `make check-slvt-synth`, CI dry run of commit 833b402; `scripts/check_slvt.py` on the final netlists, runs/mvm_top_base_route.rst 6.21 |
| Top clk_core WNS at placement, SS | within about 5% (-55 ps) | +24.9 ps after repair (clk_fab +153.6 ps), with views of an earlier partition placement | `make top-place`, commit b5b8246 |
| Top timing after the clock tree | no negative slack | run c3: setup +26.0 ps, hold +5.6 ps after the tree stage's repair (placement parasitics, early views), 6,426 hold cells (previous flow: 8,045); after the second balance on global routes and final views, setup -55.0 ps and hold -64.2 ps before the routing stage (previous flow: -194.2 ps, -113.1 ps); run c5, with the zone trim up to the partitions: -112.8 ps and -97.2 ps there, repaired by the routing stage (row below) | runs c3 and c5, runs/mvm_top_base_clock.rst section 3 |
| Top clock latency and skew | clk_core latency at most about 600 ps at SS; skew at most about 60 ps at SS and FF across top and partition registers, same for clk_fab | run c5: clk_core registers of both levels within 50.3 ps (SS) and 60.2 ps (FF); mean 664.2 ps (SS), 408.9 ps (FF), against 1,075 ps and 785 ps on the first routed top; partitions 19 ps before (SS) and 25 ps after (FF) the top's mean; clk_fab spread 73.5 ps (SS, misses) and 41.8 ps (FF); the means moved under 2 ps between the tree stage's and the routing stage's routes (run c3) | `scripts/top_clock_report.tcl` on the routing stage databases of runs c3 and c5 (flow of commit 771cfc0; global routes, final views), runs/mvm_top_base_clock.rst section 3; extracted figures not measured yet |
| Top routing | M2 to M7, no overflow, clean | run c5: global routing without overflow; routing stage setup +17.1 ps, hold -1.25 ps (7 endpoints), 57 pins over the slew limit at global-routing parasitics. Run c3 (before the anchor change): detailed routing with the router's own iterations at eight threads, 40,519 violations after its 0th iteration (about 80 min, as many as the first routed top's), still in its 1st iteration when these records were written. First routed top (flow of commit 063de40): bounded at its 0th iteration, 40,056 violations | runs c3 and c5, runs/mvm_top_base_clock.rst section 3; first routed top, runs/mvm_top_base_route.rst section 6.21 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +28.3 ps, hold +7.8 ps, clock slew 40.2 ps, routing, drc and lvs clean, no slew pin over, IR 0.40% (VDD) and 0.35% (VSS), power 57.04 mW, on the layout built from the RTL of commit c563197 (64 min at six threads, 0 router violations) | `signoff run signoff/mvm_partition.toml --record`, commit b67068c, runs/mvm_head_port_relayout.rst section 2 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 16 checks pass (bench, coverage, mutants, power, sdc, constrained, exceptions, levels and others); 13 fail: routing (36,937 router violations), drc (4,680 markers), lvs (2,064 shorts), slack (setup -209.6 ps at SS, hold -42.5 ps at FF), electrical (697 slew pins at SS), clocks (clock slew 222.9 ps on 4 pins), ir (VSS 2.87%), macros, gatesim, and four that the configuration then fixed (structure, crossings, equiv, rtl); a second whole run with the entries of commits 63f66e7 and 7a30df9: SIGNOFF FAIL, 20 pass, 9 fail, same figures; gatesim then passes (22 of 22) on the same layout with the partition's assertions waiting for the first reset (`--only design,bench,gatesim`, commit 443f837) | `signoff run signoff/mvm_top.toml --record`, clean clones of commits 063de40 and 7a30df9 with the layout of the flow of 063de40, runs/mvm_top_base_route.rst section 6.21; misses in signoff/pending |
| Top power | measured on the workload (no limit) | 494.9 mW with the eight partitions at 57.22 mW each | same sign-off run |
| IR drop, both levels added | at most 3% per rail | first routed top: VDD 2.18% (0.40% + 1.78%), VSS 3.22% (0.35% + 2.87%): VSS misses. The grid of commit 71f2e5d (M3 stitches, M5 offset by query) reads VSS 1.12% and VDD 1.20% at the top in an estimate on that layout | `scripts/check_ir_split.py` on the two levels' sign-off reports, runs/mvm_top_base_route.rst 6.21; estimate by analyze_power_grid, runs/mvm_top_base_clock.rst section 5 |
| Flat timing across the levels | no negative slack | func: setup -209.6 ps at SS (a lane path through channel repeaters), hold -15.1 ps at SS and -96.3 ps at FF (total -46.8 ns); shift: setup met, hold as func. The scan_in false path is set at the 64 chain-head SI pins that the partitions' scan_in pins reach (checked back to scan_en at 0), which took the func SS setup from -544.0 ps | `scripts/flat_timing.sh` (commit b60c6e8) on the final netlists and SPEF of the first routed top, runs/mvm_top_base_route.rst 6.21 |
| Top scan | 70 chains, shift through every chain | all 70 chains pass on the routed top with its eight partitions at gate level (4 x 2,489 and 2 x 549 top flops, 64 partition chains of 982 or 983); with chain 65 cut, chain 65 alone fails | `scripts/top_scan_shift_sim.sh`, section 6.21 |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
design-review table (`doc/design_review.rst`), the Murphi protocol models
(`make model`, `doc/protocol_models.rst`), the full-size RTL of both levels,
the reference model and the top-level testbench, whose directed phases now
catch every drawn mutant of both configurations. The partition was taken
from RTL to GDS and signed off once, on the layout of commit e5c4e29
(`signoff run signoff/mvm_partition.toml --record`: SIGNOFF PASS, 27
checks), after a slew margin at global route had cleared 95 scan enable
pins over the slew limit (runs/mvm_partition_base_route.rst, section 5).
The layout that `make` builds now is a different one (below). The
partition's views for the top (LEF and Liberty at three corners, one
session each) are written by the top's flow, early ones from the
clock-tree database and final ones from the routed database and its
SPEF.

Open: the top's closure. The first routed top (flow of commit 063de40,
detailed routing bounded at its 0th iteration) failed its sign-off on
routing, drc, lvs, slack, electrical, clocks, ir and macros
(runs/mvm_top_base_route.rst 6.21, signoff/pending). Its clock reached the
registers about 1,075 ps after the pin and moved by 65 to 135 ps whenever
the design was routed again, which drove the hold cells, the west strip's
density and the flat hold miss. The top now has a second clock
distribution (doc/spec.rst 7.5, reviewed as DR-14 to DR-18): the clk_core
pin on the south edge, a fixed trunk of one buffer type with a double
rule whose wires cross the north partition row, and a balance at SS and
FF together. Its first run (c3) reached the registers at 618 ps at SS and
kept the clock's means within 2 ps through the routing stage's new route.
The flow of commit 771cfc0 (run c5) adds anchors that keep lane logic in
the west strip and a trim of the top's zones up to the partitions: at the
end of its routing stage every clk_core register of both levels lies
within 50.3 ps (SS) and 60.2 ps (FF), setup is met and hold is -1.25 ps
on global routes. The runs also carry a new power grid (VSS estimated at
1.12%), port buffers on scan_out[63:0], free test controls for slew
repair and the west strip spread. Detailed routing with the router's own
iterations ran on c3's database (40,519 violations after the 0th
iteration, as many as the first routed top's) and was started on c5's;
neither had finished when these records were written, so the new flow has
no routed top, GDS or sign-off run yet (runs/mvm_top_base_clock.rst).

Partition: signed off. The layout that `make` builds (flow of commit
233047c) gives SIGNOFF PASS with 27 checks from a clean clone of commit
a864e92: setup +24.9 ps, hold +5.1 ps, routing, drc and lvs clean, no
slew pin over the limit, power 57.2 mW (runs/mvm_partition_base_route.rst
section 14). The way there: the tree builder had moved all 16 walk
contexts' start clock gates to one point with the roots of their trees,
and the insert inputs' hold buffers crowded the pin edge (section 8);
commit a1e35d2 pads those cells after the tree, builds the tree without a
non-default rule and repairs slew at global route with a margin of 30,
and with the flow's own detailed-routing iterations the layout routes
clean in its 22nd iteration (sections 10 and 12). Its sign-off missed
setup by 5.2 ps on req_data[9] and req_data[10], which carried six hold
buffers each while their hold slack at FF was +115 ps (section 13).
flow/scripts/partition_eco.tcl now runs after detailed routing, in the
routing session: on the extracted wires it takes hold buffers off paths
below 20 ps of setup slack where hold keeps 30 ps at both corners (three
buffers here), routes the merged nets again, and the router ends with no
violation. Run in a session of its own, detailed routing of the routed
design routed every net again over its own wires (897,000 violations);
run before detailed routing, the route kept one violation; both are
recorded (section 14).

Narrowed outline: the outline files of both levels, the pin comparison
(`make compare-pins`, `compare-pins-bad`) and the narrowed partition are
done (runs/mvm_narrow_outline.rst). The narrowed partition of commit
4d80bd1 is routed with no violation and its sign-off run passes 26 checks
and fails one: 23 pins over the slew limit (worst 343.4 ps against 320 ps
at SS). A repair of slew on the
routed design (flow/scripts/eco_slew.tcl, not in the flow) was tried once
and made the router read 843,189 violations. With the flow of commit
a1e35d2 (slew margin 30) the flow's own final report read no pin over the
limit, on a trial layout whose detailed routing had been stopped after
eleven iterations with 79 violations (runs/mvm_partition_base_route.rst
section 9). Routed again with the flow's iterations, it held 5 to 9
violations from the 21st to the 52nd iteration and was stopped during the
53rd, 2 h 10 min in (section 11). With the committed flow and detailed
routing bounded at 30 iterations, the router ended with 8 violations, all
within 2 um of the south-west corner of delta bank 2's macro, where three
of bank 3's write data nets pass (runs/mvm_narrow_outline.rst section 7);
that layout has no sign-off run. A 4 um keep-out beside the inner banks'
corners brought the router to one violation (M3 at bank 2's bottom edge);
that layout's sign-off failed routing, drc and lvs, because the
partition's ECO had extracted parasitics in the routing session, which
rewrites the wires, and, changing nothing, did not route again before the
database was written. Both ECOs now extract a copy in a process of their
own (eco_extract.tcl, commit 68d51d2). Rebuilt with the current flow, the
narrowed partition routes with no violation and is signed off (SIGNOFF
PASS, 28 checks, clean clone of commit e0bc953, section 9). The narrowed
top has not run past its floorplan.

RTL freeze: the RTL is frozen at commit b6085ad (rtl/ and models/ as of
that commit). From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Known weaknesses

- The top's database reads a routing abstract of the partition whose M5
  obstruction is a routing obstruction of the top instead. The flow's final
  report deletes the top's routing obstructions before it writes the DEF,
  so the final DEF does not show that M5 is closed over the partitions.
- After the top's clock tree, hold repair adds 6,426 buffers (run c3),
  because the port budgets count from the registers' mean clock arrival
  and input min delays are 0; 4,955 of them stand in the west strip.
- The partitions' own tree scales less from SS to FF than the top's
  levels, so with delay cells alone their registers cannot meet the top's
  mean at both corners: 24 ps after it at SS and 52 ps at FF in run c3.
  The committed balance trims every clk_core zone up to the partitions'
  mean lateness (run c4: -14 ps at SS, +32 ps at FF, latency 654 ps at SS).
- One clock gate's tree in the west strip spans 210 um, since global
  placement's anchors put 28 of lane 7's result FIFO skid registers in the
  channel beside partition 5; the anchor change that keeps them in the
  strip (commit d0ea48d) has run through placement only in run c5.
- The spine's zone legs and clk_fab's legs still run along the spine and
  moved by up to 26 ps with the routing stage's route (DR-17).
- The placement and global-routing estimates take single-width M7 for
  clock wires, while the trunk has a double width rule, so the tree stage
  reads the trunk slower than the extracted wires will (DR-18).
- The SDC that a stage writes names the ports' reference register
  (at_mean_arrival) when it was read. The tree stage now reads it again
  after its second balance (section 6.16), but the routing stage's route
  moves the clock again, and the later stages keep the tree stage's
  register; sign-off names its own.
- Incremental global routing of many new cells at once stopped with
  GRT-0183 (heap underflow in 3D maze routing) in three trials, so the
  routing stage's hook adds its cells before the stage's full route
  (sections 6.13, 6.15).
- flow/scripts/drc_repair.tcl keeps the result of its last round even if
  that round left more violations than the one before. In its one trial
  on the base partition the first round ended with 28 violations,
  against 26 before it, so its rounds are off (DRC_REPAIR_ROUNDS = 0).
- The partition's worst hold slack is +5.1 ps (on scan paths). Flat timing
  across the hierarchy may read a block's hold a few ps worse than the
  block alone; on the final netlists its worst hold lies at the top's
  ports (runs/mvm_top_base_route.rst 6.21).
- partition_eco.tcl estimated each removed hold buffer's cost to hold at
  FF at 37 to 44 ps; sign-off read about 57 ps, because the merged net
  keeps the removed buffer's wire. Its 30 ps margin covered that here. Its
  detailed routing runs in the routing session only: the ECO cannot be
  run again on a saved routed database.
- The top's functional SDC sets a false path to the partitions' scan_in
  pins. `scripts/check_scan_in_func.sh` shows on the partition netlist that
  those ports reach only SI pins selected by scan_en. Flat timing sets the
  same false path at the chain heads' SI pins and checks each SE back to
  scan_en at 0; the top's own flow does not check that trace.
- The flat timing script holds every clock gate's SE pin at 0 in both
  modes, because OpenSTA passes no clock edge through an ICG whose SE is 1,
  so shift mode is timed with functional gating.
- The protocol models do not check starvation of a version write, and the
  pipeline model's ownership check, the message model's insert-order check
  and their internal consistency assertions have not been seen to fail
  (doc/protocol_models.rst).
- The partition's power and IR drop rest on the memories' Liberty and the
  specification's memory power figures.
- The partition's global-routing stage takes 2 h 13 min, nearly all of it
  in the resizer's hold repair (604 endpoints at the 15 ps margin, 1,188
  buffers at 5.75 s each, every one with an incremental global route), and
  its detailed routing about 1 h 30 min, so that a build from an empty
  build folder reaches the top's tree stage after about four hours
  (runs/mvm_partition_base_route.rst section 15). The misses come from
  the clock wire estimate of the repair after the tree (M5 figures, a
  median 7.6 ps early); the fix is on trial and not in the flow
  (runs/mvm_top_base_clock.rst section 6).
- The top's west strip is the most crowded part of the core, and
  detailed routing's violations stayed there (x 15 to 25 um) in the first
  routed top. The spread of the strip's cells is on again (run c3), since
  its trial had lost hold to the old trunk's new route, not to the spread
  (runs/mvm_top_base_clock.rst section 4).
- The top's ECO after detailed routing (top_eco.tcl) is off. On the
  routed top it put in 315 cells, and its own detailed routing stopped
  with DRT-1231, two routed flops' pins left without an access point next
  to new cells (runs/mvm_top_base_route.rst 6.21). In its trial on global
  routes it also left pins over the slew limit that it does not repair:
  the clock gates' test enables and the partitions' test_mode pins (held
  constant in both modes), one clock branch's tap inputs, and nets of its
  own buffers (section 6.18). It now keeps a site free beside each new
  cell and reroutes its neighbours' nets; that has not run.
- The clock gates' test enables (scan_en) were the top's worst slew pins
  at sign-off (1.785 ns at SS), because the repairs skip nets that the
  modes hold constant; the tree and routing stages now free the test
  controls for slew repair, and run c3's routing stage still read SE pins
  at 408 ps among its 148 slew pins. scan_out[63:0] now get port buffers
  (none missing in run c3).
- The top's scan stitch leaves a tie cell on a net that keeps a scan_out
  port's name where the port was tied directly; the fill stage takes such
  ties out (top_dangling_ties.tcl). Until then a netlist written from the
  database drives scan_out[69:64] twice in simulation.
- ORFS writes 6_final.odb before the final report extracts parasitics,
  and extract_parasitics rewrites the wires in its session. The ECOs
  extract a scratch copy in a process of their own for that reason
  (eco_extract.tcl); the flow's own final report is left as it is.

## Use

Tools the project needs: the `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout's Python module, Python 3,
and rumur (Debian package, for `make model` only).

| Command | What it does |
|---|---|
| `make ci` | the test command: everything that CI runs (`bash .ci/run` calls it), about 25 minutes |
| `make bench` | lock, design and bench checks of the top |
| `make mutants` | mutant check of the top's testbench |
| `make model` | both Murphi models and their failing variants |
| `make partition-gpl`, `partition-place`, `partition-cts`, `partition-route`, `partition-finish` | partition flow stages |
| `make partition-scan-sim`, `partition-scan-sim-bad` | scan shift through every partition chain, and the same with one chain cut (must fail) |
| `make top-scan-sim`, `top-scan-sim-bad` | scan shift through all 70 chains of the routed top with its partitions at gate level (about 100 minutes), and the same with top chain 65 cut (must fail) |
| `make views`, `partition-views`, `top-views` | hand-off views of both levels or of one (GDS, LEF, Liberty per corner in a session each, netlist, SDC per mode, sign-off's SPEF per corner) in build/views/OUTLINE; the level's sign-off run must be newer than its database |
| `make partition-check-floorplan` | floorplan targets of the placed partition |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-finish` | top flow stages |
| `make signoff` | for each outline, both levels to GDS, `signoff run` on each, both floorplan checks, both scan shift simulations and the other own checks, then the pin comparison; every step runs and any failure fails the target |
| `make coverage` | coverage check of the top's testbench |
| `make check-reset-x`, `check-reset-x-bad` | four-state Icarus reset simulation of mvm_top, and its bad input (must fail) |
| `make check-slvt-synth`, `check-slvt-final`, `check-slvt-bad` | SLVT share per level |
| `make check-ir-split`, `check-ir-split-bad` | partition and top IR drop added per rail, at most 3% |
| `make top-check-floorplan`, `top-check-floorplan-bad` | floorplan targets of the placed top |
| `make flat-timing`, `flat-timing-estimate`, `flat-timing-bad` | flat timing of both levels in sta |
| `make check-scan-in-func`, `check-scan-in-func-bad` | partition scan inputs reach only SI pins selected by scan_en, and the same asked of test_mode (must fail) |
| `make compare-pins`, `compare-pins-bad` | kept pins of the base and narrowed tops compared, and the same on broken cases (must fail) |
| `make compare-abstracts-bad` | the partition's final abstracts compared with early ones on broken cases (must fail); the top's flow runs scripts/compare_abstracts.sh on the real views |
| `OUTLINE=narrow` | on any flow or sign-off target, the narrowed outline |

The build folder is `build/`. Run records and layout pictures are in `runs/`.
