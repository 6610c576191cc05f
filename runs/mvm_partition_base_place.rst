.. ==========================================================================
.. mvm_partition_base_place.rst  First placement of the partition
.. ==========================================================================

=====================================
Partition, Base Outline, Placement
=====================================

1 Run
=====

Commands: ``make partition-place`` from an empty build folder, six threads,
OR_SEED 7. Synthesis took 27 s, the floorplan 19 s, global placement 93 s
and detailed placement about 107 s. The RTL is that of commit 7bb770f with
the walk engine of commit 9326069.

2 Size
======

The first synthesis gave 32,523 cells. After the request tags moved into a
register array and the queues were reworked, synthesis gave the figures
below, against the plan's 23,000 cells.

==========================  ==========
Item                        Count
==========================  ==========
cells                       29,726
logic cells                 21,860
flops (all SDFHx1)          7,859
clock gates                 68
macros                      7
==========================  ==========

CONTEXTS stays at 16. A standalone Yosys count of the partition without
buffers gave 19,982 cells at 12 contexts, 22,692 at 16 and 28,069 at 24, so
16 comes nearest 23,000. The throughput floor is 14 contexts (992 rows per
1,000 cycles on one partition in a unit simulation), so 16 also meets the
goal with margin.

The outline was sized from this synthesis at 51%: 5,319 um2 of cells and
6,788 um2 of macros give a core of 203.904 x 116.640 um. Detailed placement
reached 50.2% (5,142 um2 of cells and taps).

3 Timing at Placement
=====================

Timing is at SS with the clock ideal, 5% OCV and the 35 ps and 8 ps
uncertainties in.

=========  ==============  ==========  ==========
SDC        Setup WNS (ps)  TNS (ps)    Hold (ps)
=========  ==============  ==========  ==========
flow       -2.0            -27.9       +10.5
func       +263.8          0           +10.5
shift      +3,836          0           +10.5
=========  ==============  ==========  ==========

The flow SDC leaves scan_en free, so the scan enable is timed at 1.111 ns
from its port to 7,900 SE pins through four buffer levels. Sign-off holds it
by case analysis in both modes. The worst functional path runs from the
request queue count to a clock-gate enable and arrives at 770 ps. SRAM read
paths arrive at about 242 ps. No RTL change is needed for timing at this
stage.

4 Faults Found
==============

The first global placement left 4,486 supply pins of new buffers on no
supply net, which the flow's own check reported as
``FAIL: 4486 supply pin(s) on no supply net``. A global connect after global
placement, resizing and detailed placement fixed it. The same check was
seen to fail on an unmatched port name in the SDC, on inputs without an
input delay and on a macro turned R90.

5 Not Checked
=============

Clock tree, routing, hold repair at the fast corner, IR drop and scan
stitching were not run here. Room for hold buffers in front of the memory
pins is not reserved beyond the channels beside the macros.
