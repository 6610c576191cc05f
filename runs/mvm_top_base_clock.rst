.. ==========================================================================
.. mvm_top_base_clock.rst  Second clock distribution of the top
.. ==========================================================================

==================================================
Top Level, Base Outline, Second Clock Distribution
==================================================

1 Cause
=======

The first routed top (flow of commit 063de40, runs/mvm_top_base_route.rst
6.21) reached its registers late and spread. scripts/top_clock_report.tcl
reads every register clock pin of the top and, for each partition, its pin
arrival plus its view's insertion delay at the same corner. On that
layout's extracted wires (6_final.spef, final views) it gave:

=====================  =============  =============  ============  ============
Group                  SS mean (ps)   SS spread      FF mean (ps)  FF spread
=====================  =============  =============  ============  ============
clk_core, all          1,075.3        433.5          784.8         436.6
west strip, gated      1,077.7        143.7          811.0         127.2
spine, gated           1,070.1        111.6          734.3         188.2
partitions             1,078.2        33.0           753.2         103.9
clk_fab, all           485.0          45.3           304.1         86.6
=====================  =============  =============  ============  ============

The trunk ran from the west pin to the middle of the core and back along
the spine, whose M6 and M7 carry the lanes' buses, so the router took it
round the spine and the zones moved by 190 to 415 ps after the tree stage
(6.7). The same re-routing was the reason, never read before, why the
west strip spread trial lost hold (section 4).

2 Structure and Review
======================

The structure is described in doc/spec.rst, section 7.5. The clk_core pin
moves to the south edge at x 456.672 um. A fixed trunk of BUFx16f cells
with a double width and spacing rule runs its horizontal wires over the
north partition row, every tap drives its zone's clock gates and a zone
buffer for the ungated registers, and the partitions hang on their
column node's input net. The balance trims the branches of each tap, then
the zones, then the partitions, at SS and FF together, once on the
placement estimate and once on global-routing parasitics with the final
views.

The plan was reviewed before its first run against the requirements alone.
Its five findings are DR-14 to DR-18 in doc/design_review.rst. Three were
fixed before the run (input buffer in the spine below the pin, branch
trims within a tap, partitions one level ahead). The spine legs of the
quarter nodes and of clk_fab and the single-width wire estimate stay open.

3 Runs
======

Both runs rebuilt the top from its floorplan in the build folder, six
threads, with the partition views of the signed-off partition.

Run c2 (grid and placement as before) stopped in the tree stage after
38 min with GRT-0116: the second balance's incremental route after the
branch trims found congestion, and the balance's estimate step did not
allow it. The estimate now allows congestion, since the routing stage
routes the whole design again.

Run c3 (flow of commit 771cfc0 without the zone trim up to the partitions,
the trunk's protection from the resizer and the anchor change) added the
power grid change of section 5 and the west strip spread
(TOP_STRIP_SPREAD = 1, section 4). Floorplan 2 min, placement 8 min
(14,962 of the strip's 20,525 cells moved east by 3.76 um on average),
tree stage 45 min. The floorplan check passed.

The tree stage's balance, from its log:

==========================================  ================  ================
Figure                                      First balance     Second balance
                                            (placement, early (global routes,
                                            views)            final views)
==========================================  ================  ================
clk_core zones' means, SS                   603 to 619 ps     609 to 630 ps
clk_core zones' means, FF                   375 to 388 ps     372 to 383 ps
clk_fab zones' means, SS                    312 to 332 ps     357 to 386 ps
Partition insertion used, SS / FF           182.5 / 111.0 ps  295.3 / 206.3 ps
Partitions' registers less top mean, SS     -2 to +5 ps       +8 to +18 ps
Partitions' registers less top mean, FF     -4 to +3 ps       +37 to +47 ps
Delay cells: branches, zones and feeds      170, 109, 40      189, 136, 0
==========================================  ================  ================

The tree stage's repair put in 6,426 hold cells (4,955 in the west strip),
against 8,045 hold cells in the tree database of the previous flow (the
figure 5,841 of runs/mvm_top_base_route.rst 6.12 and 6.17 is the count of
the last repair pass only). The stage ended at setup -55.0 ps and hold
-64.2 ps on the final views, before the routing stage's repair (previous
flow: -194.2 ps and -113.1 ps).

scripts/top_clock_report.tcl on the tree stage's database (its global
routes, final views):

=====================  =============  =============  ============  ============
Group                  SS mean (ps)   SS spread      FF mean (ps)  FF spread
=====================  =============  =============  ============  ============
clk_core, all          616.5          111.4          377.8         108.6
west strip, gated      612.2          111.4          377.2         100.3
west strip, ungated    610.1          8.1            376.8         7.6
spine, gated           624.9          49.5           378.9         54.8
spine, ungated         621.1          47.8           373.3         28.6
east strip, gated      626.1          11.1           378.8         12.0
partitions             639.5          12.9           429.7         12.4
clk_fab, all           374.1          32.6           227.4         30.9
=====================  =============  =============  ============  ============

The latency fell from 1,075 ps to 616 ps at SS and clk_fab's spread
stays within 33 ps. Three misses are left in the tree stage's figures:

- the partitions come 23 ps (SS) and 52 ps (FF) after the top's mean. The
  final views' tree scales less from SS to FF (295 to 206 ps) than the
  top's levels (615 to 377 ps), and the column node's input is already
  too late to hang them on at FF. The balance now delays every clk_core
  zone by the partitions' mean lateness over both corners (run c4);
- one clock gate's tree spans 210 um: placement put 28 of the 72 skid
  registers of lane 7's result FIFO in the channel between partitions 4
  and 5 (x 244 um, y 2 to 8 um), on the way to partition 7, and the rest
  in the west strip (x 31 to 35 um). Those registers arrive 586 to
  697 ps at SS, which alone makes the spread of the top's registers
  (111.4 ps at SS, 108.6 ps at FF). The same registers end the worst
  setup path of the previous routed top and carry its worst clock slew
  (runs/mvm_top_base_route.rst 6.21). They need anchoring in the strip
  (not done);
- the spine's gated registers spread over 49.5 ps (SS) and 54.8 ps (FF).

c3's routing stage (54 min, six threads) found 1,465 signal nets over the
slew bound and 760 endpoints below the hold margin on the tree stage's
routes (759 hold cells), routed the whole design again without overflow
(16 min, 11 extra iterations) and repaired on its routes: 1,354 nets with
2,154 buffers, then setup from -155.9 ps (11 endpoints, lane 7's far skid
registers) to +10.9 ps. Its final report reads setup -85.0 ps at SS
(total -166.7 ps; lane 7's skid registers again), hold -6.95 ps and 148
pins over the slew limit (worst 553.9 ps on a channel repeater). The
repair had put a wire repeater (BUFx12f, SLVT) on the trunk net to the
west strip, so trunk nets are now kept from the resizer.

The clock as the routing stage's own global route left it, against the
tree stage's routes (scripts/top_clock_report.tcl, final views):

=====================  ==================  ==================
Group                  Tree stage,         Routing stage,
                       SS / FF (ps)        SS / FF (ps)
=====================  ==================  ==================
clk_core top, mean     616.5 / 377.8       618.0 / 379.2
clk_core top, spread   111.4 / 108.6       115.5 / 103.7
spine gated, spread    49.5 / 54.8         75.3 / 63.5
partitions, mean       639.5 / 429.7       641.6 / 431.1
clk_fab, mean          374.1 / 227.4       362.7 / 216.3
clk_fab, spread        32.6 / 30.9         50.4 / 34.4
=====================  ==================  ==================

The trunk kept its delay through the new route: the means moved by less
than 2 ps (the old trunk's zones had moved by 65 to 135 ps, sections 4
and runs/mvm_top_base_route.rst 6.14). The spine's zones and clk_fab, whose
legs still run along the spine (DR-17), moved by up to 26 ps and 18 ps.

Run c4 repeated c3's tree stage on c3's placement with the trim of every
clk_core zone up to the partitions (four threads, 49 min). The second
balance added one BUFx2 ahead of each tap in three passes (partitions'
lateness over both corners 25.3, 10.9, then -3.6 ps):

=====================  ==================  ==================
Group                  c3, SS / FF (ps)    c4, SS / FF (ps)
=====================  ==================  ==================
clk_core top, mean     616.5 / 377.8       654.1 / 398.5
clk_core top, spread   111.4 / 108.6       114.0 / 110.9
partitions, mean       639.5 / 429.7       640.0 / 430.1
partitions less top    +23.0 / +51.9       -14.1 / +31.6
clk_fab, spread        32.6 / 30.9         32.6 / 30.9
=====================  ==================  ==================

The two corners cannot both be met with delay cells alone: the trim
trades 37 ps at SS for 20 ps at FF and raises the latency to 654 ps at SS.
The tree stage of c4 ended at setup -95.6 ps and hold -105.2 ps before the
routing stage (c3: -55.0 and -64.2 ps), because its hold cells were sized
on the first balance's clock.

Run c5 (flow of commit 771cfc0) took c3's floorplan and ran placement with the anchors bound to the
strip (all 72 of lane 7's skid registers stayed in it, x at most 34.6 um;
c3 had 25 at x 244 um), then the tree stage with the zone trim up to the
partitions (stopped after its three passes at +14.6 ps; it now takes up to
six) and the routing stage with the trunk kept from the resizer; four
threads, placement 9 min, tree stage 44 min, routing stage 54 min. The
routing stage read 1,481 slow nets and 838 endpoints below the hold margin
(838 cells) before routing, and its final report reads setup +17.1 ps (no
violating endpoint), hold -1.25 ps (7 endpoints) and 57 pins over the
slew limit; 6,716 hold cells, 4,755 of them in the west strip.

=======================  ==================  ==================
Group                    c3 routing stage,   c5 routing stage,
                         SS / FF (ps)        SS / FF (ps)
=======================  ==================  ==================
clk_core top, mean       618.0 / 379.2       664.2 / 408.9
all clk_core registers,  115.5 / 103.7       50.3 / 60.2
top and partitions,
spread
west strip gated,        111.7 / 100.8       29.1 / 22.0
spread
spine gated, spread      75.3 / 63.5         35.5 / 26.9
partitions less top      +23.6 / +51.9       -19.2 / +25.4
mean
clk_fab, spread          50.4 / 34.4         73.5 / 41.8
setup / hold, final      -85.0 / -6.95       +17.1 / -1.25
report (ps)
pins over slew limit     148                 57
=======================  ==================  ==================

With the skid registers in the strip the spread across every clk_core
register of both levels is 50.3 ps at SS and 60.2 ps at FF on global
routes. The latency (664 ps at SS) is over the 600 ps aimed at, on an
estimate that takes the trunk at single width, and clk_fab's spread at SS
(73.5 ps) is over 60 ps; its legs still run along the spine (DR-17).

Detailed routing with the router's own iterations (no bound) started on
c3's routing-stage database at 04:13, eight threads, on a machine loaded
with the other runs. Its 0th iteration ended with 40,519 violations after
about 80 min (the first routed top's: 40,056 at fourteen threads), so the
new clock and the spread did not by themselves make the strip routable;
c3 still had lane 7's skid registers in channel c1. The 1st iteration was
running when this record was written, and detailed routing of c5's
database (six threads) had been started at 05:35. Neither has a result
here.

4 Why the Spread Trial Lost Hold
================================

The west strip spread trial (runs/mvm_top_base_route.rst 6.20) ended the
routing stage with hold at -111.4 ps (total -56.3 ns), and its reason was
never read. Both runs' tree and routing databases were read again with
their stored global routes, SDC and the final views; the sessions repeat
the recorded figures (trial: -56.2 ps after the tree, -111.38 ps after the
routing stage; run Y: -48.61 ps and -20.56 ps).

The routing stage routes the whole design again, the clock included, after
the tree stage has balanced it. In the trial it routed the trunk net
clk_core_trunk_west_1 (x 297 to 147 um along the spine) 92 um longer, with
detours south over a partition, and the net's wire delay at FF went from
46.7 ps to 114.3 ps (run Y: 73.5 ps to 70.0 ps). The 6,318 result FIFO
registers and the lane zones behind it came 65 to 90 ps later at both
corners than the tree stage had balanced them, and the hold cells, sized
on the tree stage's routes, no longer covered the paths into them:

==============================================  =========  =========  ========
Failing endpoints after the trial's routing     Endpoints  TNS (ns)   Worst
stage, by kind                                                        (ps)
==============================================  =========  =========  ========
g_side res_data to result FIFO entries          1,457      -48.23     -80.9
g_side req_data, res_data to FIFO skid_data     123        -3.44      -111.4
g_side res_data to FIFO res_tdata               92         -1.82      -84.1
req_tdata to lane main_data (port registers)    143        -1.16      -22.0
Others                                          168        -2.1       -67.1
==============================================  =========  =========  ========

The spread itself did not move the trunk: the spine window along it held
3,631 cells in the trial and 3,615 in run Y. The trunk of section 2 no
longer runs along the spine, so the spread is on again (run c3). The
trial's tree stage also chose a port reference register at FF 23 to 40 ps
before the lane registers, which gave its hold pass 832 endpoints below
zero against 257 in run Y; sign-off chooses the reference the same way,
so the flow keeps that rule.

5 Power Grid in the Spine
=========================

The top's VSS drop (2.87% at x 89.4, y 121.0 um) was read against its
grid. Straps and vias in the spine are even between the rails: two M6
pairs fall in it, each rail has 82 M6 to M7 vias, and the 15 inner rails
of each net have an M2 to M5 via stack every 5.4 um. Only the two rails at
the spine's edges differ. Next to the partitions' M5 pins on their
spine-facing edges pdngen cuts the M5 straps back and drops the vias
(PDN-0195), and the VSS rail at y 120.96 um ran 48.6 um without a via
(x 66.1 to 114.7 um), the VDD rail at y 128.79 um 37.8 um. The drop map's
peaks sit on those two rails (VSS 20.11 mV, VDD 12.45 mV), while every
inner rail of the spine stays at or below 5.5 mV. Which rail loses the
longer stretch follows only from where each net's M5 straps fall between
the pins.

top_pdn.tcl now adds M3 stitches (0.09 um wide, pitch 10.8 um) that tie
each rail to its neighbours of the same net, and finds the M5 offset by
query so that every channel between partitions keeps a regular M5 pair
(1.968 um in the base floorplan; with the old offset, the M3 stitches
alone let pdngen repair two channels on M3 and cut their rails off M6).
Estimated on the routed top of commit 063de40 with the grid replaced and
OpenROAD's analyze_power_grid fed with the sign-off run's instance powers
and layer resistances (the same script read the old grid as sign-off did):

======================================  ========  ========
Grid                                    VSS       VDD
======================================  ========  ========
Old grid                                2.87%     1.78%
M5 offset moved only                    1.12%     3.99%
M3 stitches with the old offset         50.18%    50.69%
Both (committed)                        1.12%     1.20%
======================================  ========  ========

These are estimates on the old placement. Runs c3 to c5 carry the new
grid; no sign-off has read it yet.

6 Partition: Hold Repair at Global Routing
==========================================

The partition's routing stage spent 6,832 s of its 8,006 s in hold repair
(the signed-off build's log): 604 endpoints within the 15 ps margin, all
at FF, repaired with 1,188 buffers at 5.75 s each, since every buffer
starts an incremental global route whose rip-up runs while some overflow
remains (the stack samples were all in FastRoute's maze routing). The log's
"Inserted 10 hold buffers" counts the last pass only, and the figure in
runs/mvm_partition_base_route.rst 10 repeats it.

The misses come from the clock wires. Between the placement estimate and
the global routes, the capture clock of those endpoints moved +26.5 ps
(median), the launch clock +9.7 ps and the data +0.5 ps, because
partition_rc.tcl estimates clock wires with M5's 19.3 ohm/um. The stock
clock estimate (51.4 ohm/um) reads them with a median error of 0 ps.
Setting the stock figures for the repair after the tree only, with the
tree unchanged, was tried in a scratch folder (three threads, the machine
loaded). Rebuilt from the partition's placement, the tree came out the
same, and the repair after it found 3,317 endpoints and added 8,356 hold
buffers (5,887 with the M5 figures). Global routing then ended without
overflow and read 317 endpoints within the margin and 16 below zero
(worst -9.59 ps) before the routing stage's repair, against 451 and 128
on the committed flow; but the incremental route after the stage's slew
repair had not ended after 79 min and was stopped. Stacked on the
committed tree database instead, the 2,520 extra buffers crowded a column
under bank 2's west edge (877 hold buffers in x 150 to 172, y 0 to 36 um,
539 before) and global routing failed with GRT-0116. The stock figures
are about 14 ps pessimistic for a tenth of the endpoints, which costs
cells where the partition has no room for them. The flow keeps the M5
figures; a resistance between the two (twice M5's was less pessimistic in
the same calibration) was not tried. The narrowed partition, built with the current
flow in this session, spent 16 min in the same stage (445 hold buffers)
and routed to zero violations (1 h 20 min at four threads).
