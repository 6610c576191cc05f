.. ==========================================================================
.. spec.rst  Kumasi-MVM specification, floorplan and clocking
.. ==========================================================================

==============================
Kumasi-MVM Specification
==============================

1 Design
========

Kumasi-MVM is the multi-version tuple materializer of the HTAP database
accelerator. For each row that the column scanner sends, it returns the
version of the row that the reader's snapshot can see. The chip carries four
of these blocks, one per DDR5-7200 channel. At clk_core (900 MHz, a quarter
of the 3.6 GHz channel clock) a block accepts one row on each of its eight
request lanes in every cycle, so eight 64-bit base values per cycle match
one channel. The goal is at least 7,920 rows returned on all lanes together
per 1,000 clk_core cycles, on two-version chains without inserts.

The transaction engine writes versions and chain heads through one insert
stream. A 544-bit bus from the memory controller to the filter engines
crosses the block on clk_fab through exactly two register stages and is
otherwise untouched.

Ports, beat formats, ordering rules and reset behaviour are specified in
the Kumasi-MVM Interface Specification, which this document does not repeat.
Cell counts, areas and delays below are estimates until synthesis and
placement runs replace them, and they are marked as such. Every figure on a
path through an SRAM rests on the kit's typical-only memory views and is an
estimate for that reason as well.

2 Function and Data Flow
========================

Lane k feeds partition k. The west strip of the top holds the lane staging.
For each lane it has a pin-side register stage with a registered ready, the
decode of configuration beats, and a credit counter toward the partition.
Each request travels to its partition together with the snapshot and status
in force for it (146 bits), so a configuration beat takes effect exactly
between the requests around it.

In the partition the request intake queues the request, gives it one of 64
sequence numbers, reads the row's entry from the direct-mapped head table
and compares the stored row ID. The base value goes into the base stash and
the tag into a 64 x 8 register array, both addressed by sequence number. On
a hit the walk engine takes a walk context and follows the chain from newest
to oldest through the four delta banks. The walk ends at the first version
whose commit timestamp is at most the snapshot. The completion unit reads
the base value back, merges the version's bytes onto it under the byte mask
and writes the result into the reorder stash. The result return reads the
reorder stash in sequence order and sends each result to the top, which
holds it in an 8-entry result FIFO at the west pins.

Inserts enter at the east strip through a skid buffer with a registered
ins_ready. The partition select and one credit counter per partition send
each insert westward along the spine to its partition, where the insert
apply unit writes the head table or a bank and keeps the ordering against
walks. The pass-through's two clk_fab stages stand in the spine.

3 Levels
========

The partition is hardened once and placed eight times. The top holds only
the lane staging, the insert path and the pass-through. The following table
gives both levels.

=============  ======  =====================  ==========================  =======================================
Module         Copies  Own cells (estimate)   Macros                      Routing layers
=============  ======  =====================  ==========================  =======================================
mvm_partition  8       23,000                 7                           M1 to M5
mvm_top        1       16,000                 none of its own, 56 inside  M1 to M7, only M6 and M7 over partitions
                                              the partitions
=============  ======  =====================  ==========================  =======================================

The block therefore holds about 200,000 placed cells (8 x 23,000 + 16,000).
The sign-off configurations are signoff/mvm_partition.toml and
signoff/mvm_top.toml. The narrowed outline (section 14) is the variant
``narrow`` of both, selected by the variable ``outline`` (default ``base``),
and is built from the same frozen RTL.

4 Memories
==========

Each partition holds seven of the kit's memory macros behind the project's
wrappers, all clocked by clk_core. The wrappers write whole words. The delta
banks and the head table have one port, which reads or writes in a cycle.
The stashes have one read port and one write port. The kit's Verilog model
of the register file has the ports of a single-port memory, unlike its LEF
and Liberty views, so the project supplies its own model.

=============  =================  =================  ==========  =============  =====  ==========
Instance       Wrapper            Kit macro          Words       Size (um)      Count  Area (um2)
=============  =================  =================  ==========  =============  =====  ==========
head table     mvm_sram_256x64    fakeram_256x64     256 x 64    16.72 x 42.00  1        702.24
delta bank     mvm_sram_256x128   fakeram_256x128    256 x 128   16.72 x 84.00  4      5,617.92
base stash     mvm_regfile_64x64  fakeregfile_64x64  64 x 64     8.36 x 28.00   1        234.08
reorder stash  mvm_regfile_64x64  fakeregfile_64x64  64 x 64     8.36 x 28.00   1        234.08
total                                                                           7      6,788.32
=============  =================  =================  ==========  =============  =====  ==========

A slot number s selects bank s[1:0] and word s[9:2], so consecutive slots
fall in different banks. A delta bank word holds one version as the
following table gives.

===========  =========  ==============================================
Field        Bits       Content
===========  =========  ==============================================
value        [63:0]     version value
byte_mask    [71:64]    bytes of value that replace the base
commit_ts    [111:72]   commit timestamp
next         [121:112]  slot of the next older version
next_valid   [122]      0 at the chain end
unused       [127:123]  written as 0
===========  =========  ==============================================

A head-table entry holds one chain head as the following table gives. The
entry of a row is at the index that the Interface Specification, section 5,
defines.

=============  =========  ==============================================
Field          Bits       Content
=============  =========  ==============================================
row_id         [31:0]     row identifier
head_pointer   [41:32]    slot of the newest version
valid          [42]       0 for an empty or deleted entry
unused         [63:43]    written as 0
=============  =========  ==============================================

The base stash holds the base value and the reorder stash the result value,
each at the request's sequence number. An entry is reused only after its
result has left the partition.

The kit's memory views give typical timing only (0.7 V, 25 C). In those
views every one of the three macros has a read access of 0.218 ns and an
input setup of 0.050 ns. Sign-off
derates the memory instances by 10%, so every SRAM path figure in this
document is an estimate.

5 Partition
===========

5.1 Units
---------

The partition has the following units, in the order of the data flow.

==================  ==================================================================
Unit                Function
==================  ==================================================================
mvm_request_intake  request queue with credit return, sequence numbers (64), head-table
                    read and row-ID compare, base value into the base stash
mvm_walk_engine     CONTEXTS walk contexts, one issue arbiter for each bank, bank read
                    data, commit-timestamp compare
mvm_completion      base stash read, byte merge, write into the reorder stash
mvm_result_return   in-order read of the reorder stash, result queue toward the top
mvm_insert_apply    insert queue with credit return, head and version writes, fences
==================  ==================================================================

Every port of the partition is registered next to its pin.

5.2 Hop Loop
------------

The hop loop is the critical structure of the partition. It closes through
five registers and spans the banks and the context array. The following
table gives its edges for one hop.

====  ==============================================  ======================
Edge  Register                                        Placed
====  ==============================================  ======================
1     arbiter grant, registered as the bank address   beside the bank
2     address and control taken by the SRAM           in the macro
3     read data                                       beside the bank
4     hop result (bank select and timestamp compare)  at the context array
5     context state (new pointer, or end of walk)     at the context array
====  ==============================================  ======================

At edge 5 the context also raises its request to the bank arbiter, whose
grant at edge 6 is the next issue, so an uncontended context issues every
five cycles. Each bank has its own arbiter, which serves contexts round-robin,
so up to four hops issue per cycle. A version write takes a bank only in a
cycle in which its arbiter grants no hop.

The paths of the loop are short except two. The path from edge 2 to edge 3
is the SRAM access (0.240 ns with the derate, estimate) with the read data
register placed within a few microns of the pins. The path from edge 3 to
edge 4 carries 128 bits from each bank across the partition to the context
array together with a 40-bit compare.

6 Walk Contexts and Throughput
==============================

6.1 Throughput Derivation
-------------------------

The goal of 7,920 rows per 1,000 cycles on eight lanes is 0.99 rows per cycle
in each partition. The workload takes two hops per row, and the slots of a
chain fall in any of the four banks, so the partition issues 1.98 hops per
cycle and each bank is busy in about half of its cycles.

A context is held for each hop for the five cycles of the loop. At a bank
load of one half, a hop also waits about half a cycle on average for its
bank (a single queue with one-cycle service). With one cycle to release and
reallocate the context, a two-hop row holds a context for about

    2 x (5 + 0.5) + 1 = 12 cycles (estimate)

At one row per cycle about twelve contexts are therefore busy on average.
The count must exceed this mean, because hops bunch on one bank at random and
a busy context cannot be lent to the next row. The count that meets the goal
is found from the workload run.

6.2 Number of Contexts
----------------------

The number of contexts is the parameter CONTEXTS of mvm_partition. It is
planned at 16 and may lie anywhere from 12 to 24. After the first synthesis
it is set to the count whose partition comes nearest 23,000 cells, but never
below the smallest count whose workload run reaches 7,920 rows per 1,000
cycles. The chosen count and the runs behind it are recorded with the runs.

A walk ends at the first version that the snapshot covers, at a chain end,
or after 1,024 hops. A long walk holds its lane's result order, so after 64
requests the lane waits until the walk has ended.

7 Clocks and Modes
==================

7.1 Clocks
----------

clk_core and clk_fab are asynchronous and no signal passes between them. The
following table gives the clock targets.

========  =====  ===========  =======================  ======================
Clock     Mode   Period (ns)  Setup uncertainty (ps)   Hold uncertainty (ps)
========  =====  ===========  =======================  ======================
clk_core  func    1.111       35                       8
clk_fab   func    1.000       30                       8
clk_core  shift  10.000       35                       8
clk_fab   shift  10.000       30                       8
========  =====  ===========  =======================  ======================

7.2 Corners
-----------

Setup is met at the slow corner and hold at both corners, with 5% on-chip
variation on every cell and wire. The memory instances take a further 10%
derate, because their views are typical-only. The corners are given in the
following table.

======  ========  ===========  =====  ===========
Corner  Voltage   Temperature  RC     Checks
======  ========  ===========  =====  ===========
SS      0.63 V    100 C        max    setup, hold
FF      0.77 V    0 C          min    hold
======  ========  ===========  =====  ===========

7.3 Modes
---------

There are two timing modes, ``func`` and ``shift``. The settings of the
test pins and the mode that times each are given in the following table.

============  =======  =========  ===========
Operation     scan_en  test_mode  Timing mode
============  =======  =========  ===========
functional    0        0          func
scan capture  0        1          func
scan shift    1        1          shift
============  =======  =========  ===========

Scan capture works as functional operation with the reset synchronizers
bypassed, and it runs at the functional clocks. ``func`` therefore times
it, except the path from each reset pin through the bypass, which
``shift`` times at the shift period.

7.4 Clock Gates
---------------

Clock gating uses the wrapper mvm_clock_gate around the kit's ICG cell, with
its test enable on scan_en so that every register shifts in shift mode. A
gate is placed on each walk context, on each lane stage of the top and on the
insert path. Gated registers have no reset, except the lane configuration
registers, whose gate enable is forced on while the local reset is
asserted, because the reset is synchronous and a gated register sees it
only on a clock edge.

7.5 Top Clock Distribution
--------------------------

Each clock of the top is split into zones, with one tap at the middle of a
zone's sinks. Spine zones are 60 um of the spine's length and strip zones a
quarter of the core's height. A fixed trunk of one cell type
(BUFx16f_ASAP7_75t_L) carries clk_core from its pin to the taps. Its nets
have a rule of double width and double spacing on M4 to M7. The trunk's
horizontal wires cross the north partition row, where the top has M6 and M7
to itself, because along the spine M6 and M7 carry the lanes' buses. The
levels of the clk_core trunk are given in the following table (coordinates
of the base outline; every node is found by query).

=====  =========================  ========================  =====================
Level  Cell                       Place (x, y in um)        Wire to next level
=====  =========================  ========================  =====================
0      input buffer               456.7, 124.9 (spine)      65 um on M7
1      root                       456.7, 189.3              211 um each way on M6
                                  (middle channel)
2      west and east nodes        245.6 and 667.7, 189.3    under 5 um
                                  (outer channels)
3      three branches a side      beside the node           171 um to a column,
                                                            292 um to the strip
4      column nodes and strip     spine at the partition    53 um (spine) or
       nodes                      clock pins, strips        65 um (strip)
5      quarter nodes              spine, strips             up to 60 um
6      zone tap                   middle of the zone        under 30 um
7      clock gate or zone buffer  with its registers        tree builder's tree
=====  =========================  ========================  =====================

A tap drives its zone's clock gates and one zone buffer (BUFx4f) for the
ungated registers, so that both reach the registers through the same number
of levels. The tree builder builds only the nets below the gates and the
zone buffers. Each partition's clock pin hangs on its column's level 3 net
through a feed buffer, one level ahead of the top's registers, because the
partition's own tree is the deeper one (229 ps of insertion at SS and
146 ps at FF in its final views). clk_fab's root stands in the spine below
its pin, and two nodes at the quarters of its registers' span drive its
taps.

The balance after the tree trims with delay cells, at the slow and the fast
corner together: first the branches of each tap to the tap's latest branch,
then the taps to the clock's latest zone, and then each partition pin to
the registers' mean less the view's insertion delay at each corner. The
delay added is the mean of the two corners' shortfalls, which keeps the
larger error least. It runs once on the placement estimate and once more on
global-routing parasitics with the routed partition's views. The estimates
take the single-width M7 figures for clock wires, so they read the trunk
slower than its extracted wires.

8 Resets
========

Each clock domain has its own reset pin. The pin is asserted asynchronously
and released through the synchronizer mvm_reset_sync. Resampling registers
and a registered distribution tree follow, and the tree delivers the reset to
the registers synchronously, because the kit's scan flops have no
asynchronous reset. The stage counts, the latencies after assertion and after
release, and the minimum length of each reset are given in the Interface
Specification, sections 9.2 to 9.4, and are not repeated here.

The resampling registers stand between the synchronizer and the first branch
of the tree, so that an assertion edge that falls inside a setup window
settles before any branch sees it. The port registers req_tready, ins_ready
and res_tvalid take their reset one tree stage ahead of the logic behind
them, so that no port completes a transfer on or after the edge that resets
the stage behind it. In test mode the synchronizer is bypassed and scan
controls the reset.

The clk_core tree is split between the levels. The top drives each
partition's rst_n from its first tree stage. The partition registers rst_n at
its pin as the second stage and drives all of its registers from a third.

After a core reset each partition clears its head table, one entry per
cycle, and holds its ready port low until the clear has ended. The delta
banks are not cleared. A reset of one domain alone does not disturb the
other.

9 Floorplan
===========

9.1 Partition Size
------------------

The partition starts at 51% utilization, counting macros and standard cells
together. The macro area is the sum of the memories of section 4.

    4 x 16.72 x 84.00 + 16.72 x 42.00 + 2 x 8.36 x 28.00
    = 5,617.92 + 702.24 + 468.16 = 6,788.32 um2

The standard cells are taken as 6,000 scan flops of 0.36 um2 and 17,000 other
cells of 0.075 um2, until the first synthesis replaces this estimate.

    6,000 x 0.36 + 17,000 x 0.075 = 2,160 + 1,275 = 3,435 um2 (estimate)

The core then needs (6,788 + 3,435) / 0.51 = 20,045 um2. The top's 3.5:1
outline holds four partitions across and two high, so each partition has
an aspect ratio of 3.5 / 2 = 1.75:1. The partition outline is therefore
188 x 107 um (20,116 um2), which puts the estimate at 50.8%.

9.2 Macro Placement
-------------------

The partition is drawn with its pin edge to the south, which faces the spine
in both rows. Macros are placed by the following rules.

* The four delta banks stand along the north edge, the edge away from the
  spine, with their long side vertical.
* Every bank's pin edge faces the context array in the middle. Banks 0 and 1
  stand at the west end in MY and banks 2 and 3 at the east end in R0, the
  outer banks in the core's north corners.
* A channel of 12 um in front of each outer bank's pin edge carries that
  bank's signals south. It has no rows, so the bank's registers stand below
  the banks and nothing crosses the inner bank, where M1 to M4 are blocked.
* Each stash stands in a south corner below an outer bank, with its pins
  facing the middle. The reorder stash takes the south-west corner next to
  the result pins and the base stash the south-east corner.
* The head table stands 10 um above the pin edge, just east of the lane
  pins. The channel below it has no rows and carries the nets between the
  request intake on its west and the insert apply on its east.
* Every small memory is reached by logic from one side only, and its clock
  pin gets a leaf buffer of its own.
* Macro orientations are R0 and MY only.

The sizes fit as follows. The banks and the outer channels take
4 x 16.72 + 2 x 12 = 91 um of the 204 um core width, leaving 89 um between
the inner banks' pin edges for the context array. The banks take 84 um of
the 116.6 um core height, which leaves a band of 32.6 um at the pin edge.
The stashes (28 um high) fit into that band below the outer banks. The head
table (42 um high) does not, so it stands in the middle span. The lane pins
take the west third of the pin edge from the reorder stash's east edge
(x 10.4 um) to 68.7 um. The bank pins are on M4, and the M5 straps and
vertical M5 signals cross the banks above their obstructions.
runs/mvm_partition_base_macros.rst records the placements tried before this
one.

9.3 Top Outline
---------------

The top places two rows of four partitions. The north row (P0 to P3, west to
east) stands in R0 with its pin edge facing south. The south row (P4 to P7,
west to east) is mirrored (MX) so that its pin edge faces north. Lane k
feeds partition Pk. The spine between the rows is 10 um high, the channels
between columns are 5 um wide, the west strip is 20 um and the east strip
10 um wide, and the core has a margin of 1 um to the die on every side. The
outline is the sum of these sizes.

============  =========================================  ========
Direction     Sum                                        Size
============  =========================================  ========
width         1 + 20 + 4 x 188 + 3 x 5 + 10 + 1          799 um
height        1 + 107 + 10 + 107 + 1                     226 um
area          799 x 226                                  180,574 um2
============  =========================================  ========

The outline is therefore about 181,000 um2 at 3.5:1 (799 / 226 = 3.54). Of
the core (797 x 224 um), the partitions take 160,928 um2 and the top's own
regions the remaining 17,600 um2, as the following table gives.

============  ==================  =========
Region        Size (um)           Area (um2)
============  ==================  =========
west strip    20 x 224              4,480
east strip    10 x 224              2,240
spine         767 x 10              7,670
channels      3 x 5 x 214           3,210
total                              17,600
============  ==================  =========

The west strip holds the request stages, the configuration registers, the
requests toward the partitions and the result FIFOs. With 8-entry result
FIFOs (4,608 flops) this is about 7,100 flops, or about 2,600 um2 of flops
in the strip's 4,480 um2 (estimate). The strip is the densest region of the top, and its
fill is to be checked at the first synthesis of the top. The spine holds the
1,088 pass-through flops (about 390 um2, estimate) and the repeaters of the
insert bus, which uses about 170 of the spine's 208 M4 tracks.

The first synthesis and placement replaced these estimates. The partition
holds 29,726 cells on a core of 203.904 x 116.640 um (die 206.064 x
118.800 um) at 51%, and the top's own logic 27,525 cells. Placement showed
that the lane logic needs about 2,300 cells per lane in the west strip,
which a 20 um strip holds only at about 80% density. The west strip is
therefore 36 um wide, and the die of the base outline is 887.4 x 250 um
(3.55:1). The plan's sums above hold with these sizes in place of 20, 188
and 107 um. After the clock tree and hold repair the top's cells take
about 53% of the strip (run t)
(run record of the top's routing, section 6.4).

9.4 Pin Edges
-------------

The pins of the top are placed on the edges that the following table gives.

===================================  ========================  =====================================================
Pins                                 Edge                      Placement
===================================  ========================  =====================================================
req_*, res_*, scan ports of          west                      lane 0 northmost, each lane's request, result and
chains 0 to 63                                                 partition scan pins together
clk_core                             south                     x 456.672 um in both outlines, the middle of the base
                                                               outline's middle channel
rst_core_n, scan_en, test_mode,      west                      at the spine, between lanes 3 and 4
scan ports of chains 64 to 67
ins_*                                east                      centred on the spine
fab_in_data, clk_fab, rst_fab_n,     north                     x within the middle half of the narrowed outline
scan ports of clk_fab chains
fab_out_data                         south                     same x as fab_in_data
partition pins                       south (spine side)        lane pins at the west end, insert pins at the east
                                                               end, clock in the middle
===================================  ========================  =====================================================

The west edge carries 1,587 pins over 224 um, about one pin per three M4
tracks. The middle half of the narrowed outline spans x = 208.522 to
625.566 um (a quarter and three quarters of 0.94 x 887.328 um). It holds
the 544 pass-through bits and the six clk_fab pins of the north edge at
about 0.76 um pitch, on the M7 tracks that the supply straps leave free.
The lanes run over the partition rows on M6 and come down in the spine at
their partition. The pass-through runs on M7 over the
middle partitions to its two stages in the spine.

10 Layers and Power
===================

10.1 Routing Layers
-------------------

The following table gives the routing layers of each level.

=============  ===========  ==================================================
Level          Layers       Rule
=============  ===========  ==================================================
mvm_partition  M1 to M5     M5 carries the supply straps and signals over the
                            macros
mvm_top        M1 to M7     only M6 and M7 over the partitions, M1 to M7 in
                            the strips, the spine and the channels
=============  ===========  ==================================================

10.2 Power Grid
---------------

The partition's grid has M1 and M2 rails and M5 straps, and the M5 straps are
its supply pins. The macros join the grid through their M4 supply stripes,
which the M5 straps cross. The top's grid has M6 and M7 straps over the whole
outline, which join the partitions' M5 straps, and its M7 straps are the
block's supply pins. The strips, the spine and the channels also get M1 and M2
rails and M5 straps for the top's own cells, joined to M6.

10.3 IR Drop
------------

Static IR drop is at most 3% per rail, and the drops of the two levels add.
The limit is shared out as 1% inside the partition (M5 pins to the cells and
macros) and 2% in the top (M7 pins to the partitions' M5 straps and to the
top's own cells). Sign-off takes the macro powers in the following table,
and the cells' power from the workload run.

=================  ========  =====================  =============  ==========
Macro              Each      Count per partition    Per partition  Per block
=================  ========  =====================  =============  ==========
fakeram_256x128    4.0 mW    4                      16.0 mW        128 mW
fakeram_256x64     2.0 mW    1                       2.0 mW         16 mW
fakeregfile_64x64  1.5 mW    2                       3.0 mW         24 mW
total                        7                      21.0 mW        168 mW
=================  ========  =====================  =============  ==========

11 Timing Budgets
=================

11.1 Top Ports
--------------

The top's ports have the external delays in the following table, in
functional mode. Each figure is the part of the period used outside the block.

================================  =====  ==========  ========
Ports                             Dir    Clock       Delay
================================  =====  ==========  ========
req_tvalid, req_tdata, req_tuser  in     clk_core    450 ps
req_tready                        out    clk_core    450 ps
res_tready                        in     clk_core    500 ps
res_tvalid, res_tdata             out    clk_core    500 ps
ins_valid, ins_data               in     clk_core    550 ps
ins_ready                         out    clk_core    400 ps
fab_in_data                       in     clk_fab     500 ps
fab_out_data                      out    clk_fab     450 ps
rst_core_n (max, min)             in     clk_core    911, 0 ps
rst_fab_n (max, min)              in     clk_fab     800, 0 ps
every port                        both   shift       4.0 ns
================================  =====  ==========  ========

Every top port is registered next to its pin, so the part left inside the
block (561 ps at the tightest input, ins_data) covers one buffered pin route.
The reset pins' maximum delays give the window in which Interface
Specification sections 9.2 and 9.3 give exact latencies (a change at least
200 ps before an edge), and their minimum of 0 covers its other side (at
least 100 ps after the edge before it). The release is timed
by recovery and removal at the synchronizer's clear pins, and the assertion
through the cleared flops into the first resampling register.

11.2 Partition Ports
--------------------

Every partition port is registered next to its pin, and each crossing runs
from a register in one level to a register in the other. The top is given
60% of the clk_core period for its side of each crossing:

    0.60 x 1.111 ns = 0.667 ns for the top, 0.444 ns for the partition

The partition's constraints therefore set 0.667 ns of input and output delay
on every port, and the partition keeps 0.444 ns on each side for its pin
route and the register. The top's side must cover its launch register and
the longest spine route, which is about 600 um (from the west strip to P3,
or from the east strip to P0 and P4), repeated on M6. With the platform's M6
figures (11.9 ohm and 0.176 fF per um) and a BUFx4 every 200 um, the kit's
slow-corner tables give about 110 ps per segment, so about 330 ps for
600 um. With about 90 ps for the launch register and 35 ps of uncertainty,
about 455 ps of the 0.667 ns are used (estimate), which leaves about 210 ps
for detours and clock skew between the levels. The flat timing of both levels
is checked by the project's own script.

12 Cells and Threshold Voltages
===============================

LVT is the default flavour and gives the flops and the clock buffers. The
partition uses LVT alone. The top's synthesis may also map SLVT cells for
the long spine paths, and timing repair may use them at either level. SLVT
cells make at most 25% of the cells of each level, counted by
scripts/check_slvt.py on the netlist.

13 Scan
=======

Every register is on a scan chain except the flops of mvm_reset_sync, which
keep the asynchronous assertion and are bypassed in test mode. No chain mixes
clocks. Scan is inserted by the project's own script, as a flop swap after
synthesis and stitching by location after placement. The chains are given in
the following table.

=============  ======  ========  ================================
Level          Chains  Clock     Scan ports of the top
=============  ======  ========  ================================
mvm_partition  8       clk_core  scan_in[8k+7:8k] for partition k
mvm_top        4       clk_core  scan_in[67:64]
mvm_top        2       clk_fab   scan_in[69:68]
total          70
=============  ======  ========  ================================

A partition's chains hold about 750 flops each, the top's clk_core chains
about 1,900 and its clk_fab chains 544 (estimates). The shift timing
of every chain is checked in mode ``shift``.

14 Narrowed Outline
===================

Once the base outline closes, the transaction engine east of the block may
take a strip of 6% of the width off the east edge, which is
0.06 x 887.328 = 53.2 um. Both outlines are built from the same frozen RTL,
and every target of this specification holds in both.

The partitions keep their height of 116.640 um (core) and narrow so that
the 12,108 um2 of cells and macros of the first synthesis start at 54%.

    12,108 / 0.54 = 22,422 um2, and 22,422 / 116.640 = 192.23 um

The core width is rounded to 445 steps of 0.432 um, so the core is
192.240 x 116.640 um (54.0%) and the die 194.400 x 118.800 um. The context
array keeps 101.3 um between the inner banks, against 113.0 um in the base
outline. The channels and the east strip give up the rest of the 53.2 um,
as the following table gives.

============  ============  ==============  ==============
Region        Base (um)     Narrowed (um)   Given up (um)
============  ============  ==============  ==============
partitions    4 x 206.064   4 x 194.400     46.656
channels      3 x 5         3 x 4           3.000
east strip    10            6.4             3.600
west strip    36            36              0
margins       2 x 1.026     2 x 1.026       0
site grid     0.020         0.032           -0.012
die width     887.328       834.084         53.244
============  ============  ==============  ==============

The die is 834.084 x 250.020 um (6.0% narrower, 3.34:1). The east strip
still holds the skid buffer, the partition select and the credit counters
in 6.4 x 247.9 um.

North, south and west pins keep their coordinates. The pass-through window
of section 9.4 is therefore given to the narrowed top as a fixed range.
The narrowed die is not exactly 94% of the base die, and a window taken
from it could hold a different set of M7 tracks, which would move every
north and south pin. East pins keep their order and move 53.2 um west
with the edge. scripts/compare_pins.py checks both rules on the two top
databases (make compare-pins).

15 Verification and Sign-Off
============================

15.1 Testbench
--------------

The self-checking testbench drives the top as the Interface Specification
defines it and checks every result against a reference model of its
sections 6 and 7. It is written from the specifications, not from the RTL.
Where the ordering rules allow more than one result, the testbench accepts
exactly the set of results that they allow. Every reset pin change keeps at
least 120 ps after and 220 ps before each edge of its own clock, so the
reset latencies of Interface Specification sections 9.2 and 9.3 are checked
as exact. The runs are given in the following table.

=============  ======================================================================
Run            Content
=============  ======================================================================
workload       256 rows per partition with two-version chains written through the
               insert stream, slots at random over all 1,024, snapshots between the
               two commit timestamps, a request on every lane in every cycle for a
               row drawn at random, and res_tready high. Counts results over the
               10,000 cycles after the first and prints FIGURE rows_per_kcycle
               (goal 7,920). Its activity gives the power.
workload_seq   the same with each row's two versions in consecutive slots, same
               figure and goal
concurrent     80 rounds of unlink (by a head write or a version write), fence and
               reuse of the freed slot as another row's newest version, sent back
               to back. Heavy rounds put long walks on every lane with short
               requests waiting for contexts, light rounds place sparse walks of
               the victim rows just before their unlink. One rewrite in ten has no
               fence, and either content is then accepted.
ordering       rows of one lane over all 256 entries, barrier visibility with the
               version writes delayed by walks on their bank, a fence while every
               context walks and a request waits, unlink, fence and reuse with the
               head's bank busy, the fence offset sweep (unlink, fence and reuse at
               14 cycle offsets against sparse walks, with and without the fence),
               each counterexample of the protocol models (section 15.2), and a
               head-write storm after resets at their minimum length: one head
               write offered to partition 0 at 1.0, 0.95, 0.8 and 0.5 per cycle
               against a request on every lane in every cycle. Lane 0 must return
               half a row per cycle less 50 rows a window, the other lanes 99% of
               one row per cycle.
stalls         res_tready dropped for 1, 3 and 10,000 cycles at random points,
               ins_valid and req_tvalid gaps, every tag returned once and in order,
               the other lanes at full rate during the long stall
config         configuration beats between requests on every lane, every status
               code, snapshots at the edges of the 40-bit range
chains         collisions on one index, chain ends, every timestamp compare, hits
               along a 300-hop chain, a 700-hop miss, a chain through all 1,024
               slots that hits at its last read, looped chains of one and three
               slots, deleted and rewritten heads, every byte-mask pattern, and
               chain ends under load in every partition, with the end pointer
               naming a slot that a walk running past the end would hit. Then in
               every partition a 1,000-slot chain that hits at its last slot and
               a loop over the four banks, with enough requests that every
               context walks a loop to its 1,024-read bound.
spacing        chains of 1 to 12 and 60 hops and a loop in every partition, with
               the even lanes keeping each chain in one bank, measured alone, on
               one lane under a stream of version writes to its banks, and on all
               lanes with writes. The latency must grow by exactly five cycles per
               hop and not change with the writes.
reset_alone    core reset at eight cycle offsets of a full-rate stream with
               inserts, the first while every head-table entry holds a row that
               must miss afterwards, and fabric reset at eight offsets while the
               core runs. Checks an access in the first ready cycle, the reset
               values of the lane configuration, and the other domain
               undisturbed. One core and one fabric reset follow in test mode,
               where the release takes effect three edges earlier.
reset_min      both resets at their minimum length, alone and together, from a
               random start state and at 16 cycle offsets of a full-rate stream
passthrough    fab_out_data against fab_in_data two clk_fab cycles earlier, with
               random data, all ones, all zeros and a fabric reset
scan_session   2,000 cycles of random traffic on every lane and the insert stream,
               then 300 to 500 cycles of shift mode entered between clock edges
               (10 ns clocks, random scan_in, functional inputs at 0) with the
               assertions on, then both resets at their minimum length and fresh
               rows checked from the first ready cycle
=============  ======================================================================

In every run scan_out must be 0 while scan_en is 0.

15.2 Protocol Models
--------------------

The ordering of inserts against walks is model-checked in Murphi (rumur) by
``make model``, outside CI. The message model covers head writes, version
writes with truncation and slot reuse, fences, barriers and walks, and treats
any message that a state does not expect as an error. The pipeline model
follows the hop loop cycle by cycle with the head table, the banks, the
insert queue and the 16-cycle write limit, with only the stalls and bypasses
that this specification states. Both check data, order and deadlock at the
smallest size at which requests collide. What each model leaves out is
stated with the model.

Each counterexample of the models is replayed by the run ``ordering`` as
given in the following table. A model's interleaving is reached on the
block by sweeping the request or insert timing over several cycles, and
every result is checked against the set that the ordering rules allow.

==============================  ==================================================================
Counterexample                  Replay
==============================  ==================================================================
reuse without a fence           head of A deleted and the second slot of its chain rewritten for
                                row B while walks of A start every third cycle, at four offsets
                                without and four with a fence
fence sampling at arrival       a version write on a bank busy with walks holds the delete in
                                the queue, so the fence stands behind it while requests read
                                the old head, at eight offsets
wait counted from arrival       every context walking a 40-hop chain, requests waiting for
                                contexts, truncation, fence and reuse behind the fence, then a
                                barrier that must complete
version write ahead of a hop    a lone three-hop walk with a version write to its bank at 32
                                offsets, latency equal to that of the walk alone
return without reorder          a 30-hop walk followed by misses and a base-only read on the
                                same lane
head writes back to back        the head-write storm: one head write offered in every cycle
                                against a request in every cycle, lane 0 to keep half a row per
                                cycle
hit only below the snapshot     a commit equal to the snapshot, behind a miss
walk without a snapshot         snapshot 0 against a commit of 1, behind a miss
fence never released            head deleted under walks, fence, reuse, then a barrier that must
                                complete
==============================  ==================================================================

15.3 Sign-Off
-------------

Sign-off is the installed command ``signoff``, run on
signoff/mvm_partition.toml and signoff/mvm_top.toml for each outline. The
partition is run whole before the top. The design is signed off when one
rebuild from a clean checkout gives SIGNOFF PASS at both levels and in both
outlines, and the project's own scripts pass. Those scripts cover the scan
shift simulation through every chain, a four-state simulation (Icarus) in
which no control output is unknown after reset, the flat timing of both
levels, the SLVT share, the floorplan and scan targets of the placed design,
and the pin comparison of section 14. A target that is not met yet stands in
signoff/pending with its figure.
