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

*mvm_partition routed to GDS (layout of the flow of commit 233047c, SIGNOFF PASS from a clean clone of commit a864e92, built again and signed off with the same figures from a clean clone of commit 386712b; picture by scripts/layout_png.py from its 6_final.gds): four delta banks along the
north edge with their pins facing the context array, the reorder and base
stashes in the south corners below the outer banks, and the head table
over a channel without rows just east of the lane pins. Most of the
picture is metal fill.*

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Figures on SRAM paths, power and IR drop rest on the kit's
typical-only memory views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, random slots | at least 7,920 rows per 1,000 cycles | 7,983.7 | `signoff --only design,bench`, bench run workload, commit b058c21 |
| Throughput, slots in sequence | at least 7,920 | 8,000.0 | bench run workload_seq, same run |
| Testbench | every run passes | 11 of 11 runs pass (13.5 s) | `signoff --only design,bench`, commit 288991a |
| Coverage | 90% of lines and branches | 100% (562 lines, 191 branches) | `signoff --only coverage`, commit 288991a |
| Mutants, top configuration | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | `signoff --only mutants`, commit 288991a |
| Mutants, partition configuration | same | 100% (30 of 30), 100% (20 of 20) | `signoff --only mutants`, commit 288991a |
| Partition cells | about 23,000 (limit 46,000 x 1.5) | 29,719 synthesized, 38,343 routed | whole partition run, commit e5c4e29 |
| Partition utilization | 51% at the floorplan | 50.0% after detailed placement, 55% routed | `make partition-place` and the flow's final report |
| Narrowed partition utilization | near 54% at the floorplan | 53% (core 192.240 x 116.640 um) | `make partition-finish OUTLINE=narrow`, commit 96304f9, runs/mvm_narrow_outline.rst |
| Sign-off, narrowed partition | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, electrical fails on slew (23 pins over 320 ps at SS, worst 343.4 ps; 26 at FF, worst 354.5 ps); drc, lvs, setup +103.0 ps and hold +9.8 ps pass (signoff/pending). With a 4 um keep-out beside the inner banks' corners (flow of commit 649d36d) detailed routing ends its 30 iterations with 1 violation (M3, bank 2's bottom edge); that layout's sign-off failed routing, drc and lvs because the ECO's extraction had rewritten its wires (fixed in commit 68d51d2, not rebuilt) and read 2 pins over the slew limit | `signoff run signoff/mvm_partition.toml -D outline=narrow --record`, layout built with the partition flow of commit 4d80bd1, runs/mvm_narrow_outline.rst sections 4 and 7; keep-out layout and its sign-off run (clean clone of commit 649d36d), section 8 |
| Pin comparison of the outlines | north, south and west pins kept, east pins in order | pass on trial floorplans of both tops; the broken cases fail | `scripts/compare_pins.py`, runs/mvm_narrow_outline.rst section 3 |
| Partition setup, func | no negative slack at SS | +24.9 ps (SS), +141.4 ps (TT), +204.7 ps (FF) | sign-off of the layout of commit 233047c, clean clone of commit a864e92 |
| Partition hold | no negative slack at SS and FF | +32.2 ps (SS), +16.6 ps (TT), +5.1 ps (FF) | same run |
| Partition clock slew | at most 60 ps at TT | 35.4 ps | same run |
| Partition IR drop | 1% (the partition's share of 3%) | 0.40% (VDD), 0.35% (VSS) | same run |
| Partition slew limit | Liberty's 320 ps | no pin over | same run |
| Partition DRC, LVS | clean | clean | same run |
| Partition SLVT share | at most 25% | 0% | `scripts/check_slvt.py` on the synthesized netlist |
| Partition scan | 8 chains, shift through every chain | 8 x 982 flops, passes on the routed netlist of e5c4e29 | `make partition-scan-sim` |
| Top own cells | about 16,000 (limit 32,000 x 1.5) | 29,619 | top synthesis |
| Top SLVT share | at most 25% | 17.5% of the synthesized netlist (5,169 of 29,595 cells) | `make check-slvt-synth`, CI dry run of commit 833b402 |
| Top clk_core WNS at placement, SS | within about 5% (-55 ps) | +24.9 ps after repair (clk_fab +153.6 ps), with views of an earlier partition placement | `make top-place`, commit b5b8246 |
| Top timing after the clock tree | no negative slack | setup -3.2 ps, hold +6.7 ps after the tree stage's repair (placement parasitics, early views), 5,841 hold buffers; the second balance on routed wires then brings clk_core's zones within 35 ps and the partitions within 8 ps of their target, and reads setup -194.2 ps and hold -113.1 ps before the routing stage | tree stage of the flow of commit 363534d (run Y; final views of the signed-off partition), runs/mvm_top_base_route.rst sections 6.13, 6.16; repeated exactly on the rebuild of commit 386712b (6.17) |
| Top routing | M2 to M7, no overflow | global routing without overflow after 10 extra iterations; routing stage 27 min (repair_design 681 s); setup +9.7 ps, hold -20.6 ps (total -0.9 ns) at global-routing parasitics; 51 pins over the slew limit; detailed routing (12 threads): 47,283, 19,059, 19,902, 11,102 and 8,551 violations after its 0th to 4th iterations, 8,538 of the last in the west strip and 8,155 at x 15 to 25 um, where the strip's columns are 69% to 78% full; stopped in the 5th iteration after 3 h 10 min, no routed layout | tree and routing stages of the flow of commit 363534d (run Y of runs/mvm_top_base_route.rst section 6.16, rebuilt with commit 386712b, 6.17); detailed routing with the flow of commit 02a418b, section 6.19 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +24.9 ps, hold +5.1 ps, routing, drc and lvs clean, no slew over, power 57.2 mW (layout of the flow of commit 233047c, with the ECO after detailed routing) | `signoff run signoff/mvm_partition.toml --record`, clean clone of commit a864e92, runs/mvm_partition_base_route.rst section 14; repeated on a rebuild from an empty build folder, clean clone of commit 386712b (section 15) |
| Sign-off, top | SIGNOFF PASS | not run (the top is not routed) | signoff/pending |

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

Open: the top from its detailed routing on. The top reads early views of
the partition (from its clock-tree database) up to its placement and
the final views (from the routed partition) from the end of its tree
stage on (flow/mvm_top/config.mk). Earlier runs (v2, v3) met timing on the
placement estimate after the tree, but at global-routing parasitics
clk_core arrived 190 to 415 ps later and its zones spread over 223 ps
(runs/mvm_top_base_route.rst 6.7); upper clock layers, a heavier clock
estimate and a balance inside the tree stage were tried and not kept
(6.9 to 6.11). Clock gates are zoned and placed at their registers, and
the tree stage ends with a second balance on global-routed clock wires
and the final views' insertion (top_grt_balance.tcl, 6.12). That balance
had kept the first balance's target when the flow ran both in one
session; fixed in commit 744c403, the committed flow's tree stage brings
clk_core's zones within 35 ps and the partitions within 8 ps of their
target (6.13). The routing stage now repairs the nets that the tree
stage's routes show too slow and puts hold cells at the endpoints short
of hold before it routes (top_grt_repair.tcl), which cut its
repair_design from 74 to 12 minutes (6.13, 6.14). The SDC that the tree
stage wrote named the ports' reference register before the second
balance, so the routing stage repaired the ports against a register that
the balance had moved, and ended with hold at -150.8 ps (total -76.2 ns);
with the SDC read again when the balance ends, the stage ends with setup
at +9.7 ps, hold at -20.6 ps (total -0.9 ns) and 51 pins over the slew
limit at global-routing parasitics, without overflow (6.16). The stage's
own global route still moves the zones' clock against the routes that
the balance used (the lane zones 117 to 135 ps later in the first run,
6.14), and the clock is balanced at SS with delay cells, so that at FF
the zones spread over 100 ps (68 ps at SS, 6.13). Detailed routing of
the first run's database was stopped in its 1st iteration (41,424
violations after the 0th, nearly all on M2 to M5 in the channels); that
of the new one read 39,707 after its 0th iteration and ended with the
session. Built again from an empty build folder with the flow of commit
386712b, the tree and routing stages repeated those figures exactly
(setup +9.7 ps, hold -20.6 ps, total -0.94 ns, 51 slew pins at the end
of the routing stage). After the tree the west strip holds 88 of the 95
squares of 5 um that are over 80% full; a one-site cell padding cut them
but slowed the clock by 180 ps and was not kept (6.17). Detailed routing
of that database, run again with a report after every iteration, located
the violations: after its 4th iteration 8,538 of 8,551 lay in the west
strip, 8,155 of them at x 15 to 25 um, where the strip's columns are 69%
to 78% full; it was stopped in its 5th iteration (6.19). A spreading of
the strip's cells before detailed placement (top_strip_spread.tcl,
TOP_STRIP_SPREAD, off in the committed flow) left the strip's columns
42% to 62% full after the tree, with 40 squares over 80% instead of 95,
the clock as before and the tree stage's setup and hold better, but
2,103 more hold buffers; its routing stage then ended with setup at
-33.8 ps and hold at -111.4 ps (total -56.3 ns) against run Y's +9.7 ps
and -20.6 ps, so it is not taken into the flow (6.20). An ECO after detailed routing
(top_eco.tcl, in the routing session: slew repair and hold cells on the
extracted wires, new cells legalized with the routed cells locked) is
part of the flow; on the routing stage's global routes it took hold from
-20.6 to +2.8 ps and the pins over the slew limit from 85 to 23 (6.18),
and it has not yet run on a routed top. GDS, sign-off of the top, flat
timing on final netlists and the IR split wait for a routed top
(signoff/pending). The top is not signed off.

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
at SS); that miss stands in signoff/pending. A repair of slew on the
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
own (eco_extract.tcl, commit 68d51d2); the narrowed partition has not been
rebuilt since (section 8). The narrowed top has not run past its floorplan.

RTL freeze: the RTL is frozen at commit b6085ad (rtl/ and models/ as of
that commit). From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Known weaknesses

- The top's database reads a routing abstract of the partition whose M5
  obstruction is a routing obstruction of the top instead. The flow's final
  report deletes the top's routing obstructions before it writes the DEF,
  so the final DEF does not show that M5 is closed over the partitions.
- After the top's clock tree, hold repair adds 5,841 buffers, because the
  port budgets count from the registers' mean clock arrival and input min
  delays are 0. The tree stage's repair works on the placement estimate
  and the early views, and the second balance that ends the stage changes
  the clock on which it repaired. Registers behind clock gates can still
  arrive about 120 ps after their zone's mean, since the balance evens
  out zone means only (runs/mvm_top_base_route.rst, section 6.12).
- The top's clock is balanced at SS only. Its zones and partition feeds
  are evened out with delay cells, whose delay halves from SS to FF while
  the trunk's wired buffers lose a fifth: at FF the zones spread over
  100 ps (68 ps at SS), and two partitions' clocks run 60 to 90 ps ahead
  of the other six (section 6.13).
- The top's clock is balanced on the tree stage's global routes, which
  the routing stage does not keep; its own route moved the lane zones
  117 to 135 ps later (section 6.14).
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
  block alone, and it has not run on final netlists yet.
- partition_eco.tcl estimated each removed hold buffer's cost to hold at
  FF at 37 to 44 ps; sign-off read about 57 ps, because the merged net
  keeps the removed buffer's wire. Its 30 ps margin covered that here. Its
  detailed routing runs in the routing session only: the ECO cannot be
  run again on a saved routed database.
- The top's functional SDC sets a false path to the partitions' scan_in
  pins. `scripts/check_scan_in_func.sh` shows on the partition netlist that
  those ports reach only SI pins selected by scan_en; that scan_en reaches
  the partitions' scan_en pins through buffers alone at the top is not
  checked by a script.
- The assertions inside the partition's units still act from the first edge,
  before reset; only the top's units wait for the first reset. Gate-level
  runs are not affected, because the netlists carry no assertions.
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
  in the resizer's hold repair (604 endpoints at the 15 ps margin), and
  its detailed routing about 1 h 30 min, so that a build from an empty
  build folder reaches the top's tree stage after about four hours
  (runs/mvm_partition_base_route.rst section 15).
- The top's west strip is the most crowded part of the core: after the
  tree stage its columns from x 0 to 25 um are 49% to 75% full, with 88
  squares of 5 um over 80%, while x 25 to 35 um is 22% to 32% full, and
  detailed routing's violations stay there (x 15 to 25 um). Padding
  every cell by one site cut the hot squares but slowed the clock and
  added 2,000 hold buffers (runs/mvm_top_base_route.rst section 6.17);
  spreading the strip's cells evens the columns out but adds 2,100 hold
  buffers and leaves the routing stage far short of hold and setup
  (section 6.20).
- The top's ECO after detailed routing (top_eco.tcl) has run only in its
  trial mode, on global routes. It leaves pins over the slew limit that it
  does not repair: the clock gates' test enables and the partitions'
  test_mode pins (held constant in both modes), one clock branch's tap
  inputs (321 to 362 ps), and nets of its own buffers that the
  incremental global route takes round congestion (section 6.18).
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
| `make partition-views` | the partition's LEF and Liberty views, one session per corner |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-finish` | top flow stages |
| `make signoff` | both levels to GDS, then `signoff run` on each and the project's own checks |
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
