.. ==========================================================================
.. integration.rst  Placing and connecting mvm_top on the chip
.. ==========================================================================

======================================
Kumasi-MVM Chip Integration Notes
======================================

1 Design
========

mvm_top is one Kumasi-MVM block, and the chip carries four of them, one per
DDR5-7200 channel. It is a hard block holding eight mvm_partition instances
and their 56 memory macros. Two outlines are built from the same frozen RTL,
and the narrowed one gives 6% of the width at the east edge to the
transaction engine once its second log stream is approved. Ports, formats
and reset latencies are those of the Kumasi-MVM Interface Specification,
and clocking, floorplan and budgets those of the Kumasi-MVM Specification.

2 Hand-Off Views
================

``make views OUTLINE=base`` (or ``narrow``) runs ``partition-views`` and
``top-views`` on the routed database (6_final.odb) of each level and writes
the views of both levels into build/views/OUTLINE. Each Liberty view is
written in an OpenROAD session of its own, because with several corners
loaded every view takes the slow clock-to-output. The SPEF files come from
the sign-off run of the level, whose extraction adds the via resistance that
the kit rules lack. The three corners' SPEF files that it writes are
identical byte for byte. The target stops unless that run is
newer than the database. ``make partition-views`` and ``make top-views``
have been run on the base outline's layouts of section 11, whose top is
not signed off, and ``make partition-views OUTLINE=narrow`` on the signed-off
narrowed partition. The files of the top are given in the following
table.

===================  =================================================  ==================================
File                 Content                                            Use
===================  =================================================  ==================================
mvm_top.gds          layout, with the partitions' GDS merged            chip layout merge
mvm_top.lef          abstract, written in the typical session           floorplan, placement and routing
mvm_top_CORNER.lib   timing model, CORNER slow, typical or fast         chip timing and synthesis
mvm_top.v            routed netlist, partitions as instances            netlist, LVS, simulation
mvm_top_CORNER.spef  sign-off's extraction, partitions as macros        chip timing on the netlist
mvm_top_MODE.sdc     constraints of func or shift, read on the layout   timing the block alone
mvm_top.odb          routed database                                    ECOs by the block owner
===================  =================================================  ==================================

The partition views of the same kinds go into the same folder, since a gate-
level netlist of the block needs both Verilog files and flat timing the SPEF
of both levels. The Liberty views carry the two clocks at their functional
periods, propagated, with no source latency and no driving cell, and scan_en
and test_mode stay free. Every arc counts from the clk_core or clk_fab pin
and includes the clock tree of the block. The Liberty views rest on the flow
extraction (6_final.spef), not on the sign-off one. The memories are the
kit's fakeram and fakeregfile macros, which have no layout, and their cells
in the GDS are empty. In the written SDC every port delay names the register
at the mean clock arrival as its reference, and the file needs neither the
sign-off helper nor the flow. Sign-off picks its own reference, which can be
another register.

3 Outline
=========

flow/scripts/top_die.tcl computes the die from the partition abstract and
the strips of flow/mvm_top/base.mk or narrow.mk. The core is the west strip,
four partitions, three channels and the east strip across, and two
partitions and the spine high, rounded up to the sites (0.054 um) and rows
(0.27 um). The 1 um margin becomes 1.026 um in x and 1.080 um in y. The
following table gives the sums in um, rounded figures in parentheses.

=============  =================================================  =================================================
Item           Base                                               Narrowed
=============  =================================================  =================================================
partition die  206.064 x 118.800                                  194.400 x 118.800
core width     36 + 4 x 206.064 + 3 x 5 + 10 = 885.256 (885.276)  36 + 4 x 194.400 + 3 x 4 + 6.4 = 832.000 (832.032)
core height    2 x 118.800 + 10 = 247.600 (247.860)               same
die            887.328 x 250.020                                  834.084 x 250.020
die area       221,850 um2 (3.55:1)                               208,538 um2 (3.34:1)
=============  =================================================  =================================================

Both dies start at the origin, and the narrowed die loses 53.244 um (6.0%)
at the east edge alone. The base die meets the outline goal of the sign-off
limits (222,000 um2), and its floorplan log prints these figures. P0 to P3
stand north of the spine in R0 and P4 to P7 south of it in MX, and lane k
feeds Pk. The spine runs from y 119.880 to 129.880 um in both outlines.

4 Pins
======

4.1 Edges and Layers
--------------------

flow/scripts/top_pins.tcl places the pins on tracks at the die boundary,
after the power grid. West and east pins are on M4 (0.4 x 0.024 um), north
and south pins on M7 (0.032 x 0.4 um), 0.1 um clear of the M7 straps. The
groups are given in the following table.

============================================  =====  ==============================================================
Pins                                          Edge   Placement
============================================  =====  ==============================================================
req_*[k], res_*[k], scan_in and               west   eight bands of 197 pins, lane 0 northmost, lanes 0 to 3 beside
scan_out[8k+7:8k] of lane k                          the north row and 4 to 7 beside the south row
rst_core_n, scan_en, test_mode,               west   the spine's band, y 119.880 to 129.880 um
scan_in and scan_out[67:64]
ins_valid, ins_ready, ins_data[0] to [159]    east   north to south, centred on the spine (y 124.880 um), about 0.144 um apart
fab_in_data[0] to [271], clk_fab, rst_fab_n,  north  west to east in this order, x 208.522 to 625.566 um
scan_in[68], scan_out[68], scan_in[69],
scan_out[69], fab_in_data[272] to [543]
fab_out_data                                  south  fab_out_data[i] at the x of fab_in_data[i]
clk_core                                      south  x 456.672 um
============================================  =====  ==============================================================

The west edge carries 1,587 pins, the east 162, the north 550 and the south
545. clk_core enters at x 456.672 um in both outlines, the middle of the
base outline's channel between the middle partition columns, where the clock
trunk starts. It takes the free M7 track nearest that x, and no pass-through
pin lies within 1 um of it, for the trunk's double-width rule. clk_fab
enters just east of fab_in_data[271], near the middle of the window, and its
exact x is read from the LEF. The supply pins are given in section 5.

4.2 Pins Kept Between Outlines
------------------------------

scripts/compare_pins.py (``make compare-pins``) requires the same pins on
the same edges in both tops. Every west, north and south signal pin keeps
its layer and box exactly, and east pins keep their order from south to
north as they move west with the edge. Supply pins are checked for presence
only, because their straps end at the east edge. The narrowed flow takes the
base outline's pass-through window and clock x as fixed numbers
(TOP_PASS_WINDOW, TOP_CLOCK_PIN_X). The comparison passes on trial
floorplans of both tops and has not been run on routed databases.

5 Power
=======

The block has one supply pair, VDD and VSS. Its supply pins are the M7
straps of the top grid (flow/scripts/top_pdn.tcl), which run north to south
over the core. The chip grid joins them from M8 through V7. The grid is
given in the following table (sizes in um).

======  =====  =======  =====  ==================================  =============================
Layer   Width  Spacing  Pitch  Offset                              Extent
======  =====  =======  =====  ==================================  =============================
M1, M2  0.018           0.54   on the rows                         strips, spine and channels
M3      0.090  0.126    10.8   M5 offset plus half the M5 pitch    strips, spine and channels
M5      0.120  0.072    5.4    found by query                      strips, spine and channels
M6      0.288  0.096    5.4    0.513                               whole core
M7      0.544  0.096    10.8   2.0                                 whole core, supply pins
======  =====  =======  =====  ==================================  =============================

The M5 offset is the one that leaves an M5 pair in every channel (1.968 um
in the base floorplan). The M6 straps join the M5 straps of the partitions,
which are their supply pins. Static IR drop is at most 3% per rail for both
levels added, shared out as 1% in the partition (M5 pins to cells and
macros) and 2% in the top (M7 pins to the partitions and the top cells).
Sign-off feeds each rail over all its M7 pins, so the figures of the block
hold only when the chip connects every M7 strap of both nets, and the drop
in the chip grid down to the straps is not part of the 3%. Whether some
straps may stay unconnected has not been established. The sign-off run of
the first routed top read 494.9 mW on the workload (estimate, typical-only
memory views).

6 Routing Layers and Keep-Outs
==============================

The top routes signals on M2 to M7 and clocks on M4 to M7, and only M6 and
M7 over the partitions. The partition abstract obstructs M1 to M4, and
flow/scripts/top_keepouts.tcl adds an M5 routing obstruction and a placement
blockage over each partition. No wire of either level lies above M7, as
the sign-off limits require (top_layer and top_supply_layer M7), so M8 and M9
are free for the chip over the whole outline. The abstract obstructs every
occupied layer (M1 to M7) over the whole block apart from the pins. No
source sets a keep-out around the block.

7 Clocks
========

clk_core runs at 1.111 ns and clk_fab at 1.000 ns, both at 10 ns in shift
mode, with the uncertainties and corners of the Specification, sections 7.1
and 7.2. The clocks are asynchronous, no signal passes between them, and
either may stop while the other runs.

For run c5 (flow of commit 771cfc0) the README gives clk_core's insertion
delay, read by scripts/top_clock_report.tcl on the routing stage's database
(global routes, final partition views). The registers of both levels see the
clock a mean of 664.2 ps after the pin at SS and 408.9 ps at FF, all within
50.3 ps (SS) and 60.2 ps (FF), against a target of about 600 ps at SS.
Extracted figures have not been measured. For clk_fab only the spread is
given (73.5 ps at SS, 41.8 ps at FF), and its insertion is not known.

Every port budget counts from the mean clock arrival at the registers of the
block, not from the clock pin. The chip clock tree must therefore reach each
clock pin earlier than the registers beyond the ports by the insertion delay
of the block at each corner, taken as the pin's sink delay. Without that
lead every input fails hold (its minimum external delay is 0) and every
output loses the insertion from its setup budget. The chip SDC needs no port
delays for the block, whose Liberty views include its tree.

8 Resets
========

rst_core_n and rst_fab_n are active low and asserted asynchronously. Each
stays low for at least four cycles of its own clock, alone or with the other
(Interface Specification, sections 9.2 and 9.3). The release passes through
a three-stage synchronizer in the block, so the chip may release a reset at
any time. The latencies are exact when the pin changes at least 200 ps
before an edge of its clock and at least 100 ps after the edge before it,
and otherwise the synchronizer can take one edge more.

That window is the input delay of the reset pins in the functional SDC, the
period less 200 ps at most and 0 at least, from the mean clock arrival.
Recovery and removal at the synchronizers' clear pins time the release, and
the path through the cleared flops into the first resampling register times
the assertion. In shift mode the reset pins have 4.0 ns, and the clear is
bounded by one shift period without a removal check. The current layout
does not meet the window: its sign-off reads -116.3 ps of setup on
rst_fab_n's assertion path and -107.1 ps of removal at the core
synchronizer, so a reset change near either side of the window can take
effect one edge earlier or later than those sections give.

9 Scan and Test
===============

scan_en and test_mode are static, and the chip holds both at 0 in functional
operation, where the SDC sets them by case analysis. Their settings for
capture and shift are given in the Specification, section 7.3, and the 70
chains in the Interface Specification, section 10. In shift mode both clocks
run at 10 ns (100 MHz). Chains are non-inverting, scan_out is 0 whenever
scan_en is 0, and a shift session leaves every memory undefined. With
test_mode at 1 the reset synchronizers are bypassed, each reset pin drives
its resampling registers directly, and every latency after a release is
three edges shorter. The shift simulation of the first routed top counted
2,489 flops on each top clk_core chain, 549 on each clk_fab chain and 982 or
983 on each partition chain. A full load therefore takes 2,489 shift cycles
(24.9 us).

10 Port Constraints
===================

The chip must meet the external delays of the Specification, section 11.1,
at every port, counted from the mean clock arrival at the block's registers
(section 7). The SDC and the sign-off limits add the items in the following
table.

=======================================  ==============================================
Item                                     Value
=======================================  ==============================================
driver at every input, clocks included   BUFx2_ASAP7_75t_L
load at every output                     5 fF
scan_in, scan_en, test_mode, functional  550 ps maximum, 0 minimum
scan_out, functional                     500 ps maximum, 0 minimum
derates                                  5% early and late on cells and nets
=======================================  ==============================================

Scan ports 68 and 69 count from clk_fab and the others from clk_core. A
slower input transition than a BUFx2 gives at the pin, or more than 5 fF on
an output, is covered only by the chip timing with the Liberty views.

11 State of Sign-Off
====================

The top is not signed off. Its layout of the current flow has detailed
routing bounded at its first pass, and its sign-off run fails routing, drc
and lvs on that, the reset window of section 8, the slew limit on 936 pins
and the clock slew limit on one pin. Each miss stands in signoff/pending
with its figure. The narrowed top has not run past its floorplan. Both
outlines of the partition are signed off. Not established
yet are the extracted insertion of clk_fab, the x of clk_fab and every
north and south pin, and the pin comparison on routed databases. Figures on SRAM paths, power and IR drop rest on the
kit's typical-only memory views and are estimates.
