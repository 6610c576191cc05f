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
| Sign-off, narrowed partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +25.2 ps, hold +3.9 ps (FF), +22.0 ps (TT), +35.4 ps (SS), clock slew 50.1 ps, routing, drc and lvs clean, no slew pin over, IR 0.42% (VDD) and 0.44% (VSS), power 57.06 mW, die 23,095 um2 | `signoff run signoff/mvm_partition.toml -D outline=narrow --record`, layout of the flow of commit a87805a, runs/mvm_narrow_clock_eco_hold.rst section 3 |
| Pin comparison of the outlines | north, south and west pins kept, east pins in order | pass on trial floorplans of both tops; the broken cases fail | `scripts/compare_pins.py`, runs/mvm_narrow_outline.rst section 3 |
| Partition setup, func | no negative slack at SS | +28.3 ps (SS), +198.1 ps (TT), +241.2 ps (FF) | base partition sign-off, commit b67068c, runs/mvm_head_port_relayout.rst section 2 |
| Partition hold | no negative slack at SS and FF | +28.5 ps (SS), +18.8 ps (TT), +7.8 ps (FF) | same run |
| Partition clock slew | at most 60 ps at TT | 40.2 ps | same run |
| Partition IR drop | 1% (the partition's share of 3%) | 0.40% (VDD), 0.35% (VSS) | same run |
| Partition slew limit | Liberty's 320 ps | no pin over | same run |
| Partition DRC, LVS | clean | clean | same run |
| Partition SLVT share | at most 25% | 0% of the synthesized netlist; 0% of the routed one (37,473 cells base, 37,219 narrowed) | `scripts/check_slvt.py` on the partition's netlists, base of commit b67068c, narrowed of commit a87805a's flow |
| Partition scan | 8 chains, shift through every chain | 4 x 983 and 4 x 982 flops, passes on the routed partition of both outlines | `scripts/scan_shift_sim.sh` on the base layout of commit b67068c and the narrowed layout of commit a87805a's flow |
| Top own cells | about 16,000 (limit 32,000 x 1.5) | 29,525 synthesized (19.0% SLVT) | top synthesis, commit b67068c |
| Top SLVT share | at most 25% | 19.0% of the synthesized netlist (5,623 of 29,525 cells); 10.3% of the routed one (5,223 of 50,632 cells) | `scripts/check_slvt.py` on the top's netlists of commit 832cb01's flow |
| Top clk_core WNS at placement, SS | within about 5% (-55 ps) | not read on this run; +24.9 ps after repair on an earlier placement (commit b5b8246) | `make top-place`, commit b5b8246 |
| Top timing after the clock tree | no negative slack | setup -146.5 ps, hold -97.4 ps after the second balance, before the routing stage; 5,998 hold cells, 156 clock delay buffers | tree stage of commit 832cb01's flow, runs/mvm_head_port_relayout.rst section 4 |
| Top clock latency and skew | clk_core latency at most about 600 ps at SS; skew at most about 60 ps at SS and FF across top and partition registers, same for clk_fab | clk_core mean 619.6 ps (SS), 382.7 ps (FF); spread over both levels 52.2 ps (SS) and 72.8 ps (FF, misses: the partitions' registers 40 ps after the top's); clk_fab spread 49.1 ps (SS), 21.9 ps (FF); on global routes, extracted figures not measured | `scripts/top_clock_report.tcl` on the routing stage's database of commit 832cb01's flow, runs/mvm_head_port_relayout.rst section 4 |
| Top routing | M2 to M7, no overflow, clean | global routing without overflow; detailed routing bounded at its 0th iteration: 41,680 router violations (36 min, twelve threads); the router's own iterations have not been run to their end on the top | commit 832cb01's flow, runs/mvm_head_port_relayout.rst section 4 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +28.3 ps, hold +7.8 ps, clock slew 40.2 ps, routing, drc and lvs clean, no slew pin over, IR 0.40% (VDD) and 0.35% (VSS), power 57.04 mW, on the layout built from the RTL of commit c563197 (64 min at six threads, 0 router violations) | `signoff run signoff/mvm_partition.toml --record`, commit b67068c, runs/mvm_head_port_relayout.rst section 2 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass (among them equiv with scan_out[63:0] compared, crossings, power, levels, goals); open in signoff/pending: routing (29,950 router violations, detailed routing bounded at its 0th iteration), drc (5,485 markers), lvs (1,945 shorts), slack (setup -116.3 ps and removal -107.1 ps on the reset window, four top paths to -74.8 ps, input ports to -3.7 ps of hold at FF), electrical (936 slew pins at SS), clocks (60.6 ps on 1 pin), macros; failed: ir (a stale pending row; the drop now passes) and gatesim (a check armed by a power-up reset glitch, 24 of 24 after the testbench change of commit bfd9a9d, `--only design,bench,gatesim`) | `signoff run signoff/mvm_top.toml --record`, layout of commit 832cb01's flow, runs/mvm_head_port_relayout.rst section 7 |
| Top power | measured on the workload (no limit) | 492.4 mW (estimate, typical-only memory views) | same sign-off run |
| IR drop, both levels added | at most 3% per rail | top VDD 1.20%, VSS 1.12% (its 2% share met); with the partition's 0.40% and 0.35%, VDD 1.60% and VSS 1.47% | top and partition sign-off runs of commit 832cb01's flow |
| Flat timing across the levels | no negative slack | func: setup -116.3 ps at SS (reset window; lane 7 path -74.8 ps as at the top's sign-off), hold -120.2 ps at SS and -78.5 ps at FF (reset window; otherwise -3.0 ps at FF on fab_in_data[128]); the crossings between the levels hold +544.1 ps (into) and +691.7 ps (out) of setup and +19.8 ps and +13.5 ps of hold at FF; shift: setup met, hold -79.8 ps (reset bypass) | `scripts/flat_timing.sh` on the final netlists and SPEF of both levels, layouts of commit 832cb01's flow, runs/mvm_head_port_relayout.rst section 5 |
| Top scan | 70 chains, shift through every chain | pass: all 70 chains (the top's 4 x 2,489 and 2 x 549 flops, the partitions' 32 x 983 and 32 x 982) with the eight partitions at gate level, 118,216 bits checked, 0 wrong (76 min) | `scripts/top_scan_shift_sim.sh` on the top's layout of commit 832cb01's flow and the base partition's, runs/mvm_narrow_clock_eco_hold.rst section 4 |

## State

The figures in the table come from the runs that each row names. The
layouts of both levels were built from the RTL of commit c563197. The top
was built with the flow of commit 832cb01, and the base partition and the
top's stages up to its tree from the working tree of the commits just
before it, whose content equals it for those stages. The narrowed
partition's routing stage ran with the flow of commit a87805a, which
repairs hold after the clock ECO; on the base partition that flow writes
the same routed database (runs/mvm_narrow_clock_eco_hold.rst section 5).

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
integration notes (`doc/integration.rst`), the design-review table
(`doc/design_review.rst`), the Murphi protocol models (`make model`,
`doc/protocol_models.rst`), the full-size RTL of both levels, the reference
model and the top-level testbench (12 runs), whose directed phases catch
every drawn mutant of both configurations. The RTL was frozen at commit
b6085ad and changed once since, at commit c563197, for two defects that
the testbench shows failing before the change: head-table reads starved by
back-to-back head writes, and the assertions firing in a shift session
(runs/mvm_head_port_relayout.rst section 1).

Partition: both outlines are signed off (SIGNOFF PASS, 28 checks each).
In the narrowed outline the clock ECO after detailed routing moves two
leaf buffers for clock slew and then repairs hold again
(runs/mvm_narrow_clock_eco_hold.rst). The hand-off views of both
outlines' partitions were written from their signed-off layouts
(`make partition-views`, 11 files each in build/views/OUTLINE).

Top: routed to GDS and through a whole sign-off run, and not signed off.
Its detailed routing was bounded at the 0th iteration (41,680 router
violations), so routing, drc and lvs fail. The reset window of Interface
9.2 and 9.3 is now constrained as stated and missed (setup -116.3 ps,
removal -107.1 ps); besides it, four top paths miss setup by up to 74.8 ps
through long wires of the unfinished routing, and input ports miss hold at
FF by up to 3.7 ps. Clock slew misses on one pin (60.6 ps), 936
pins miss the slew limit at SS, and static IR drop passes (VDD 1.20%, VSS
1.12%). Every miss stands in signoff/pending (sections 4 to 7). The top's
scan shift simulation passes on this layout (all 70 chains,
runs/mvm_narrow_clock_eco_hold.rst section 4), and its hand-off views
were written from it (`make top-views`, 12 files in build/views/base).
The narrowed top has not run past its floorplan.

![Top, base outline, routed](runs/mvm_top_base_routed.png)

*mvm_top, base outline, at GDS with detailed routing bounded at its 0th
iteration (flow of commit 832cb01; picture by scripts/layout_png.py from
its 6_final.gds): the eight partitions in two rows of four about the
spine, the west strip with the lane logic at the left and the east strip
with the insert stage at the right. Most of the picture is metal fill.*

## Known weaknesses

- The top's database reads a routing abstract of the partition whose M5
  obstruction is a routing obstruction of the top instead. The flow's final
  report deletes the top's routing obstructions before it writes the DEF,
  so the final DEF does not show that M5 is closed over the partitions.
- After the top's clock tree, hold repair adds 5,998 buffers (top of
  commit 832cb01's flow), because the port budgets count from the
  registers' mean clock arrival and input min delays are 0.
- The partitions' own tree scales less from SS to FF than the top's
  levels, so with delay cells alone their registers cannot meet the top's
  mean at both corners: 7 ps after it at SS and 40 ps at FF on the routing
  stage's global routes (runs/mvm_head_port_relayout.rst section 4).
- The top's reset window (Interface 9.2 and 9.3) is constrained but not
  met: the synchronizer's clear-to-output arc and the test-mode bypass
  gates take about 105 ps of the 200 ps, and rst_fab_n enters on the north
  edge, 120 um from its synchronizer (runs/mvm_head_port_relayout.rst
  section 6).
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
- The base partition's worst hold slack is +7.8 ps (at FF, on req_data),
  the narrowed partition's +3.9 ps (at FF, on a memory address pin, which
  the clock ECO's own extraction read at 10 ps or more after its repair).
  Flat timing across the hierarchy may read a block's hold a few ps worse
  than the block alone.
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
- The partition's global-routing stage took 17 min 30 s in the base
  build of this RTL (623 hold buffers, six threads); an earlier build had
  taken 2 h 13 min in the resizer's hold repair (runs/mvm_top_base_clock.rst
  section 6), which was not seen again and whose cause was not examined
  further.
- The top's detailed routing has never converged. Its recorded layout is
  bounded at the 0th iteration (41,680 violations) and ran at twelve
  threads, both set on the command line. The committed flow runs the
  router's own iterations at six threads, so `make` builds a different
  routed top, and it has not been run to its end on the top.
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
- Slew is the top's largest electrical miss: 936 pins over the limit at SS
  at sign-off (worst 910 ps at a channel repeater's input). The routing
  stage's report read 326, of them 159 scan enable pins of the result and
  pass-through registers; repair at global routing uses a 20% margin and
  the extracted wires come out slower (runs/mvm_head_port_relayout.rst
  sections 4 and 7).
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
