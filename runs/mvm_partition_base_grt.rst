.. ==========================================================================
.. mvm_partition_base_grt.rst  Global route over the delta banks
.. ==========================================================================

=======================================
Partition, Base Outline, Global Route
=======================================

1 Run
=====

The second clock-tree run (runs/mvm_partition_base_cts.rst) went on to
global routing with the stock settings: 30 congestion iterations and a
layer adjustment of 0.25 on M2 to M5. It stopped after two rounds:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_regs
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion reports of the second round held 10,199 overflowing global
cells at iteration 5 and 4,575 at iteration 30. The first round had gone
from 10,112 to 4,820 before it was restarted.

2 Diagnosis
===========

The table gives where the overflow of iteration 20 of the first round lay,
in boxes of 20 x 20 um, the north row first (x in um). Of the 9,359
overflowing cells, 8,770 had no capacity at all in the overflowing
direction, 8,356 of them horizontal.

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
0-20     20-40    40-60    60-80    80-100   100-120  120-140  140-160  160-180  180-200
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
0        159      768      0        0        0        0        160      140      0
0        175      840      0        0        0        0        288      252      0
0        175      840      0        0        0        0        272      238      0
0        145      838      187      49       0        0        304      266      0
0        15       358      925      240      51       127      16       1        0
0        0        0        768      310      172      280      0        0        0
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The overflow covers the two inner banks (x 37.8 to 54.5 and 151.5 to
168.3), in the proportion of each bank's width that falls into each box.
The fakeram LEF blocks M1 to M4 over the whole macro and M5 runs north to
south, so nothing can cross a bank from west to east. The registers of each
outer bank stood in the 20 um channel beside it, level with the context
array in the middle, and the way round below the inner bank lay outside the
box of every such net, which is where FastRoute searches first.

CUGR (global_route -use_cugr) was tried on the same database and ended with
a total wire overflow of 55,515, so it is no way out.

3 Fix
=====

The macro placement now puts a hard placement blockage over each outer
channel beside its bank (x 17.8 to 37.8 and 168.3 to 188.3, y 33.7 to the
top of the core). The registers of the outer banks are then placed below
the banks, and each bank net runs down the channel and east under the inner
bank inside its own box. The channel keeps its width for the 265 bank
signals on M3 and M5. 
4 Second Round
==============

With the outer channels free of rows, the layer adjustment lowered from
0.25 to 0.15 (flow/scripts/partition_pre_grt.tcl) and 100 congestion
iterations, global routing went from 5,170 overflowing cells at iteration
10 to 3,346 at 20, and then stayed between 3,596 and 3,904 up to
iteration 60. The run was stopped in its second round.

A count on the database after the tree shows where the rest comes from.
For each macro, the table gives the nets with cells on both sides of it at
its height, and of those the nets whose whole box lies within the macro's
height, so that the router finds no way round inside the box.

=====================  ==============  ======================
Macro                  Nets across it  No way round in box
=====================  ==============  ======================
head table             333             309
base stash             217             167
reorder stash          158             107
delta bank 1 (inner)   63              0
delta bank 2 (inner)   104             0
delta banks 0 and 3    0               0
=====================  ==============  ======================

The channel fix took the banks out of the problem. The head table and the
stashes stand free on the south edge, between the lane logic and the
middle, and 583 nets cross them at a height where nothing can pass. The
floorplan must give those macros a place with logic on one side only, for
example with the stashes below the outer banks against the die edge, and
the head table in a corner of the middle against the south edge with the
request intake on one side. That was not tried here.

5 Run With Congestion Allowed
=============================

A third run let global routing end congested (-allow_congestion, two
rounds of 40 iterations, 16 minutes). Its final report:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              515998        211006           40.89%             4 /  0 / 2983
    M3              648245        307174           47.39%             0 /  5 / 718
    M4              516574        151135           29.26%             2 /  1 / 559
    M5              468519         72607           15.50%             1 /  3 / 201
    Total          2149336        741922           34.52%             7 /  9 / 4461
    [WARNING GRT-0115] Global routing finished with congestion.

At 34.5% usage the overflow is a matter of topology, not of capacity. The
incremental global route after repair_design had not ended after 23
minutes, and the run was stopped there, 62 minutes after it started. No
database was routed in detail, so no GDS, views or whole sign-off run exist
for this floorplan.

6 Present Setting
=================

The flow keeps the layer adjustment of 0.15 and 100 congestion iterations
without -allow_congestion, so it stops at global routing with GRT-0116
until the small macros are moved.
