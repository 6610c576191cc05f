.. ==========================================================================
.. mvm_top_base_place.rst  First placement of the top level
.. ==========================================================================

=================================
Top Level, Base Outline, Placement
=================================

1 Run
=====

The top was synthesized with the eight partitions as black boxes, read
from an abstract and per-corner timing views written from the partition's
global placement (each corner in an openroad session of its own). The RTL
is that of commit 7bb770f. Four threads, OR_SEED 7. Synthesis took 32 s,
the floorplan about 61 s, global placement 85 s, resizing 60 s, detailed
placement 19 minutes and timing repair 2 minutes 53 s.

2 Size and Floorplan
====================

The top's own logic came to 27,525 cells (10,399 flops, 106 clock gates and
6 synchronizer flops), against the plan's 16,000. Of these, 7,262 are
inverters beside the QN-only flops. The partition came out 206.064 x
118.800 um instead of the planned 188 x 107 um, because it holds 29,726
cells instead of 23,000, so the die is 871.344 x 250.020 um (3.49:1)
instead of about 799 x 226 um. The top's cells fill 36% of the 19,619 um2
outside the partitions.

3 Global Placement
==================

Global placement diverged (GPL-0305) below an overflow of about 0.35 at
every density, bin count and step setting that was tried, with and without
timing-driven and routability modes, and with a fence on the west strip.
The partitions leave only 7% of the core free, in strips a few microns
wide. The flow therefore stops global placement at an overflow of 0.4 and
lets the detailed placer move cells up to 150 x 60 um, which is why
detailed placement takes 19 minutes.

4 Timing
========

Timing is at SS with the clocks ideal, 5% OCV and the uncertainties in.

==========================  ==============  =============  ==========
Stage                       clk_core WNS    clk_fab WNS    TNS
==========================  ==============  =============  ==========
after detailed placement    -228.4 ps       -151 ps        -9,301 ps
after timing repair         -107.5 ps       -29.3 ps       -2,247 ps
==========================  ==============  =============  ==========

The worst hold slack is +6.1 ps. The worst clk_core paths start at
res_tready[7] and res_tready[3] and end at the read pointer and count of
those lanes' result FIFOs (35 endpoints). The placer had pulled each FIFO's
control logic toward its partition, P7 and P3 at the east end, so the path
from the pin crossed up to 500 um with five logic levels inside the 500 ps
that the port budget leaves. The worst clk_fab paths run from the fabric
reset tree register of one group into its pass-through stage.

5 Fix
=====

The result FIFO now advances on the state of a skid register beside the
pins, so res_tready reaches only the output and skid registers and nothing
that the placer can pull away (commit of this record). The testbench passes
unchanged. The placement is being repeated with this RTL.

6 Not Checked
=============

Scan stitching of the top, the shift mode in the flow, the clock tree,
routing and the narrowed outline were not run.

7 Second Run
============

With the result FIFO change (commit 807c5aa) and partition views written
from the partition's placement with stitched scan chains, timing after
repair was worse.

==========================  ==============  =============  ==========
Stage                       clk_core WNS    clk_fab WNS    TNS
==========================  ==============  =============  ==========
after timing repair         -473.7 ps       -33.7 ps       -5,772 ps
==========================  ==============  =============  ==========

The res_tready paths were gone. The worst endpoints were now scan_out[61]
to scan_out[63], from partition 7's last chain registers to the west pins
under the functional 500 ps output budget, a path that only the stitched
partition views show. The scan outputs are now held low unless scan_en is
1. The next worst path ran from req_tvalid[7] through five gates to the
req_tready[7] register, which global placement had left about 400 um east
of the lane's pins (-296.6 ps, with 112 ps and 108 ps of wire delay on two
segments). The lane logic has no pull toward its pins strong enough against
its 146-bit bus to the partition.

A hook after global placement now moves each lane's registers (g_lane[k])
and the synthesized gates whose every neighbour belongs to that lane into
a band of the west strip level with the lane's pins, before resizing and
detailed placement. About 2,300 cells per lane move. At 20 um the west
strip would hold them at about 80% density, so the strip is widened to
36 um, which makes the die 16 um wider. The clk_fab miss (-33.7 ps) runs
from a fabric reset tree register through 700 ps of buffering to a
pass-through register, within 5% of the period.

8 Third Run (Failed)
====================

The third run took the RTL of commit 86a8d6b (gated scan outputs), the flow settings of that commit and a hook after global
placement that spread each lane's g_lane registers and the synthesized gates
whose every placed neighbour belonged to the same lane (2,195 to 2,532 cells
per lane) over a band of a 36 um west strip level with the lane's pins.
Detailed placement then ran for 34 minutes 46 seconds and stopped::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [ERROR DPL-0036] Detailed placement failed.

All seven were output buffers (output1639 to output2149) of the result
pins, which had no room left at the west edge once the raster filled the
bands up to the pins. No timing repair ran, so this run gives no timing
figure. The hook and the wider strip were taken out of the flow again, and
the flow stands as in the second run. A next attempt should keep a column
free beside the pins for the port buffers and run the move before
buffer_ports.
