.. ==========================================================================
.. mvm_partition_base_cts.rst  Clock tree and hold repair of the partition
.. ==========================================================================

======================================
Partition, Base Outline, Clock Tree
======================================

1 Runs
======

Both runs rebuilt the partition from global placement with
``make partition-place`` and then ran ``make partition-finish``, on eight
threads with OR_SEED 7. The scan chains are stitched after global placement
by flow/scripts/scan_stitch.tcl. The clock tree step takes the memory clock
pins off before the tree is built and hangs them on the nearest leaf of the
register tree afterwards, reads the flow SDC again with the tree built and
repairs setup and hold at the slow and fast corners together.

2 First Run
===========

The first run stopped inside the repair after the tree:

::

    [INFO RSZ-0094] Found 2477 endpoints with setup violations.
    final |  ... | -11.201 | ... | u_result_return.g_queue\[2\].u_entry_gate.u_icg/SE
    [INFO RSZ-0046] Found 5938 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6909 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were found in a scratch session on the same placement with the
same tree.

The setup misses were all on SE pins of flops and clock gates. The flow SDC
leaves scan_en free so that the shift paths get hold repair, but it also
gave scan_en the functional port budget of 667 ps, so its fan-out tree to
7,900 pins had 444 ps at 1.111 ns. scan_en holds one value for a whole mode,
and sign-off times it only in shift mode at 10 ns. The common SDC now gives
scan_en and test_mode no budget where they are left free.

Of the 5,407 hold endpoints within the 15 ps margin, 4,816 were SI pins.
The tree built for the clock gates clocks the gated flops about 95 ps ahead
of the free ones (243 ps against 338 ps at the slow corner), and chains in
plain location order crossed between those branches at almost every step.
The stitch now keeps the flops of one clock net together within each half
stripe, which leaves 424 changes of clock net over all eight chains. The
tree is also built with -balance_levels, and the repair after the tree may
add buffers up to 40% of the instances.

3 Result
========

The following table compares the two runs after the repair that follows the
tree (slow and fast corner together, flow SDC, placement parasitics).

==============================  ==============  ==============
Figure                          First run       Second run
==============================  ==============  ==============
setup endpoints failing         2,477           0
worst setup slack (ps)          -11.2           +124.8
hold endpoints within margin    5,938           2,510
hold buffers inserted           6,909 (limit)   5,696
worst hold slack (ps)           -34.7           +11.6
design area after repair        stopped         12,405 um2, 52%
==============================  ==============  ==============

4 Open
======

The gated and free branches of the tree still differ in latency, and 5,696
hold buffers remain a large share of the cells. A tree in which the clock
gates sit at the same depth as the leaf buffers of the free registers was
not tried.
