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

![Partition, base outline, after detailed placement](runs/mvm_partition_base_placed.png)

*mvm_partition after detailed placement (run of commit 9326069): four delta
banks along the north edge with their pins facing the context array, the head
table and both stashes near the south pin edge.*

## Targets and results

The table gives each target against the latest measured figure and the run
that gave it. Figures on SRAM paths rest on the kit's typical-only memory
views and are estimates. Timing at placement has ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, random slots | at least 7,920 rows per 1,000 cycles | 7,983.7 | `signoff --only design,bench`, bench run workload, commit 5f1e7e8 and later |
| Throughput, slots in sequence | at least 7,920 | 8,000.0 | bench run workload_seq, same runs |
| Testbench | every run passes | 11 of 11 runs pass | `signoff --only design,bench`, every commit from 7bb770f |
| Coverage | 90% of lines and branches | 100% (550 lines, 185 branches) | `signoff --only coverage`, testbench of the last bench commit |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | `signoff --only mutants`, testbench of the last bench commit |
| Protocol models | no error, every variant fails | passes | `make model`, commit 787c0ca |
| Partition cells | about 23,000 (limit 46,000 x 1.5) | 29,726 | partition synthesis, commit 9326069 |
| Partition utilization | 51% | 50.2% after detailed placement | `make partition-place`, commit 9326069 |
| Partition clk_core WNS at placement, SS | within about 5% (-55 ps) | -2.0 ps (flow SDC), +263.8 ps (func SDC) | `make partition-place`, commit 9326069 |
| Top own cells | about 16,000 (limit 32,000 x 1.5) | 27,525 | top synthesis, commit 7bb770f |
| Top clk_core WNS at placement, SS | within about 5% (-55 ps) | -473.7 ps: open | `make top-place`, commit 807c5aa, before the scan-output gating of 86a8d6b (runs/mvm_top_base_place.rst) |
| Top clk_fab WNS at placement, SS | within about 5% (-50 ps) | -33.7 ps | same run |
| Sign-off, both levels | SIGNOFF PASS | not run yet | |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
design-review table (`doc/design_review.rst`), the Murphi protocol models
(`make model`, `doc/protocol_models.rst`), the full-size RTL of both levels,
the reference model and the top-level testbench with coverage and mutants
above their bars, the partition flow through detailed placement with its
checks, and the top flow through placement.

Open: top timing at placement. The second top run missed clk_core by
473.7 ps, first on the partitions' scan outputs (now gated by scan_en in
the RTL, not yet placed again) and then on lane logic that global
placement leaves hundreds of microns east of its pins; a third run that
moved the lane logic into a wider west strip failed detailed placement
(see runs/mvm_top_base_place.rst). Also open: the partition's routing.
Its clock tree builds (setup +125.9 ps, hold +2.3 ps after repair at
placement parasitics, 5,776 hold buffers), but global routing stops at
3,596 overflowing cells because 583 nets cross the head table and the two
stashes, where M1 to M4 are blocked (signoff/pending,
runs/mvm_partition_base_grt.rst). Also open: scan
stitching at the top, GDS and the whole sign-off runs of both levels, and
the narrowed outline. The partition came out at 29,726
cells against the planned 23,000, so its outline is 206 x 119 um and the
die 871 x 250 um against the planned 799 x 226 um. The design is not signed
off.

## Known weaknesses

- Four mutants survive the testbench (27 of 30 caught over all modules, 19
  of 20 in control logic, both above their bars): a round-robin pointer bit
  of a bank arbiter, the fence's count of active walks in one partition, a
  read-data select bit of one context stuck at 1, and that select
  register's reset value. Arbitration order is not visible at the ports;
  the other three still want directed tests.
- The protocol models do not check starvation of a version write, and the
  pipeline model's ownership check, the message model's insert-order check
  and their internal consistency assertions have not been seen to fail
  (doc/protocol_models.rst).
- The partition's scan chains are stitched and the scan-shift simulation
  passes on the placed netlist (and fails with a chain cut); it has not run
  on a routed netlist, and the top's own chains are not stitched yet.

## Use

Tools the project needs: the `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts with the asap7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout's Python module, Python 3,
and rumur (Debian package, for `make model` only).

| Command | What it does |
|---|---|
| `make ci` | the test command: everything that CI runs (`bash .ci/run` calls it), about 20 minutes |
| `make bench` | lock, design and bench checks of the top |
| `make mutants` | mutant check of the top's testbench |
| `make model` | both Murphi models and their failing variants |
| `make partition-gpl`, `partition-place`, `partition-cts`, `partition-route`, `partition-finish` | partition flow stages |
| `make partition-scan-sim`, `partition-scan-sim-bad` | scan shift through every partition chain, and the same with one chain cut (must fail) |
| `make partition-views` | the partition's LEF and Liberty views, one session per corner |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-finish` | top flow stages |
| `make signoff` | both levels to GDS, then `signoff run` on each |

The build folder is `build/`. Run records and layout pictures are in `runs/`.
