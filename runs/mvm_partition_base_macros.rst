.. ==========================================================================
.. mvm_partition_base_macros.rst  Second macro placement of the partition
.. ==========================================================================

==============================================
Partition, Base Outline, Small Macro Placement
==============================================

1 Cause
=======

With the head table and both stashes standing free on the pin edge in the
middle, 583 nets crossed them at a height where M1 to M4 are blocked and had
no way round inside their boxes, and global routing stopped at about 3,600
overflowing cells (runs/mvm_partition_base_grt.rst). Four placements of the
small macros were tried from the same netlist (synthesis of commit 9326069,
unchanged since), each through the clock tree and into global routing, on
four to six threads with OR_SEED 7. The crossing counts come from a scratch
script that counts, for each macro, the nets with standard cells on both
sides of it at its height.

2 Variants
==========

The variants were these.

======  ====================================================================
Name    Placement
======  ====================================================================
A       head table and both stashes in a column against the west edge, pins
        east; banks moved 26.7 um east; outer channels 12 um
A2      A, with no rows beside the stashes behind bank 0
B       stashes in the south-west and south-east corners under the outer
        banks; head table at x 58.5 um, 10 um above the pin edge over a
        channel without rows; banks in the corners; outer channels 12 um
B2      B, with the head table at x 70 um, east of the lane pins, and the
        lane pins starting past the south-west stash
======  ====================================================================

The table gives the figures of each. Setup and hold are the flow SDC's
after the repair that follows the tree (placement parasitics), and the
overflow is the count of overflowing global-routing cells at the iteration
given.

=======  =====================  =========  ========  ==========  ===============================
Variant  Nets crossing a macro  Setup ps   Hold ps   Hold bufs   Global route overflow
=======  =====================  =========  ========  ==========  ===============================
A        0 small, 191/193 banks +142.9     +5.75     6,357       2,169 at 40, around bank 0
A2       not counted            -30.6      +7.36     8,619       9,035 at 10, west banks
B        172 head table         +74.9      +7.55     5,419       41 at 30, 104 at 60
B2       not counted            +152.2     +6.85     5,143       0 after 14 iterations (80 s)
=======  =====================  =========  ========  ==========  ===============================

In A the cells beside the stashes, behind bank 0, tied the stashes to the
middle across both west banks, and bank 0's read-data registers were placed
there as well, so its read data crossed bank 0 itself. Taking the rows away
there (A2) sent all those nets round the banks and made timing and routing
worse. In B the nets between the request intake and the insert apply
passed under the head table as intended, and what was left sat at the head
table's corners and at the lane pins, which B placed under the head table's
channel. B2 moved the head table east of the lane pins and routed without
overflow:

::

    [INFO GRT-0102] Start extra iteration 14/100
    M2              509900        185616           36.40%             0 /  0 /  0
    M3              643025        242556           37.72%             0 /  0 /  0
    M4              513433        165237           32.18%             0 /  0 /  0
    M5              469250         66827           14.24%             0 /  0 /  0
    Total          2135608        660236           30.92%             0 /  0 /  0

3 Adopted Placement
===================

B2 is the floorplan of flow/scripts/partition_macros.tcl and
flow/scripts/partition_pins.tcl. The repository's scripts, run on B2's
floorplan database, give the same macros, rows and blockages (a scratch
comparison of the two databases). The build continued from B2's placement.

The repair after global routing in B2 found 878 hold misses, the worst
-161.2 ps at bank 0's address. The bank's clock pin is at the north end of
its pin edge, and it hung on a register leaf whose buffer stood 70 um away
below the bank, so the pin saw 191 ps of slew and 84.5 ps of wire delay at
the fast corner already at placement. The run was stopped there, and each
memory now gets a leaf buffer of its own (flow/scripts/partition_post_cts.tcl).

4 Not Done
==========

The crossing count was not repeated for A2 and B2, and no variant was
routed in detail.

5 Run on the Adopted Placement
==============================

The repository's flow rebuilt the partition from its floorplan on eight
threads. Each memory clock pin now hangs on a buffer of its own, placed in
the nearest row straight below or beside the pin, and fed from the net that
feeds the nearest register leaf buffer. For banks 0 and 3, whose pins face a
channel without rows, that buffer stands 84.9 um below the pin.

::

    [INFO RSZ-0032] Inserted 5258 hold buffers.
    worst slack max 152.25
    worst slack min 8.66
    Total          2135609        659483           30.88%             0 /  0 /  0
    [INFO RSZ-0046] Found 659 endpoints with hold violations.
    final |       0 |    1018 |            0 |    +0.6% |  15.001 |   0.000 | ...
    [INFO FLW-0009] Clock clk_core slack 110.248

Global routing had no overflow, and the worst hold miss after extraction
from the global routes was -14.4 ps instead of -161.2 ps.

6 Detailed Routing and the Track Grid
=====================================

Detailed routing of that database stopped 3.5 minutes in, at 20%:

::

    Failed to find a path between pin u_reorder_stash.u_macro/rdata_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net reorder_read_data\[0\] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).
    [WARNING DRT-0418] Term u_base_stash.u_macro/rdata_out[0] has no pins on routing grid

The memories' pins are 24 nm squares on M4 whose centres lie 60 nm above a
multiple of 48 nm from the macro's origin. The M4 tracks lie at 12 nm plus
multiples of 48 nm, so a macro at y = 1.080 um (both stashes) or 33.720 um
(the banks) has every pin centre half a pitch off the tracks, and the
router warned of this for every macro. The macro placement now moves each
macro towards the core's centre, by less than one pitch, until its pin
centres lie on the M4 tracks in y and on the M5 tracks in x. The stashes
then stand at y = 1.104 um, the banks at 33.696 um and the head table at
(70.032, 11.088) um.
