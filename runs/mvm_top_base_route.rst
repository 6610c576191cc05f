.. ==========================================================================
.. mvm_top_base_route.rst  Top level from placement towards routing
.. ==========================================================================

==========================================
Top Level, Base Outline, Placement to Tree
==========================================

1 Run
=====

The top was synthesized again from the RTL of commit fb07a43, with the
partitions' scan outputs gated by scan_en. The partition views come from
the pinned placement of the partition (partition_3_place.odb), each corner
in a session of its own. Six threads, OR_SEED 7. The stage times of the
last placement were 90 s for synthesis with the views, 73 s for the
floorplan, 6 min 20 s for placement (global placement 96 s, resizing 60 s,
detailed placement 2 min) and 79 s for the timing repair after it.

2 Synthesis
===========

Synthesis had merged the reset distribution tree. The RTL gives every
branch its own register (the wires ending in _t1_n, _t2_n and _t3_n), but
the coarse optimization found them equal and kept one register per stage,
so one fabric register (g_fab_reset[7].fab_t1_n) drove all 1,088
pass-through flops, and one core register each stage of the whole core.
This was the clk_fab miss of the previous placement (-33.7 ps, 700 ps of
buffering from the tree register). The flow now sets the keep attribute on
every register that drives such a wire before synthesis
(top_synth_keep.tcl), and stops if the count of registers and branches
differs::

    top_synth_keep: 67 reset tree registers kept

The top now has 29,619 cells, of which 11,054 are flops.

3 Placement
===========

3.1 Cause
---------

The partitions cover 92% of the core. Global placement starts from the
core centre and stops well before it converges (GPL-0305 below an
overflow of about 0.35 in every earlier trial), so every cell that the
wirelength pulls into a partition stays there. The lane logic sits on
the straight line from its pins to its partition, which for lanes 1 to 3
and 5 to 7 runs through the partitions along the spine. The detailed
placer then carried each cell to the nearest free row, up to 150 um away,
which took it 19 to 35 minutes and left the pin register of
req_tready[7] about 400 um east of its pin.

3.2 Fix
-------

The cells whose place the floorplan fixes are placed before global
placement and held FIRM while it runs (top_anchors.tcl), in row segments
next to their targets:

- each register that a top pin or a partition pin reaches through at most
  three gates on nets of four loads or fewer, with its port buffer, beside
  the pin (north and south pins drop to the spine)
- every other named cell of lane k, in the west strip level with the
  lane's pins

The port buffers are inserted by the hook for that reason, and
timing-driven global placement is off, since its first step removes
buffers. Global placement then places only the gates (1,312 um2) and
stops at an overflow of 0.55, before it diverges. The cells left over a
partition are moved out through its nearest edge before legalization
(top_evacuate.tcl), which cut detailed placement from 21 minutes to 2
(average displacement 2.1 um, at most 25.8 um). The west strip is 28 um
wide (die 879.4 x 250.0 um, 3.52:1), because the lane logic fills 60% of
a 20 um strip before repair. Repair estimates signal wires with the M6
figures, since the long nets cross the partitions on M6 and M7.
Placement repair left scan_en with one driver for 11,000 loads (a slew of
115 us), because the functional SDC holds it constant; it is freed for
that step (top_resize.tcl).

3.3 Results
-----------

The following table gives the placement timing at SS with ideal clocks,
5% derates and the functional SDC.

=====================================  ============  ============  ===========
Stage                                  clk_core WNS  clk_fab WNS   TNS
=====================================  ============  ============  ===========
previous run, after timing repair      -473.7 ps     -33.7 ps      -5,772 ps
after detailed placement               -49.9 ps      +153.6 ps     -49.9 ps
after timing repair                    +24.9 ps      +153.6 ps     0
=====================================  ============  ============  ===========

The one miss before repair ran from scan_in[57] to scan_in[1] of P7 under
the 550 ps input budget. The paths of the previous misses now have
slack::

    g_lane[7].u_lane_stage.req_tready$_SDFF_PN0_/D     1042.92  876.38  166.54 (MET)
    u_fab_pass.g_group[0].second_stage[0]$_SDFF_PN0_/D  938.11  425.96  512.15 (MET)

The worst hold slack with ideal clocks is -0.1 ps. The top's cells take
8,272 um2, 38.3% of the 21,600 um2 outside the partitions.
check_floorplan_top.tcl passes on the placement.

4 Scan
======

The top's own flops are stitched after global placement by
top_scan_stitch.tcl: 4 chains of 2,489 flops on clk_core and 2 of 549 on
clk_fab. The flops of each clock are cut into sectors of equal count
around that clock's scan pins, and each chain runs out through one half of
its sector and back through the other, keeping the flops of one clock net
together. Every chain has odd length, so each ends in an inverter, then in
an AND with scan_en in place of the tie of its scan_out port. Only the 6
flops of the two mvm_reset_sync instances stay off the chains, and no
chain starts or ends on a flop that samples a synchronizer.
check_floorplan_top.tcl traces every chain from scan_in to scan_out
through the buffers that repair adds, and fails on the unstitched
floorplan (7 failures).

5 Clock Tree
============

5.1 Partition Views
-------------------

The pinned partition had no clock tree, and its views carried the bare
clock net (1,716 fF on the clock pin, 0 to 326 ps of insertion that the
arcs did not count). The tree builder put that load on one leaf (1.55 ns
of slew) and the first tree attempt read -1,252 ps. The views are now
written from the routed partition of commit 03104db with its own SPEF,
each corner in a session of its own (top_partition_views.tcl, from an
SDC with no driving cell). They give 215 to 378 ps of insertion at SS and
140 to 144 ps (minimum) at FF. A placed partition still gets a
provisional tree in the view session only. The partition's routed pins
lie up to 96 nm from the pinned placement's, so the top was run again
from synthesis on these views (synthesis, floorplan and placement took
15 minutes with six threads).

5.2 Trunks
----------

The stock tree builder, run on the whole clock, spread the registers'
arrivals over 560 to 690 ps in every setting tried (macro clustering of
50 um, no insertion delay, no clock net repair, buffer distance 80 um).
Each clock is therefore split into zones of 60 um with a tap buffer each,
the clock gates of a zone apart from its registers, and the taps hang on
a trunk along the spine with a repeater every 150 um (top_pre_cts.tcl).
The tree builder builds only the zones and the gated nets. After the
tree, top_clock_balance.tcl adds delay buffers ahead of each early zone
until its mean arrival meets the latest zone's, and hangs each
partition's clock pin on the trunk net that reaches it nearest its
insertion delay ahead of the registers' mean.

With the trunk fed from the clock pin on the west edge (run n), the
insert stream's registers at the east end missed setup by up to 78.3 ps
at SS. Their clock ran through five trunk repeaters and 750 um of wire,
while the west zones were evened out with delay cells. The wire scales
less between corners than the cells do::

    u_insert_east.main_data[100]/CLK   557.9 ps at SS   443.0 ps at FF
    g_lane[0].u_lane_stage.main_data[5]/CLK   651.6 ps at SS   369.7 ps at FF

The east registers were thus 84 ps early against the ports' mean at SS
and 116 ps late at FF, and hold repair at FF put up to seven hold buffers
(about 430 ps at SS) on an insert input. Each trunk now starts at the
middle of its zones' span on the spine and runs both ways, so the lanes'
registers in the west strip and the insert registers in the east strip
are reached through the same wire and repeaters. The clk_core pin, on the
west edge, feeds the middle through a buffer beside it and two repeaters.
A first version without that buffer (run o) left the clock pin driving
28 fF at a slew of 184 ps, and the partitions at the two ends could not
be reached early enough (partitions 3 and 7 were 117 ps late).

5.3 Scan Inputs of the Partitions
---------------------------------

The partitions' timing views time scan_in as data, since a view cannot
carry the condition scan_en = 1. In the functional SDC the chains' inputs
of the east partitions were then timed from the west scan pins across the
core (u_partition_7/scan_in[3] at -175.6 ps in run o). The functional SDC
now sets a false path to the partitions' scan_in pins.
scripts/check_scan_in_func.sh shows on the partition netlist that each
scan_in port reaches only the SI pin of a scan flop whose SE is driven
from scan_en through buffers alone, which the functional mode holds at 0.
It passes on the routed netlist of commit 03104db (8 of 8 endpoints) and
fails when asked for test_mode as the enable.

5.4 Results
-----------

The following table gives the timing after the tree and the repair that
follows it (functional SDC, placement parasitics, SS for setup, both
corners for hold), from the flow's own report.

=======================================  ==========  =========  ============
Run                                      Setup WNS   Hold WNS   Hold buffers
=======================================  ==========  =========  ============
m: views of the pinned placement         -75.4 ps    +6.8 ps    2,293
n: routed partition views, west feed     -92.6 ps    +13.5 ps   2,400
o: trunk from the middle, no pin buffer  -166.0 ps   +8.6 ps    5,657
p: pin buffer, scan_in false path        +1.0 ps     +11.8 ps   3,283
=======================================  ==========  =========  ============

In run p the registers' mean clock arrival is 672.7 ps at SS, every zone
lies within 30 ps of the latest, and every partition's clock pin lies
within 8.1 ps of its target of 393.6 ps (the mean less the view's
insertion of 279.0 ps). The clock tree step took 5 min 44 s.

6 Global Routing
================

Global routing of run p (top_pre_grt.tcl: a layer reserve of 0.15 on M2
to M5 and 0.20 on M6 and M7, up to 100 congestion iterations) spent 6
minutes in pin access and began its extra iterations at 12:37. It had run
11 of them by 13:10, each slower than the last, and was stopped. Its
congestion report after 10 iterations (capped at 20,000 entries) holds
22,286 units of horizontal and 19,650 of vertical overflow, binned here by
location::

    horizontal, by y:  100-110 um 1,726   110-120 um 3,480   120-130 um 4,945
                       130-140 um 3,162   140-150 um 1,823   elsewhere 7,150
    horizontal, by x:  0-400 um 20,054    400-600 um 2,013   600-880 um 219
    vertical, by y:    110-120 um 8,775   130-140 um 6,657   elsewhere 4,218
    vertical, by x:    100-200 um 6,797   300-400 um 8,618   elsewhere 4,235

The horizontal overflow lies along the spine (y 119.9 to 129.9 um) in its
west half, where the lane buses run from the west strip to partitions 1
to 3 and 5 to 7, and the vertical overflow lies in the gcell rows just
inside the partitions' spine-facing edges, where their pins stand on M5.
The spine is the only place below M6 between the rows, and the
partitions' pins all face it.

6.1 Cause
---------

Global routing was then run on copies of the database with
``-allow_congestion -congestion_iterations 0`` (about 20 s each, without
pin access) to count supply and demand. After resizing, 9,364 repair
repeaters stood over the partitions on the straight paths of their nets,
and top_evacuate.tcl moved each one to the nearest partition edge, mostly
into the spine. 8,056 repeaters (about 1,550 um2, a fifth of the spine's
area) stand there, about seven on each lane request or result net. Every
segment between two of them begins and ends in the spine, so 1,176 such
nets cross x = 150 um and 1,162 cross x = 300 um against about 434 free
horizontal tracks in the spine. Over a partition the router counts only 4
of the 9 M6 tracks in a gcell as free, for a reason not found, and M7 is
12% used.

The following table gives the router's total overflow after its first
pass for each trial.

============================================================  =========  ======
Trial                                                         Overflow   Change
============================================================  =========  ======
flow settings (run p)                                         665,517
no reserve on M6 and M7                                       513,158    -23%
spine repeaters removed                                       478,676    -28%
spine repeaters removed, no reserve on M6 and M7              309,082    -54%
one BUFx6f for each channel crossed, no reserve on M6 and M7  275,391    -59%
============================================================  =========  ======

None of the trials was checked for timing, slew or legal placement, and
none brings the overflow near zero. Repair repeaters must stand in the
channels between partitions, one for each channel crossed, rather than be
moved into the spine, and the lane nets must spread over the partition
rows' M6 rather than stay in their 30 um pin bands. That change to the
placement stage is the next run.

6.2 Second Cause: M6 over the Partitions
----------------------------------------

The router's congestion report gave a capacity of 4 to every overflowing
gcell over a partition on M6, at any height between the power straps,
while the spine's gcells had 14 to 31. Its resource table gave M6 2.55 M
units against 5.33 M for M7, which has the same pitch. The placed top of
section 6.3 was written to DEF and read again with the cell LEFs and
three abstracts of the partition, and routed once without iterations
(signal layers M2 to M7, no reserve on M6 and M7, 0.15 on M2 to M5, 3
threads, about 30 s each):

===============================================  ==========  ==========  ===================
Partition abstract                               M5 units    M6 units    First-pass overflow
===============================================  ==========  ==========  ===================
as written (obstructions M1 to M5)               722,093     2,553,113   141,161
no M5 obstruction                                3,002,130   5,276,777   not run (M5 open)
no M5 obstruction, M5 routing obstruction at     726,253     5,276,777   3,615
the top over the same rectangle
===============================================  ==========  ==========  ===================

The first row gives the same overflow as the same placement read from its
database (141,161). In the last row the overflow is 1,282 units on M2,
1,464 on M4, 474 on M6, 385 on M5 and 10 on M7, and M6 is 24% used.
The global router thus keeps back about half of the layer just above a
macro's topmost obstruction. The top's flow
now reads a routing abstract (mvm_partition_route.lef, written beside the
full one by top_partition_views.tcl), which is the full abstract less its
M5 obstruction, and top_keepouts.tcl puts that obstruction back as a
routing obstruction of the top over the same rectangle. M5 stays closed
over the partitions for both routers. The full abstract is the one that
sign-off and chip integration read. The M6/M7 reserve is now 0.10.

6.3 Repeaters in the Channels
-----------------------------

After placement repair, its repeaters between the west and east strips
(10,772 named wire*) are removed and each net that still crosses a
channel between two partition columns gets one BUFx6f in each channel
that it crosses (top_channel_repeaters.tcl, before detailed placement):
3,336 repeaters on 1,841 nets. A lane's repeaters stand at the height of
its west-strip end, scaled from its half of the core onto its partition
row, so that no lane runs in the spine. The insert bus, whose loads stand
in the spine, runs beside it over the rows, north and south in turn. One
repeater every 210 um of M6 (2.5 kOhm, 37 fF) keeps the slew well inside
the limit, and timing repair adds more where a path needs it. With the
full abstract, the first pass of the router on this placement read
141,161 units of overflow (run p's placement, same settings: 400,997), and the
channel repeater nets still took 171,000 um of the spine, since with half
of M6 over the partitions the spine was the cheaper way.

6.4 Runs r, s and t
-------------------

Run r was placed with both changes and its clock tree built (28 um west
strip). Global routing began its extra iterations without overflow on M6
and M7 but was stopped after 16 of them (37 min). After 10 it still held
16,535 units, of which 14,456 lay in the west strip's rows, at x 8 to
16 um. The strip's cells took 66% of its area (4,583 um2, 26,967 cells, of
which 4,219 hold buffers), and the pin registers and lane cells had been
packed shoulder to shoulder from the west edge by top_anchors.tcl.

Run s widened the west strip to 36 um (die 887.4 x 250.0 um, 3.55:1),
which brought the strip to 51%. The anchors still packed the west edge,
and the router's first pass after the tree read 50,986 units (M2 25,147,
M4 15,514, M6 9,569), again at x 8 to 16 um. It was stopped.

Run t gives each anchor its width over a density of 0.55 in its row, so
that the shelves leave room for repair and hold buffers and tracks for the
strip's own wiring. The following table gives the router's first pass
(no extra iterations, flow settings) for these runs.

==========================================  =========  ==========  ==========
Run and stage                               M2 and M4  M6          Total
==========================================  =========  ==========  ==========
p, after the tree (section 6.1)             421,832    241,888     665,517
s, after the tree                           40,661     9,569       50,986
t, after detailed placement                 4,414      1,507       7,175
t, after the tree                           9,088      2,632       12,821
u, after the tree                           6,270      2,250       9,755
==========================================  =========  ==========  ==========

In run t the remaining first-pass overflow lies in the spine beside the
lane pins of P0 and P4 (x 50 to 100 um) and in the south-west corner,
where lane 7's result FIFO stands against the core's edge. After the tree
and repair run t reads setup -87.4 ps and hold +13.8 ps at placement
parasitics, with 8,678 hold buffers (run s: -38.8 ps, +11.3 ps, 3,862). The strip's
cells take 53% of it (4,728 um2, 28,603 cells, of which 5,893 hold
buffers).

A density map of run t after the tree (6 x 10 um bins) showed the
strip's columns from x 0 to 24 um at 80% to 98% and those beyond 24 um
nearly empty, since the repair and hold buffers had filled the gaps left
between the anchors. Global routing of run t kept 1,223 units after 10
extra iterations and 1,006 after 20 (2.7 min each), all in the south-west
corner, and was stopped. A second global routing of the same tree with
``-allow_congestion`` and 20 iterations reached its 19th iteration, began
a second round with the clock nets' rules disabled, and was stopped too.

Run u spaces the anchors at a density of 0.37, which spreads them over
most of the strip's width. After the tree and repair it reads setup
-48.2 ps and hold +6.0 ps at placement parasitics, with 8,014 hold
buffers. Its global routing (flow settings, six threads) read 182 units of
overflow after 10 extra iterations, 30 after 20 and 8 after 30, beside
the lane pins of P0 and P4, at 1.3 to 4.5 min an iteration. It was still running when
this record was written. runs/mvm_top_base_placed.png is run u after the
tree (scripts/layout_png.py on its DEF with the full partition abstract).

6.5 Trial Top on Views of the Partition's Tree Database
-------------------------------------------------------

The build folder was empty at the start of this run, so every result was
built again from the committed files (commit 1cd8fbd, then 96304f9, whose
changes touch the narrowed outline only). While the partition was being
routed, a trial top was built in a folder of its own with views written
from the partition's 4_cts.odb (four threads), to study global routing.
Its figures are not the base outline's, because the views of the routed
partition differ in clock latency and timing.

After the tree and repair the trial reads setup -53.3 ps and hold +5.4 ps
at placement parasitics (flow log), with 8,242 hold buffers. The registers' mean
clock arrival is 683.7 ps at SS, and the partitions' clock pins hang on
the trunk at 501 ps. The worst setup paths end at clock gate enables of
the insert stream and of two result FIFOs (-52.6, -35.2 and -2.1 ps) and
at ins_ready (-33.4 ps). A gate is clocked about 87 ps before the
registers behind it, and its enable comes from ins_valid, whose budget
leaves 561 ps after the port.

Global routing with the flow's settings read 10,950 units of overflow at
its first pass (trial script, same settings), then 242 after 10 extra
iterations, 54 after 20 and 27 after 30, at about 4.5 min an iteration
(run u: 182, 30 and 8). The rest lies in the spine beside the lane pins of
P0 and P4 (x 50 to 125 um), by then more vertical than horizontal.

The first-pass overflow in the spine's west end was traced by net. Of the
nets there, the request and result buses of the eastern lanes (results of
lanes 1, 3, 5 and 7 above all) pass through it, because the inverters
after their side registers and the repair buffers that follow are placed
in the spine on their way to the west strip. Two placement changes were
tried on the trial and not kept:

- Evacuating every cell that lies over a partition and has a pin in the
  west strip to the strip's edge (1,719 of 5,022 cells) raised the
  first-pass overflow after detailed placement from 6,982 to 211,831
  units, because the moved cells drew their other nets across the rows.
- Anchoring the side registers of P0 and P4 in the west strip instead of
  the spine found no room within 8 um of the spine (top_anchors: no room
  near g_side[0].req_data[11]), since the lane anchors already take the
  strip's rows at a density of 0.37.

Two routing trials on the trial's tree database were started with 40
extra iterations and no report between them: the spine's reserve on M2 to
M5 lowered from 0.15 to 0.05, and the reserve lowered to 0.10 on M2 to M5
and 0.05 on M6 and M7 over the whole core. Neither stopped early for lack
of overflow. After 4 h 20 min they were in their 37th and 40th iterations,
at 3 to 5 min an iteration, no faster than the flow's settings, and their
final overflow was not read before this record was written.

6.6 Run v: Insert Stage Anchored, Evacuation by Added Wire
----------------------------------------------------------

The build folder was empty again at the start of this run. The top now
reads early views of the partition (written from its 4_cts.odb) up to its
clock tree and the final views (from the routed partition) from global
routing on (flow/mvm_top/config.mk), so it was built beside the
partition's detailed routing. Runs v0 to v2 are all on the early views,
with six threads. The first of them repeated the trial of section 6.5
exactly (setup -53.28 ps, hold +5.41 ps, 8,242 hold buffers).

The worst setup path of v0 ran from ins_valid at the east edge
(x 887 um) through a NAND2 and an AO21 at x 782 to 788 um, an AOI21 at
x 676 um and a repeater at x 717 um back to the insert stage's clock gate
at x 875 um. The AOI21 also reads main_valid, which global placement had
put at x 620 um with the credit counters of the eight partitions, the
other valid flag and the gates themselves, since those cells talk to
every partition. v1 anchors the insert stage's named cells that are not
anchored yet (38) beside the insert pins (top_anchors.tcl).

The spine's overflow was traced to the repeaters that the repair after the
tree puts on the lanes over P0 and P4. Of the 727 repeaters named wire*
that stood in the spine west of x 200 um after the tree in v0, the first
twelve listed each sat on a net from the west strip (x 34 um, y 162 to
184 um) to a channel buffer (x 245 um, y 162 to 165 um): placed at the
middle of the net over P0, each had been moved to the nearest edge of the
partition, the spine, 35 to 55 um away, and drew its lane down through
the spine and back. v2 moves a cell that lies over a partition to the
edge that adds the least wire to its nets (half perimeter, the other
pins where they stand), and to the nearest of those on a tie
(top_evacuate.tcl). After detailed placement it moved 4,254 cells (west
540, east 493, south 1,564, north 1,657), after the tree 5,113.

======================================  ==========  ==========  ==========
Figure (flow log; first pass by the     v0          v1          v2
trial script, flow settings)
======================================  ==========  ==========  ==========
Setup after the tree and repair         -53.28 ps   -14.23 ps   -0.52 ps
Hold after the tree and repair          +5.41 ps    +5.91 ps    +10.33 ps
Hold buffers after the tree             8,242       7,839       5,860
Global routing, first pass              10,950      10,609      not read
Global routing, after 10 iterations     242         not run     0 (after 9)
======================================  ==========  ==========  ==========

v2's global routing (trial script, 100 iterations allowed, four threads)
reached no overflow after 9 extra iterations in 9 min 20 s, with M4 at
35.6% and M6 at 28.0% of their capacity. v1's worst paths after the tree
ended at the result FIFO gates of lane 6 (-14.2 ps), whose enable comes
from res_tready[6] through four hold buffers that the repair put on the
port's net ahead of its fan-out to the gate and to the FIFO's registers.

6.7 The Clock at Global Routing
-------------------------------

v2's tree database was taken through the flow's global routing stage in
a folder of its own, on the early views (trial; six threads). Its repair
at global routing read setup -204.2 ps before and -122.5 ps after the
setup repair (223 endpoints, worst g_side[7].req_data[87]), then 4,174
endpoints with hold violations, worst -144.6 ps and total -113.0 ns
(g_lane[7].u_result_fifo.skid_data[71], scan input). Hold repair had
brought the total to -49.7 ns when the run was stopped.

A session of its own (four threads) measured each zone's mean clock
arrival at SS on v2, first with the placement estimate that the tree and
top_clock_balance.tcl use, then after global routing (flow settings) with
its parasitics:

==============================  ===================  ===================
Zones                           Placement estimate   Global routing
==============================  ===================  ===================
clk_core, 35 zones              673.0 to 695.7 ps    876.6 to 1,099.7 ps
clk_core, west strip (10)       673.9 to 695.7 ps    1,074.2 to 1,099.7 ps
clk_core, spine x 380 to 490    676.5 to 686.2 ps    876.6 to 883.0 ps
clk_fab, 10 zones               356.2 to 374.6 ps    365.1 to 391.0 ps
==============================  ===================  ===================

So clk_core arrives 190 to 415 ps later once its wires are routed, and
its zones spread over 223 ps instead of 23. The path to a west-strip
register shows where: each feed and trunk repeater (BUFx24, about 150 um
apart) takes 109 to 145 ps with output slews of 30 to 50 ps, where the
placement estimate of v1's tree gave 56 to 69 ps for the same stages, and
the repeater from the branch to a west-strip tap takes 187 ps. The trunk nets' wire capacitance is
1.6 to 2.1 times the estimate (clk_core_trunk 72.6 fF against 44.2 fF,
clk_core_branch_4 69.6 fF against 32.4 fF). A third session
(report_wire_length after global routing) gave the routed lengths:

==========================  ======================  ========  ============================
Net (driver)                Driver to next stage    Routed    M4, M5, M6, M7 (um)
==========================  ======================  ========  ============================
clk_core_feed_1             147 um                  236 um    92, 58, 68, 18
clk_core_trunk_west_1       150 um                  311 um    97, 67, 71, 76
clk_core_trunk (4 loads)    two ways from x 435     403 um    70, 20, 242, 72
clk_core_branch_4 (17)      west end of the trunk   333 um    216, 108, 9, 0
==========================  ======================  ========  ============================

So the trunk runs along the spine with detours of up to twice its length,
a third to half of it on M4 and M5 (20 and 19 ohm/um against M7's 12.5).
The balance, built on the estimate, is then wrong by up to 223 ps, which
is the hold and setup damage above. The top's tree needs its trunk on M6
and M7 (or a wider rule) and its balance measured on routed clock wires;
neither is done yet.

A first try read the trial's guides into a new session (read_guides) for
the same measure. It gave every clock net no wire capacitance, and so
clock arrivals 150 to 330 ps earlier than the estimate; those figures are
void and were not used.

6.8 Early and Final Abstracts
-----------------------------

The final views were written for the first time from the rebuilt routed
partition (6_final.odb of bdb5764), with the flow's own rule. Its
scripts/compare_abstracts.sh stopped the flow: every obstruction of the
final abstract reached y 118.625 um against 117.743 um in the early one
(one box a layer, x 1.08 to 204.984 um in both). The routed partition's
wires use the margin between its core (to 117.72 um) and its north edge
(118.8 um): its DEF has 159 M2, 124 M3, 17 M4 and 7 M5 routing
statements above 117.743 um. The top is
routed on the early abstract, so it could have routed in that margin over
the partition's wires. flow/scripts/top_partition_views.tcl now stretches
every obstruction over the partition's full height (0 to 118.8 um) and
keeps the x extent, which compare_abstracts.sh still checks. With that,
both abstracts agree (commit 8ce9c40, compare_abstracts: pass). The top's
placement and tree of run v2 were built on the earlier abstract.

6.9 Trial: Upper Clock Nets on M6 and M7
----------------------------------------

The trial script of section 6.7 was run again on run v2's tree database
(four threads, on a machine shared with two partition runs) with the
clock's layer range set to M6-M7 in place of M4-M7
(set_routing_layers -clock). The global router holds a test for clock
nets that are not leaves (GlobalRouter::isNonLeafClock in its binary), so
the range is taken to bind the trunk and the upper tree nets and not the
leaves; that was not checked net by net.

- With the flow's 100 congestion iterations the router still had
  overflow after 22 extra iterations (about 40 min of them; run v2 had
  none after 9, in 9 min 20 s). Stopped.
- With 5 iterations, each time they ended with overflow the router took
  the non-default rule off one clock root net (GRT-0273) and began again:
  11 nets in about 35 min. Stopped.

No zone figures came out of either. Held to two layers, the upper clock
nets crowd M6 and M7 along the spine, where the lanes and the insert bus
run too, so the layer range is not changed. Still open: a balance
measured on routed clock wires, for example by global routing inside the
tree stage before top_clock_balance.tcl, and a tree without the
non-default rule, which the router was dropping anyway.

6.10 Trial: Clock Wires Estimated as Routed
-------------------------------------------

From the per-layer routed lengths of section 6.7, the two trunk stages
carry 27.3 and 33.7 ohm and 0.286 and 0.357 fF per micron of their
estimated length (M7's figures are 12.5 ohm and 0.147 fF). The tree stage
of run v3 (the commit 8ce9c40 rebuild, the same as run v2 up to the tree:
setup -0.5 ps, hold +10.3 ps after repair) was run again in a build folder
of its own with the clock estimated at 30 ohm/um and 0.32 fF/um
(top_rc.tcl, not committed), six threads.

======================================  ====================  ====================
Figure (flow log)                       Run v3                Trial
======================================  ====================  ====================
clk_core zones' mean arrival (SS)       672.2 to 694.4 ps     1,373.7 to 1,428.8 ps
Delay buffers on the clock              361                   695
Setup / hold before repair              -365.8 / -96.7 ps     -307.6 / -490.3 ps
Setup / hold after repair               -0.5 / +10.3 ps       -141.7 / -368.6 ps
Hold buffers                            5,860                 12
clk_core setup skew (report)            376.6 ps              642.2 ps
======================================  ====================  ====================

The tree builder, given the heavier wire, built deeper zone trees, and
the insertion doubled; the repair then inserted 12 hold buffers and left
both setup and hold far off. The estimate stays at M7's figures. What
remains is to keep the tree as it is built now and balance it on routed
clock wires (global routing inside the tree stage, section 6.9).

6.11 Trial: Balance on Routed Clock Wires
-----------------------------------------

top_post_cts.tcl can now global-route the placed tree in the tree stage
with the routing stage's settings (TOP_ROUTED_CLOCK = 1), so that
top_clock_balance.tcl measures the zones on global-routing parasitics and
routes the delay buffers that it adds incrementally before each measure.
The tree stage of run v3 was run so in a build folder of its own (six
threads):

==============================================  ========================
Figure (flow log, global-routing parasitics)    Trial
==============================================  ========================
clk_core zones' mean arrival                    1,049.5 to 1,102.9 ps
Partitions' clock against their target          7 to 74 ps late
Delay buffers on the clock                      496
clk_core registers' latency (report)            659.8 to 1,455.0 ps
clk_fab registers' latency (report)             217.2 to 459.4 ps
Setup / hold before repair                      -745.2 / -244.2 ps
==============================================  ========================

The zones' means now spread over 53 ps at routed parasitics (223 ps in
section 6.7), but the registers inside the zones do not: the tree
builder's zone trees and gated nets, built on the M7 estimate, spread
over hundreds of picoseconds once routed (the latest, the insert
stage's ins_data_held registers behind their gate, were 156 ps after
the zones' mean already at the estimate in run v3). repair_design then
stopped with EST-0104 (inconsistent parasitics state), so no repaired
figures came out. The switch is off in the flow. Next: zone trees and
gated nets that hold their skew once routed (their own estimate, upper
layers or a wider rule for them), and the parasitics state for a repair
in that stage.

6.12 Run v5: Clock Gates Zoned at their Registers, Second Balance on Routed Wires
---------------------------------------------------------------------------------

The partition's clock-tree database changed with commit a1e35d2, so the
top was built again from synthesis on new early views (run v4, commit
56a1f97 flow, six threads). Their insertion is 182.5 ps at SS (279.0 ps
in run p). After the tree and its repair v4 read setup -4.6 ps and hold
+6.7 ps with 6,126 hold buffers (flow log).

A session of its own measured every register's clock arrival at SS on
v4's tree database, first with the placement estimate, then after a
global route with the routing stage's settings (four threads):

==================================  ==================  ==================
Registers' arrival (11,060)         Placement estimate  Global routing
==================================  ==================  ==================
v4: 10th, 50th, 90th percentile     590, 681, 688 ps    777, 1,007, 1,022 ps
v4: latest                          802 ps              1,229 ps
v5: 10th, 50th, 90th percentile     658, 680, 691 ps    826, 978, 994 ps
v5: latest                          803 ps              1,125 ps
==================================  ==================  ==================

(the earliest, about 357 to 365 ps, are clk_fab's.) The latest in v4
were g_side[4]'s ins_data_held registers (1,228 ps), whose clock ran from
clk_core_tap_23 at x 815 um through two repeaters that the repair had put
on the net (x 701 and 449 um) to the clock gate at x 193 um. The gate had
been placed at x 815 um beside its enable logic and zoned there, and the
tree builder then moved it 623 um to the middle of its registers. Five
gates ended more than 60 um from their taps (g_side[4], [5] and [6]'s
insert gates 623, 406 and 197 um, two request gates about 70 um).
top_pre_cts.tcl now zones a clock gate at the middle of the pins that its
gated net drives and moves it there before the tree (run v5); every gate
then lies within 51 um of its tap. v5's repair after the tree read setup
-3.2 ps and hold +6.7 ps with 5,841 hold buffers (-500.8 ps of setup
before the repair: the enable paths now cross to the moved gates).

The zones still arrive some 300 ps later at global-routing parasitics,
by amounts that differ from zone to zone. The tree stage now ends, when
TOP_GRT_BALANCE = 1, with top_grt_balance.tcl: the repaired design is
global-routed with the routing stage's settings, the first balance's
delay buffers and partition feeds are taken out, and top_clock_balance.tcl
balances the zones and hangs the partitions again on routed clock wires
and on the final views' insertion, routing what it adds incrementally.
Run on v5's tree database with the final views of the b585a7b partition
(a run script with the same code, six threads):

==========================================  =========================
Figure (global-routing parasitics, SS)      Second balance
==========================================  =========================
clk_core zones' mean arrival (35 zones)     1,005.5 to 1,040.7 ps
clk_fab zones' mean arrival (10 zones)      454.2 to 480.4 ps
Final views' insertion                      295.4 ps (early: 182.5 ps)
Partitions' clock against the target        -5.9 to +8.0 ps
Delay buffers on the clock                  469
Worst setup / hold, before any repair       -194.2 / -113.1 ps
==========================================  =========================

The same code run at the start of the routing stage instead (its first
version) balanced alike, but the stage's own repair_design then stopped
with EST-0104 (inconsistent parasitics state), as in section 6.11; at the
end of the tree stage no repair follows in the session. The routing stage
was then run on that database (final views, six threads; flow log):

- Global routing ended without overflow after 10 extra iterations (9 min
  44 s; M4 37.3% used, M6 28.1%).
- repair_design took 74 minutes (4,429 s) and added 1,831 buffers on 1,412
  nets; why it runs so long at this level was not studied.
- repair_timing: 30 endpoints with setup misses, worst -119.7 ps (clock
  gates' enables of the result FIFOs and the insert stage, and g_lane[7]'s
  skid registers), repaired to +11.6 ps with 23 buffers and 32 resized
  cells.
- Hold: 2,334 endpoints, worst -99.2 ps (g_side[5].res_data[13]), total
  -19.8 ns. After 180 iterations, about 20 minutes, the total was
  -16.4 ns and the worst unchanged; the run was still going when this
  record was written, and its end is not recorded here.

7 Not Run
=========

The top has no detailed routing, GDS or sign-off run, and its global
routing has not run on the final views. Flat timing, the IR split and the
top's port skew at the routed corners wait for them.
