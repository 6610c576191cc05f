.. ==========================================================================
.. mvm_partition_base_route.rst  Routed partition and its first sign-off
.. ==========================================================================

=============================================
Partition, Base Outline, Routing and Sign-Off
=============================================

1 Run
=====

The partition was built by ``make partition-finish`` from its floorplan on
eight threads with OR_SEED 7, with the macro placement of
runs/mvm_partition_base_macros.rst (commit 03104db). The table gives the
stages.

=================  ========  ==================================================
Stage              Time      Result
=================  ========  ==================================================
floorplan, place   10 min    utilization 50.0%, scan chains stitched (8 x 982)
clock tree         5 min     6,082 hold buffers, setup +128.1 ps, hold +8.6 ps
global route       9 min     no overflow (usage 31.3%), 1,015 hold buffers
detailed route     75 min    23,881, 6,131, 4,760, 167, 4, then 0 violations
fill, GDS, report  3 min     setup +26.3 ps, hold +3.5 ps, 95 slew violations
=================  ========  ==================================================

Detailed routing took 19 GB of memory. The final report reads one SPEF, so
its hold figure is the slow corner's.

2 First Whole Sign-Off
======================

``signoff run signoff/mvm_partition.toml`` (752 s, RTL of commit 03104db)
passed 23 checks and
failed five. The figures below come from it.

===========  ================================================================
Check        Result
===========  ================================================================
slack        pass in func and shift at SS, TT and FF: setup +26.3 ps (func,
             SS), hold +3.6 ps (func, FF, at bank 1's chip enable)
clocks       pass: clock slew 35.3 ps at TT, port skew 36.9 ps, insertion
             286.5 ps at SS
ir           pass: 0.40% on VDD, 0.35% on VSS (limit 1%)
power        57.0 mW on the workload at TT, 44.0 mW of it in the memories
             (estimate, from the sign-off's memory figures)
drc, lvs     pass: no violation beyond the stock markers, no open or short
placement    utilization 54.5% after routing, 38,301 placed cells
gatesim      fail: every run from random starts stopped at the first edge
             on the lane stage's credit assertion, before reset had acted
structure    fail: 20 unread inputs (reserved insert beat bits, test_mode)
routing      fail: only because the pending row of the unrouted floorplan
             no longer matched a miss
electrical   fail: 95 SE pins over 320 ps of slew at SS, 111 at FF
record       error: runs/signoff.csv had no row yet
===========  ================================================================

The assertions of the top's lane stage, insert stream and result FIFO now
wait for the first reset, and gate simulation of the partition then passed
22 of 22 runs. The unread inputs are listed with their reason in
signoff/mvm_partition.toml. The scan-shift simulation passed on the routed
netlist through all eight chains (513 bits each), and failed with chain 5
cut. The partition's views (LEF, and Liberty at slow, typical and fast, one
session each) were written by ``make partition-views`` into build/views.

3 Slew on the Scan Enable
=========================

::

    fail slew/func/SS: 95 pins over; worst u_walk_engine.g_context[5].u_start_gate.u_icg/SE 0.3516 ns (at most 0.32)
    fail slew/func/FF: 111 pins over; worst u_insert_apply.g_entry[7].entry_q[94]$_DFF_P_/SE 0.3748 ns (at most 0.32)

The scan_en tree was repaired at placement and after global routing with no
slew margin, and the extracted wires are about 10% slower. An ECO in a
scratch copy, run before filler placement on the routed database
(extraction, repair_design with a 10% margin, 18 buffers on 28 nets,
incremental global routing, and detailed routing of the 64 changed nets),
reported 2,110,366 violations in its first pass of detailed routing and was
stopped, so no ECO is part of the flow. The miss stays in signoff/pending.
The next run repairs slew with a margin before routing.

4 Second Whole Sign-Off
=======================

With the assertions armed by the first reset and the unread inputs listed
(commit b6085ad), ``signoff run signoff/mvm_partition.toml --record`` ended
with SIGNOFF OPEN: 26 checks passed, and electrical failed only under its
pending row. runs/signoff.csv holds its figures.

5 Route With a Slew Margin
==========================

The partition was routed again from its clock tree database, with
repair_design at global route given a slew margin of 20% and a
capacitance margin of 10% (partition_pre_grt.tcl). Earlier stages are
unchanged. Eight threads, OR_SEED 7.

A first attempt also raised the hold margin at global route from 15 to
25 ps, so that flat timing, which reads a block's hold a few ps worse than
the block alone, would keep some slack. Repair found 7,544 endpoints under
that margin, took 47 minutes, and stacked up to six hold buffers on insert
inputs::

    u_request_intake.head_data_q ... ins_data[110] -> ins_data_q[110]
    hold11072 hold7028 hold11073 input190 hold11074 hold7029
    -62.59   slack (VIOLATED)

Setup at global route fell from +38.7 to -62.6 ps, so that run was stopped
in detailed routing and the hold margin stays at 15 ps.

The following table compares the two routed partitions, from the flow's
final reports.

==============================  ====================  ====================
Figure                          commit 03104db        commit e5c4e29
==============================  ====================  ====================
Slew repair at global route     203 nets, no margin   224 nets, 509 buffers
Hold buffers at global route    1,015                 940
Detailed routing                75 min, 0 violations  70 min, 0 violations
Setup WNS at SS (flow report)   +26.3 ps              +41.7 ps
Slew violations (flow report)   95                    0
==============================  ====================  ====================

The whole sign-off run of this layout is recorded in runs/signoff.csv.

6 Rebuild on an Empty Build Folder
==================================

The build folder was empty at the start of two runs in a row, so the
partition was built again from the committed files (eight threads,
OR_SEED 7). The flow is deterministic here: both rebuilds gave the same
figures up to detailed routing, and those differ from the run of
e5c4e29 above, which was routed from an earlier clock-tree database.

==============================  ==================
Figure (flow logs)              Rebuild
==============================  ==================
Synthesis to the tree           about 20 min
Hold buffers after the tree     5,884 (setup +135.2 ps, hold +7.4 ps)
Global routing                  no overflow, 27 min with its repair
Slew repair at global route     464 buffers on 195 nets
Hold buffers at global route    21
==============================  ==================

Detailed routing with the flow's 64 iterations read 24,326, 6,210,
4,868, 606, 201, 153, 96, 92, 86 and 84 violations in its first ten
iterations (numbered 0 to 9), 4 to 8 min an iteration after the fourth, with the last ones
in two crowded spots: around x 150 um at the pin edge (the insert
inputs) and around x 70 to 90 um, y 70 to 80 um (the walk engine's
context clocks). The run of the previous session was still iterating
after four hours.

The flow now stops detailed routing at the 10th iteration
(DETAILED_ROUTE_END_ITERATION) and then runs flow/scripts/drc_repair.tcl
in the same session. With that setting the router runs eleven
iterations (numbered 0 to 10), and the last one ended with 26
violations (Metal Spacing 10, Short 8, end-of-line rules 8, on M2 to M4;
11 at x 150 um by the pin edge, 14 at x 70 to 90 um). Those eleven
iterations took 1 h 50 min. drc_repair saved that database
(5_2_route_before_repair.odb) and began its first round with 149 nets
ripped up; the router's first iteration over them read 2,183 violations
(11 min), then 200 after its fourth.

After its sixth iteration the round still read 111 violations, against
26 before it, and a round keeps its own result even when it is worse.
It ended its 20 iterations with 28 violations (drc_repair: round 1, 28
violations, were 26), about 2 h after it began. The
rounds are therefore off in the flow (DRC_REPAIR_ROUNDS = 0), and the
partition that `make` builds is the database that the router left after
its eleventh iteration, the one saved as 5_2_route_before_repair.odb in
this run. That database was taken through fill, the final report and
GDS in a folder of its own, with the flow's own stages, and signed off
from a clean clone of commit cea8f31 (section 7).

7 Third Whole Sign-Off
======================

``signoff run signoff/mvm_partition.toml --record -j 6`` on that layout
(24 min) gave SIGNOFF FAIL with 24 checks passed and three failed:

- routing: the router's violations (Short on M2 to M4, Metal Spacing on
  M3 and M4, end-of-line rules on M2 and M3), at x 76 to 87 um, y 78 to
  82 um (the walk engine's context clock nets) and at x 154 um, y 2 to
  8 um by the pin edge;
- drc: M4.AUX.3 and M4.S.1, two markers each, at x 80 um, y 79 to 81 um;
- lvs: 6 shorts in the same two spots, one of them joining VSS to three
  signal nets.

Setup +111.8 ps and hold +9.3 ps (slack), no pin over the slew limit
(electrical), IR drop, power (57.0 mW), gate-level simulation, bench,
coverage and mutants passed. The figures are in runs/signoff.csv.

8 The Two Crowded Spots
=======================

The cells in the two spots were counted on the clock-tree database of the
rebuild (4_cts.odb, an OpenROAD session of its own):

- x 74 to 90 um, y 76 to 84 um: 385 cells on 63% of the area, among them
  the 16 walk contexts' start clock gates (ICGx1) and 34 BUFx24 of their
  trees. The global placement had put the 16 gates at x 97 to 107 um; the
  tree builder moved each one to the middle of its 47 registers, and
  since every context's start registers spread over the same region
  (x 50 to 104 um, y 65 to 94 um), all 16 went to (75.9, 79.1) um. Their
  16 trees have the same sink region and so the same shape, and their
  first buffers and double-spaced root nets (the tree builder's default
  rule) all start there. Most of the router's last violations name those
  root nets (``clknet_0_*_start_clk``).
- x 150 to 158 um, y 0 to 10 um, by the pin edge: 450 cells on 74% of the
  area, 295 of them BUFx2, the hold buffers of the insert inputs.

The partition flow now (a) builds the tree without a non-default rule
(CTS_ARGS -apply_ndr none), (b) pads ICGx1 by 4 sites, BUFx24 by 2 and
BUFx2 by 1 on each side in every legalisation after the tree
(flow/scripts/partition_padding.tcl, sourced by partition_pre_cts.tcl and
partition_pre_grt.tcl), and (c) repairs slew at global route with a margin
of 30 in place of 20 (for the narrowed outline's miss,
runs/mvm_narrow_outline.rst). After the tree the padding moved the 16
gates only within the same 6 x 5 um (62% of the first spot's area against
63%); the trial's routed result is in section 9.

9 Trial of the Padded Flow
==========================

Both outlines were run from their committed placement (3_place.odb of the
rebuild) through the flow of section 8, each in a build folder of its own,
eight threads, OR_SEED 7.

Base outline, after the tree: 5,887 hold buffers, setup +132.3 ps, hold
+7.94 ps (the rebuild: 5,884, +135.2 ps, +7.4 ps). Global routing without
overflow (89 s), then slew repair with the margin of 30: 568 buffers on
249 nets (was 464 on 195). The hold repair at global route then found 604
endpoints (worst -23.6 ps, against 21 buffers in the rebuild) and was
still running after more than an hour.

Narrowed outline: global routing and its repair took about 10 min (587
slew buffers on 249 nets, 337 hold buffers). Stopped after eleven
iterations of detailed routing (27 min 47 s, the limit that then applied
to both outlines), the router left 79 violations; the flow's final report
on that layout read no pin over the slew limit (23 on the layout of
section 4 of runs/mvm_narrow_outline.rst) and setup +45.6 ps. The limit is
now the base outline's only, and the narrowed outline was routed again
from its global routing with the flow's iterations (section 11).

10 Routed Result of the Padded Flow
===================================

The base outline's trial of section 9 went on to GDS. The hold repair at
global route ended after 4,879 s with 10 hold buffers and RSZ-0064 (not
every hold check within the 15 ps margin). Detailed routing, stopped
after eleven iterations (33 min 43 s), read 25,836, 7,832, 6,832,
1,451, 594, 318, 231, 148, 113, 95 and 73 violations (29 Short, 22 and 6
end-of-line rules, 13 Metal Spacing, 3 cut spacing). Counted in 10 um
squares of the router's report:

- x 70 to 90 um, y 70 to 85 um (the walk contexts' clock gates): none;
- y 0 to 10 um, by the pin edge: all 73, at x 150 to 160 um (33, the
  insert inputs), x 40 to 60 um (36, the lane pins) and a few beside them.

The flow's final report on that layout read setup -5.26 ps (TNS
-8.86 ps, 2 endpoints, worst req_data[9] to req_data_q[9]), no hold
violation, no pin over the slew limit, 55% utilization. So the tree
without a non-default rule and the padded gates cleared the first spot,
but the pin edge got worse (73 against 12 there before): the padding of
the hold buffers and the larger slew repair (568 buffers against 464)
crowd the rows by the pins further. The next step there is room by the
pin edge (a lower placement density in the rows along it), judged at
global routing. This layout has no sign-off run; the partition's
sign-off figures remain those of section 7.

11 Narrowed Outline with the Flow's Iterations
==============================================

The narrowed outline's trial of section 9 was routed again from its
global routing with no iteration limit (eight threads, beside the base
outline's routing and, at the end, a CI run). The router read 24,485,
6,980, 6,184, 1,142, 547, 323, 237, 229, 227, 159 and 79 violations in
iterations 0 to 10, 19 after the 13th, and then 5 to 9 from the 21st to
the 52nd. Its 53rd iteration (stubborn tiles) had reached 40% after
15 min when the run was stopped, 2 h 10 min after it began, so that it
would not outlast the session. The layout of the flow of 4d80bd1 had
routed clean after 64 iterations; this one has no routed result and no
sign-off run, and the narrowed outline's sign-off figures remain those of
runs/mvm_narrow_outline.rst section 4.

12 Base Outline with the Flow's Iterations
==========================================

The base outline's trial of section 10 was routed again from its global
routing with no iteration limit (eight threads). The router read 25,836,
7,832, 6,832, 1,451, 594, 318, 231, 148, 113, 95 and 73 violations in
iterations 0 to 10 (as in section 10), then 73, 48, 18, 9, 9, 2, 2, 2, 1,
1 and none in its 22nd iteration (49 min 19 s in all). The flow's final
report on that layout reads setup -5.27 ps (TNS -8.84 ps, 2 endpoints),
no hold violation and no pin over the slew limit. The limit of eleven
iterations is therefore off for the base outline too (base.mk).

13 Fourth Whole Sign-Off
========================

``signoff run signoff/mvm_partition.toml --record -j 6`` on the layout of
section 12, from a clean clone of commit b585a7b (about 17 min), gave
SIGNOFF FAIL with 23 checks passed. routing, drc and lvs failed only on
their pending rows, which no longer had anything to hold ("nothing fails
under the pending row ...: remove the row"); the rows are removed. slack
failed on setup at SS in func: -5.2 ps on 2 of 16,527 endpoints
(req_data[9] and req_data[10] to req_data_q, 8.7 ps in all). That path
runs from the input through six hold buffers and its input buffer (four
of the hold buffers added by the hold repair at global route); the
worst hold slack is +5.1 ps. Electrical (no slew pin over the limit), IR
drop, power (57.2 mW), gate-level simulation, bench, coverage and mutants
passed. The figures are in runs/signoff.csv, and the layout picture
runs/mvm_partition_base_routed.png is of this layout's GDS
(scripts/layout_png.py). The setup miss stands in signoff/pending; an ECO
on the routed layout that takes one hold buffer off each of the two
inputs, where hold allows it, is not done yet.

14 ECO on the Routed Layout, Fifth Whole Sign-Off
=================================================

The hold repair at global route had put more delay on req_data[9] and
req_data[10] than hold needs: at sign-off their hold slack at FF was
+115.0 and +117.9 ps, while setup at SS missed by 5.2 and 3.5 ps.
flow/scripts/partition_eco.tcl takes hold buffers off such paths. It
loads the global routes from the database's guides
(global_route -start_incremental, which took 2 s and left every guide as
it was), chooses on the parasitics at hand, moves each chosen buffer's
loads to its input net, deletes the buffer and routes the merged net
incrementally. Its choice: for each endpoint below 20 ps of setup slack
at SS, the hold buffers of its worst path, slowest first, until the path
has gained 20 ps, as long as the hold slack through each buffer taken
stays 30 ps or more at both corners. Three places to run it were tried,
all from the routing stage's database of section 12 (eight threads):

- In a session of its own on the routed database (extracted wires): it
  chose one buffer on req_data[9], req_data[10] and ins_data[34] (setup
  -5.3, -3.6 and +4.7 ps). Detailed routing then read 897,000 violations
  at 30% of its first iteration, as if every net were routed again over
  its own wires; with the guides of every other net taken off first,
  897,000 as well. Stopped both times.
- Before detailed routing, on the global routes' parasitics
  (PRE_DETAIL_ROUTE_TCL): they read setup -6.0 ps on req_data[9] (the
  placement estimate +83.0 ps, a fresh global route +9.0 ps), and one
  buffer came off each input. The incremental routing stopped with
  GRT-0116 (congestion) unless allowed to end with it. Detailed routing
  from the start held one M3 spacing violation from its 31st to its 43rd
  iteration and was stopped.
- After detailed routing, in the same session (post_detail_route.tcl,
  ECO_AFTER_ROUTE = 1), which the flow now does: the router repeated the
  clean route of section 12 (0 violations in its 22nd iteration, 46 min),
  the ECO read the extracted wires and took the same three buffers off,
  and the second detailed routing read 13, 5, 3, 2, 2 and 0 violations
  (the stage took 54 min 27 s in all).

The layout was taken through fill, the final report (worst setup +24.0
ps, no negative slack) and GDS with the flow's own stages, and signed off
from a clean clone of commit a864e92 (``signoff run
signoff/mvm_partition.toml --record -j 6``, about 19 min): SIGNOFF PASS,
27 checks passed (not applicable: frozen, antenna, rebuilt, levels,
goals, faults, record). Setup slack is +24.9 ps (req_data[115] at SS),
hold +5.1 ps, power 57.2 mW. The three paths now read:

===================  ====================  ====================
Endpoint             Setup at SS           Hold at FF
===================  ====================  ====================
req_data_q[9]        -5.2 to +110.0 ps     +115.0 to +58.3 ps
req_data_q[10]       -3.5 to +119.5 ps     +117.9 to +57.5 ps
ins_data_q[34]       +141.5 ps (after)     +52.5 ps (after)
===================  ====================  ====================

A buffer's hold loss at FF came out larger than the choice's estimate
(about 57 ps against 38 to 44 ps), since the merged net drives its load
through the removed buffer's wire; the 30 ps margin held. The figures
are in runs/signoff.csv, and runs/mvm_partition_base_routed.png is
drawn from this layout's GDS (scripts/layout_png.py). Not done with
this flow: the narrowed outline.


15 Rebuilt from a Clean Build Folder
====================================

The build folder was empty at the start of this run, so the partition was
built again from synthesis with the committed flow (commit 386712b, eight
threads, OR_SEED 7), beside a CI run and the top's placement for the
first hour. Its routing repeated the signed-off layout's: 25,836 and
7,832 violations after the first two iterations, none in the 22nd, the
same three hold buffers taken off by the ECO, and 13, 5, 3, 2, 2 and 0
violations in the routing after it. The stage times, from the flow's logs:

================================  ==========
Stage                             Elapsed
================================  ==========
Synthesis to the tree             about 13 min
Global routing with its repair    2 h 13 min
Detailed routing with the ECO     1 h 26 min
Fill, final report, GDS           5 min
================================  ==========

Nearly all of the global-routing stage is the resizer's hold repair
(604 endpoints at the 15 ps margin, worst -23.6 ps), which inserts one
buffer at a time on global-routing parasitics; why it runs so slowly
was not studied.

Signed off from a clean clone of commit 386712b (``signoff run
signoff/mvm_partition.toml --record -j 4``, 25 min): SIGNOFF PASS, 27
checks, with the same figures as section 14 (setup +24.9 ps, hold
+5.1 ps, power 57.2 mW, 416,407 um of wire), so runs/signoff.csv is
unchanged.
