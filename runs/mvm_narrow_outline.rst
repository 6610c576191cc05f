.. ==========================================================================
.. mvm_narrow_outline.rst  Narrowed outline, first runs
.. ==========================================================================

==========================
Narrowed Outline, First Runs
==========================

1 Outline
=========

The narrowed outline is the variant ``narrow`` of both levels
(flow/mvm_partition/narrow.mk, flow/mvm_top/narrow.mk), built from the same
RTL as the base outline. The partition keeps its 432 rows and narrows to a
core of 192.240 x 116.640 um. The top's die is 834.084 x 250.020 um, 53.244
um narrower than the base die at the east, with 4 um channels and a 6.4 um
east strip. The pass-through window of the base outline (x = 208.522 to
625.566 um) is given to the narrowed top as a fixed range
(doc/spec.rst, section 14).

2 Partition
===========

The partition was run with ``make partition-finish OUTLINE=narrow`` (eight
threads, OR_SEED 7, commit 96304f9) up to global routing. The following
table gives its figures beside the rebuilt base partition of the same
commit, from the flow logs.

================================  ================  ================
Figure                            Base              Narrow
================================  ================  ================
Core (um)                         203.904 x 116.640 192.240 x 116.640
Utilization after placement       50%               53%
Hold buffers after the tree       5,884             5,563
Setup, hold after the tree (ps)   +135.2, +7.4      +108.6, +6.8
Global routing overflow           0                 0
Slew repair at global route       464 on 195 nets   511 on 226 nets
Hold buffers at global route      21                354
================================  ================  ================

The utilization is 53.0% and not 54%, because the present netlist has
5,091 um2 of cells against the 5,319 um2 from which both outlines were
sized. The base partition is at 50.0% with the same netlist.

Detailed routing of the narrow partition was stopped in its first
iteration, because it and the base partition's detailed routing together
took 35 GB of the machine's 47 GB. It has not been routed yet.

3 Pin Comparison
================

scripts/compare_pins.py reads the two top databases (or DEF files) and
fails unless every west, north and south pin has the same layer and
rectangle in both and the east pins keep their order from south to north.
On floorplans of both tops, each with its own partition's views (placed
partition databases, so trial views), it reported::

    kept pins compared: 1588 west, 550 north, 544 south; east pins in order: 162 (same y)
    compare_pins: pass

``make compare-pins-bad`` runs it on the cases in tests/cases/compare_pins
(a north pin moved by one track, two east pins swapped, a missing file) and
passes only when each is rejected. It runs in CI.

4 Not Run
=========

The narrow partition's detailed routing and sign-off, and every stage of
the narrowed top after its floorplan, have not been run.
