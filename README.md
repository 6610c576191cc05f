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

*mvm_partition routed to GDS (layout of the flow of commit e5c4e29, signed off; picture by scripts/layout_png.py from its 6_final.gds): four delta banks along the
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
| Narrowed partition utilization | near 54% at the floorplan | 53% (core 192.240 x 116.640 um), global routing without overflow; not yet routed | `make partition-finish OUTLINE=narrow` to global routing, commit 96304f9, runs/mvm_narrow_outline.rst |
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
| Top timing after the clock tree | no negative slack | setup -48.2 ps, hold +6.0 ps after repair and legalization (placement parasitics, flow log), 8,014 hold buffers; run p before the floorplan changes: +1.0 ps, +11.8 ps | top run u, commit 98d312a |
| Top routing | M2 to M7, no overflow | global routing converging: 9,755 units at the first pass, 182 after 10 extra iterations, 30 after 20, 8 after 30 (run p: 665,517 at the first pass, never converged); no detailed routing yet | top run u, commit 98d312a, runs/mvm_top_base_route.rst section 6 |
| Top routing, trial on views of the partition's tree database | M2 to M7, no overflow | 10,950 units at the first pass, 242 after 10 extra iterations, 54 after 20, 27 after 30 (about 4.5 min an iteration); setup -53.3 ps, hold +5.4 ps after the tree, 8,242 hold buffers | trial top, commit 96304f9, runs/mvm_top_base_route.rst section 6.5 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, on the layout of commit e5c4e29; the layout that `make` builds now differs and has had no sign-off run (signoff/pending) | `signoff run signoff/mvm_partition.toml --record`, layout of commit e5c4e29 |
| Sign-off, top | SIGNOFF PASS | not run (the top is not routed) | signoff/pending |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
design-review table (`doc/design_review.rst`), the Murphi protocol models
(`make model`, `doc/protocol_models.rst`), the full-size RTL of both levels,
the reference model and the top-level testbench, whose directed phases now
catch every drawn mutant of both configurations, and the partition from RTL
to GDS. The partition was routed again with a slew margin at global route
(runs/mvm_partition_base_route.rst, section 5), which cleared the 95 scan
enable pins over the slew limit. Its whole sign-off run (`signoff run signoff/mvm_partition.toml --record`, layout of commit e5c4e29) gives SIGNOFF PASS with 27 checks passed. Its views for the
top (LEF and Liberty at three corners, one session each, from the routed
database and its SPEF) are written by `make partition-views` and by the
top's flow.

Open: the top's routing. Two causes kept its global routing from
converging (runs/mvm_top_base_route.rst, section 6). The router keeps back
about half of the layer above a macro's topmost obstruction, so M6 over the
partitions had half its tracks. The top's database therefore reads a
routing abstract of the partition without its M5 obstruction and puts that
obstruction back as a routing obstruction of the top over the same
rectangle. Sign-off and integration read the full abstract. Placement
repair's repeaters, which had been moved into the spine, are replaced by
one repeater in each channel that a net crosses, so the lanes run over the
partition rows on M6. The west strip is now 36 um (die 887.4 x 250 um) and
its anchored cells are spread over its width. Global routing of run u was
converging when this commit was made (8 units of overflow after 30 extra
iterations, at about 4 min each), but that run was lost before it ended.
Detailed routing, GDS, sign-off of the top, flat timing on final netlists
and the IR split (`scripts/check_ir_split.py`) wait for it
(signoff/pending). The design is not signed off.

Rebuild: every result was built again from the committed files on an
empty build folder. The partition that `make` now builds is not the
layout of commit e5c4e29, whose sign-off passed. After the tree it has
5,884 hold buffers (setup +135.2 ps, hold +7.4 ps, flow log) and at
global route 464 slew buffers on 195 nets and 21 hold buffers, against
940 hold buffers in the e5c4e29 run, which was routed from an earlier
clock-tree database. Whether that database or the tool build on this
machine accounts for the difference was not established. Its detailed
routing took over three hours beside other runs (24,326 violations in
the first iteration, 84 after the tenth) and was still running when
this commit was made, so the rebuilt partition has had no sign-off run.
A trial top on views of the partition's tree database
(runs/mvm_top_base_route.rst, section 6.5) repeated run u's global
routing (27 units after 30 extra iterations) and was used to test two
placement changes for the spine beside P0 and P4, neither kept.

Narrowed outline: the outline files of both levels, the pin comparison
(`make compare-pins`, `compare-pins-bad`) and the narrowed partition to
global routing (53%, no overflow) are done (runs/mvm_narrow_outline.rst).
Its detailed routing, sign-off and the narrowed top are not.

RTL freeze: the RTL is frozen at commit b6085ad (rtl/ and models/ as of
that commit). From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Known weaknesses

- The top's database reads a routing abstract of the partition whose M5
  obstruction is a routing obstruction of the top instead. The flow's final
  report deletes the top's routing obstructions before it writes the DEF,
  so the final DEF does not show that M5 is closed over the partitions.
- After the top's clock tree, hold repair adds about 8,000 buffers, about
  two thirds of them in the west strip (run t: 5,893 of 8,678). Each
  request input gets two, because the lane registers are clocked about
  50 ps after the registers' mean, against which the port budgets count.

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
| `make ci` | the test command: everything that CI runs (`bash .ci/run` calls it), about 30 minutes |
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
| `OUTLINE=narrow` | on any flow or sign-off target, the narrowed outline |

The build folder is `build/`. Run records and layout pictures are in `runs/`.
