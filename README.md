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

*mvm_partition routed to GDS (layout of the flow of commit b585a7b, routed clean, SIGNOFF FAIL on 5.2 ps of setup; picture by scripts/layout_png.py from its 6_final.gds): four delta banks along the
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
| Sign-off, narrowed partition | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, electrical fails on slew (23 pins over 320 ps at SS, worst 343.4 ps; 26 at FF, worst 354.5 ps); drc, lvs, setup +103.0 ps and hold +9.8 ps pass (signoff/pending); with the flow of commit a1e35d2 the flow's final report reads no pin over the slew limit on a trial layout not yet routed clean | `signoff run signoff/mvm_partition.toml -D outline=narrow --record`, layout built with the partition flow of commit 4d80bd1, runs/mvm_narrow_outline.rst section 4; trial in runs/mvm_partition_base_route.rst section 9 |
| Pin comparison of the outlines | north, south and west pins kept, east pins in order | pass on trial floorplans of both tops; the broken cases fail | `scripts/compare_pins.py`, runs/mvm_narrow_outline.rst section 3 |
| Partition setup, func | no negative slack at SS | +41.7 ps (SS), +187.6 ps (TT), +242.5 ps (FF) | whole partition run, routed, extracted, commit e5c4e29 |
| Partition hold | no negative slack at SS and FF | +32.5 ps (SS), +1.1 ps (FF) | same run |
| Partition clock slew | at most 60 ps at TT | 35.9 ps | same run |
| Partition IR drop | 1% (the partition's share of 3%) | 0.41% | same run |
| Partition slew limit | Liberty's 320 ps | no pin over | same run (was 95 SE pins over at commit 03104db) |
| Partition DRC, LVS | clean | clean | same run |
| Partition SLVT share | at most 25% | 0% | `scripts/check_slvt.py` on the synthesized netlist |
| Partition scan | 8 chains, shift through every chain | 8 x 982 flops, passes on the routed netlist of e5c4e29 | `make partition-scan-sim` |
| Top own cells | about 16,000 (limit 32,000 x 1.5) | 29,619 | top synthesis |
| Top SLVT share | at most 25% | 15.7% of the synthesized netlist | `scripts/check_slvt.py` |
| Top clk_core WNS at placement, SS | within about 5% (-55 ps) | +24.9 ps after repair (clk_fab +153.6 ps), with views of an earlier partition placement | `make top-place`, commit b5b8246 |
| Top timing after the clock tree | no negative slack | setup -0.5 ps, hold +10.3 ps after repair (placement parasitics, early partition views, flow log), 5,860 hold buffers; at global-routing parasitics the clock arrives 190 to 415 ps later than estimated and its zones spread over 223 ps, so the tree is not balanced yet | top run v2, commit d0e382a, runs/mvm_top_base_route.rst sections 6.6 and 6.7 |
| Top routing | M2 to M7, no overflow | global routing without overflow after 9 extra iterations (9 min 20 s, trial script, flow settings, early views); no detailed routing yet | top run v2, commit d0e382a, runs/mvm_top_base_route.rst section 6.6 |
| Sign-off, partition | SIGNOFF PASS | layout of the flow of commit b585a7b: SIGNOFF FAIL, 23 checks pass (routing, drc and lvs clean, hold +5.1 ps, no slew over, power 57.2 mW); slack fails on setup -5.2 ps at SS on 2 input paths (req_data[9], req_data[10]); the earlier layout of commit e5c4e29 passed 27 checks | `signoff run signoff/mvm_partition.toml --record`, clean clone of commit b585a7b, runs/mvm_partition_base_route.rst sections 12 and 13 |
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

Open: the top's timing at global routing and everything after it. The
top now reads early views of the partition (from its clock-tree database)
up to its own tree and the final views (from the routed partition) from
global routing on, so the top is built while the partition is routed
(flow/mvm_top/config.mk). In run v2 the insert stage's control sits
beside the insert pins and a cell over a partition leaves it by the edge
that adds the least wire, which took the repair's repeaters out of the
spine: after the tree setup is -0.5 ps and hold +10.3 ps with 5,860 hold
buffers, and global routing ends without overflow after 9 extra
iterations in 9 min 20 s, where the earlier placement kept 27 units after
30 (runs/mvm_top_base_route.rst, section 6.6). At global-routing
parasitics, though, clk_core arrives 190 to 415 ps later than the
placement estimate on which the tree was balanced, and its zones spread
over 223 ps; the trunk's repeater stages take about twice the estimate.
A trial of the flow's global routing stage on the early views then read
setup -122.5 ps and hold -144.6 ps (4,174 endpoints) and was stopped
(section 6.7). Holding the upper clock nets to M6 and M7 was tried
(section 6.9): global routing then did not converge (overflow after 22
extra iterations, about 40 min) and was stopped, so the layer range is
unchanged. Estimating the clock at the routed trunk's resistance and
capacitance per micron (30 ohm/um, 0.32 fF/um) made the tree builder
build deeper zone trees, doubled the insertion (1,374 to 1,429 ps) and
left setup -141.7 ps and hold -368.6 ps after repair (section 6.10), so
the estimate stays. The tree stage can now global-route the placed tree
and balance the zones on routed wires (TOP_ROUTED_CLOCK, off): in its
trial the zones' means came within 53 ps of each other at routed
parasitics, but the registers inside the zones still spread from 660 to
1,455 ps, and repair_design then stopped with EST-0104 (section 6.11).
The zone trees themselves have to hold their skew once routed before the
top is routed. The final views were written for the first
time, from the rebuilt routed partition: scripts/compare_abstracts.sh
stopped the flow because the routed partition's wires reach 0.9 um higher
than the early abstract's obstructions, and the obstructions now span the
partition's full height, after which both abstracts agree (commit
8ce9c40, section 6.8).
Detailed routing, GDS, sign-off of the top, flat timing on final
netlists and the IR split wait for it (signoff/pending). The design is
not signed off.

Partition: every result was built again on an empty build folder. The
partition that `make` built up to commit bdb5764 is not the layout of
commit e5c4e29, whose sign-off passed; its detailed routing stalled in two
crowded spots and was stopped after eleven iterations with 26 violations
(rip-up rounds of flow/scripts/drc_repair.tcl tried and off,
runs/mvm_partition_base_route.rst section 6). Its whole sign-off run (from
a clean clone of commit cea8f31) gives SIGNOFF FAIL with 24 checks passed:
setup +111.8 ps and hold +9.3 ps at SS, no slew pin over the limit, IR
drop, power, gate-level simulation and mutants pass, and routing (the
router's 26 violations), drc (M4 rules in the crowded spot at x 80 um) and
lvs (6 shorts there and at x 154 um) fail (signoff/pending). The cause of
the two spots was then found on the tree database (section 8): the tree
builder moved all 16 walk contexts' start clock gates to one point, with
the first buffers and double-spaced root nets of their 16 trees, and the
insert inputs' hold buffers filled 74% of an area by the pin edge. Commit
a1e35d2 pads those cells in every legalisation after the tree, builds the
tree without a non-default rule and repairs slew at global route with a
margin of 30 (was 20). Stopped after eleven iterations, its base layout
kept 73 violations by the pin edge (section 10); with the flow's
iterations it routed clean in its 22nd iteration, and the limit is off
(commit b585a7b, section 12). The whole sign-off run of that layout
gives SIGNOFF FAIL with 23 checks passed: routing, drc and lvs are clean
(their pending rows are removed), hold +5.1 ps, no slew pin over the
limit, and slack fails on setup -5.2 ps at SS on two input paths
(req_data[9] and req_data[10], six hold buffers each), which stands in
signoff/pending (section 13). An ECO that takes a hold buffer off them is
next.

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
53rd, 2 h 10 min in (section 11); it has no routed result and no sign-off
run. The narrowed top has not run past its floorplan.

RTL freeze: the RTL is frozen at commit b6085ad (rtl/ and models/ as of
that commit). From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Known weaknesses

- The top's database reads a routing abstract of the partition whose M5
  obstruction is a routing obstruction of the top instead. The flow's final
  report deletes the top's routing obstructions before it writes the DEF,
  so the final DEF does not show that M5 is closed over the partitions.
- After the top's clock tree, hold repair adds 5,860 buffers (run v2),
  because the port budgets count from the registers' mean clock arrival
  and input min delays are 0; the tree itself is balanced on the
  placement estimate, which global routing shows to be wrong by up to
  223 ps between zones (runs/mvm_top_base_route.rst, section 6.7).
- The rule that stops the top's flow when the final partition abstract
  differs from the early one (scripts/compare_abstracts.sh, seen to fail
  on the cases of `make compare-abstracts-bad`) has not run on real views
  yet: no final view has been written since the views were split.
- flow/scripts/drc_repair.tcl keeps the result of its last round even if
  that round left more violations than the one before. In its one trial
  on the base partition the first round ended with 28 violations,
  against 26 before it, so its rounds are
  off (DRC_REPAIR_ROUNDS = 0) and the partition keeps the router's 26.
- The partition's hold slack at FF is +1.1 ps. Flat timing across the
  hierarchy may read a block's hold a few ps worse than the block alone,
  and it has not run on final netlists yet.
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
