.. ==========================================================================
.. mvm_narrow_outline.rst  Narrowed outline, first runs
.. ==========================================================================

============================
Narrowed Outline, First Runs
============================

1 Outline
=========

The narrowed outline is the variant ``narrow`` of both levels
(flow/mvm_partition/narrow.mk, flow/mvm_top/narrow.mk), built from the same
RTL as the base outline. The partition keeps its 432 rows and narrows to a
core of 192.240 x 116.640 um. The top's die is 834.084 x 250.020 um, 53.244
um narrower than the base die at the east, with 4 um channels and a 6.4 um
east strip. The pass-through window of the base outline (x = 208.522 to
625.566 um) is given to the narrowed top as a fixed range
(doc/spec.rst, section 14).

2 Partition
===========

The partition was run with ``make partition-finish OUTLINE=narrow`` (eight
threads, OR_SEED 7, commit 96304f9) up to global routing. The following
table gives its figures beside the rebuilt base partition of the same
commit, from the flow logs.

================================  ==================  ==================
Figure                            Base                Narrow
================================  ==================  ==================
Core (um)                         203.904 x 116.640   192.240 x 116.640
Utilization after placement       50%                 53%
Hold buffers after the tree       5,884               5,563
Setup, hold after the tree (ps)   +135.2, +7.4        +108.6, +6.8
Global routing overflow           0                   0
Slew repair at global route       464 on 195 nets     511 on 226 nets
Hold buffers at global route      21                  354
================================  ==================  ==================

The utilization is 53.0% and not 54%, because the present netlist has
5,091 um2 of cells against the 5,319 um2 from which both outlines were
sized. The base partition is at 50.0% with the same netlist.

Detailed routing of the narrow partition was stopped in its first
iteration, because it and the base partition's detailed routing together
took 35 GB of the machine's 47 GB. It has not been routed yet.

3 Pin Comparison
================

scripts/compare_pins.py reads the two top databases (or DEF files) and
fails unless every west, north and south pin has the same layer and
rectangle in both and the east pins keep their order from south to north.
On floorplans of both tops, each with its own partition's views (placed
partition databases, so trial views), it reported::

    kept pins compared: 1588 west, 550 north, 544 south; east pins in order: 162 (same y)
    compare_pins: pass

``make compare-pins-bad`` runs it on the cases in tests/cases/compare_pins
(a north pin moved by one track, two east pins swapped, a missing file) and
passes only when each is rejected. It runs in CI.

4 Partition Routed and Signed Off
=================================

The narrow partition was routed in the next run, from global routing on
(``make partition-finish OUTLINE=narrow``, commit 4d80bd1, whose flow files
equal those of 96304f9 for the partition; eight threads, run niced beside
other runs). Its detailed routing went 6,404 violations after the second
iteration, 672 after the fourth, 63 after the fifth, 24 after the sixth,
1 from the seventh to the 43rd, and none at the end of the flow's 64
iterations (2 h 27 min, 17.8 GB). The flow's final report reads setup
+99.0 ps and 23 pins over the slew limit.

``signoff run signoff/mvm_partition.toml -D outline=narrow --record -j 4``
(25 min) gave SIGNOFF FAIL with 26 checks passed and one failed:

- electrical: slew, 23 pins over 320 ps at SS (worst
  u_walk_engine.result_value[3][10]$_DFF_P_/D at 343.4 ps), 22 at TT
  and 26 at FF (worst _27332_/A at 354.5 ps), in both modes.

Every other check passed: drc (48 of 240 windows, as the command draws
them), lvs, slack (setup +103.0 ps, hold +9.8 ps), ir, power (57.1 mW),
gatesim, bench, coverage, mutants among them. The slew repair at global
routing keeps a margin of 20%, and the routed wires of these nets came
out slower still. Section 5 gives a repair on the routed design that was
tried.

5 Routed Repair of Slew, Tried
==============================

flow/scripts/eco_slew.tcl was run once, in a session of its own on a copy
of the narrow partition's 5_2_route.odb (four threads): extraction with
the platform's RCX rules, repair_design with a 10% margin between
``global_route -start_incremental`` and ``-end_incremental``, detailed
placement, the changed cells' nets taken off, and detailed routing. It
found 51 slew violations, inserted 12 buffers, changed or moved 175 cells
and took the wires off 298 nets. Detailed routing in that session then
read 843,189 violations by 30% of its first iteration, against 24,326 in
the first iteration of the whole partition's routing, and was stopped.
Why the router saw the routed design so was not found. The script is not
part of the flow; the fix of the 23 pins stays open (signoff/pending).

6 Rebuilt with the Padded Flow, Routing Stopped
===============================================

The narrowed partition was built again from synthesis with the flow of
commit c7ed017 (the padding of partition_padding.tcl, the slew margin of
30% and the ECO after detailed routing, as the base outline signed off;
six threads, a work folder of its own). Synthesis to global routing took
about 19 minutes. Detailed routing ran the flow's iterations from 02:13:

================================  =====================================
Iteration                         Violations at its end
================================  =====================================
0th, 1st, 2nd, 3rd                19,872; 6,557; 5,786; 1,071
5th, 10th                         323; 65
16th, 24th                        13; 9
33rd to 48th                      between 5 and 9
================================  =====================================

From about the 40th iteration each one took some 10 to 15 minutes, and
the run was stopped in the 49th (7 violations) at 04:04, since the 15
iterations left would not have ended in time for a sign-off run. No
layout was written, and where the last violations lie was not read. The
base outline, at 51%, reached no violation in its 22nd iteration with
the same flow; the narrowed one, at 54%, keeps a handful that the later
iterations move about. The old narrowed layout (commit 4d80bd1's flow)
and its sign-off row stand.

7 Routed to 30 Iterations, Violations Located
=============================================

The narrowed partition was built again from synthesis with the flow of
commit 386712b (the same partition flow as section 6), with four threads
in the build folder beside the base outline, and detailed routing was
bounded at 30 iterations (``make partition-route OUTLINE=narrow
NUM_CORES=4 DETAILED_ROUTE_END_ITERATION=30``), so that the router writes
its database and report at the end. Its counts differ from section 6's
after the 0th iteration, since the thread count differs:

================================  =====================================
Iteration                         Violations at its end
================================  =====================================
0th, 1st, 2nd, 3rd                24,485; 6,980; 6,184; 1,142
5th, 10th                         323; 79
13th to 20th                      between 10 and 19
21st to the last                  9, then 8 from the 27th on
================================  =====================================

The eight violations that the router's last report (5_route_drc.rpt) lists
all lie within 2 um of the south-west corner of delta bank 2's macro
(u_walk_engine.g_bank[2].u_bank.u_macro, x 147.84 to 164.56 um, y 33.70 to
117.70 um): five metal spacing and one end-of-line violation on M4 and
two metal spacing violations on M3, with one short on M4, between x 146.76
and 148.84 um and y 32.65 and 37.08 um. The nets involved are three write
data inputs of delta bank 3 (wd_in[26], wd_in[76] and wd_in[95]), which
pass round that corner, two nets of hold buffer chains, the macro's own
obstruction and the VDD and VSS grid. The ECO found no endpoint below its
setup margin. Bank 3's write data pins face bank 2 across the same 12 um
gap in both outlines, but in the narrowed one the logic between banks 1
and 2 has 101 um instead of 113 um, at 54% instead of 51%. No change has
been tried against this corner yet.

8 Corner Keep-Out, One Violation Left, Layout Broken by the ECO's Extraction
============================================================================

flow/scripts/partition_macros.tcl now keeps cells out of a 4 um square
beside the pin-side bottom corner of each inner bank when
PARTITION_CORNER_KEEPOUT is set (narrow.mk only): rows are cut and a
hard placement blockage placed at x 142.84 to 146.84 um, y 28.70 to
37.70 um beside bank 2 and at x 47.54 to 51.54 um beside bank 1. (A
blockage without cut rows left taps and end caps in it and detailed
placement stopped with DPL-0033.) The partition was built again from
its synthesis with three threads, detailed routing bounded at 30
iterations as in section 7:

================================  =====================================
Iteration                         Violations at its end
================================  =====================================
0th, 1st, 2nd, 3rd                25,082; 6,733; 6,318; 1,045
5th, 7th, 10th                    226; 81; 9
from about the 13th to the 30th   1
================================  =====================================

Against section 7 the router reached 9 violations by its 10th
iteration instead of 79, and ended with one: a metal spacing on M3 at
x 155.02 um, y 33.69 um, between bank 3's read_data[97] and the bottom
edge of bank 2's macro, away from the corner. The ECO after detailed
routing found no endpoint below its setup margin.

The sign-off run of that layout (``signoff run signoff/mvm_partition.toml
-D outline=narrow --record -j 3``, clean clone of commit 649d36d) failed
routing (25,389 markers, among them 14,882 minimum-area on M2), drc
(10,027 V1 enclosures on M2, 1,419 corner spacings on M3 and others),
lvs (gds/wires: 8 wires, vias or pins of the database missing from the
GDS), and left electrical open (2 pins over the slew limit, worst
u_walk_engine.result_value[3][10]$_DFF_P_/D at 388.2 ps at SS); setup
(+30.0 ps), hold (+7.9 ps), power (57.2 mW), IR drop, bench, coverage,
gate-level simulation and the rest passed. The flow had damaged the
wires: partition_eco.tcl extracted parasitics in the routing session,
and extract_parasitics rewrites the wires of the design that it reads
(on the base partition's routed database, 2,427,070 wire entries became
461,259, counted by dbWire count in an openroad session). When the ECO
changes something, detailed routing runs again and writes its wires
back, as in the signed-off base partition; here it changed nothing, so
the rewritten wires were written to 5_2_route.odb. Since commit 68d51d2
both ECOs extract a scratch copy in a separate openroad process
(eco_extract.tcl); on the base partition's routed database the wire
entries then stayed 2,427,070. The narrowed partition has not been
rebuilt with that fix, and the figures of this run are not entered in
runs/signoff.csv, which keeps those of section 4's layout.

9 Rebuilt with the Current Flow
==============================

The narrowed partition was built again from synthesis with the flow of
commit f39cdfa (the ECOs' extraction in a process of its own, the corner
keep-out), four threads, while the top ran beside it: placement 16 min,
the tree stage 3 min 22 s, the global-routing stage 16 min 27 s (445 hold
buffers, clk_core slack +79.2 ps in the flow's report), detailed routing
1 h 20 min with zero violations at the end, and the final report 4 min
19 s; 2 h in all.

Its sign-off from a clean clone of commit 1332fd7
(`signoff run signoff/mvm_partition.toml -D outline=narrow --record`,
three threads) passed 26 checks, among them routing, drc, lvs, slack,
clocks, ir and gatesim, and failed two: design, on the walk engine's check
flag under `ifndef SYNTHESIS` outside an assertion block (fixed in commit
443f837), and electrical, only because its pending row for the 23 slew
pins of the earlier layout no longer had anything under it (removed in
commit e0bc953). The run from a clean clone of commit e0bc953 is given
below.

From a clean clone of commit e0bc953 the same layout gives SIGNOFF PASS
with 28 checks (three threads, 43 min): setup +86.4 ps, hold +7.8 ps, no
pin over the slew limit, routing, drc and lvs clean, power 57.0 mW, die
area 23,095 um2 against the goal of 24,500 um2. Its figures are in
runs/signoff.csv. The netlist of this layout was synthesized while the
partition's assertion change was being made, from RTL in which three
units carried the check flag outside `ifndef SYNTHESIS`: 29,528 cells,
against 29,719 from the committed RTL. Sign-off's equivalence check
passed it against the RTL of commit e0bc953 (6 of 6); a rebuild from a
clean checkout will start from the 29,719-cell netlist.

10 Not Run
==========

Every stage of the narrowed top after its floorplan has not been run.
