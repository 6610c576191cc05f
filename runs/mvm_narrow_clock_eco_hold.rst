==============================================
Narrowed Partition: Hold After the Clock ECO
==============================================

1 Cause and Fix
===============

The narrowed partition built from the RTL of commit c563197 missed hold
at sign-off by 15.5 ps at FF and 7.5 ps at TT on one scan path,
u_walk_engine.write_word_q[14] to the SI pin of write_word_q[8], in both
modes (runs/mvm_head_port_relayout.rst section 3). The miss came with the
clock ECO after detailed routing (flow/scripts/partition_clock_eco.tcl).
It moves the leaf buffers of the walk engine's write gate to the middle of
their registers, so that their clock slew stays within 60 ps, and that
changes the clock arrival at those registers. The last hold repair had run
in the routing stage before it, and nothing repaired or checked hold after
the move. The same layout before the ECO had hold +2.2 ps.

The ECO now repairs hold again after the moved buffers' nets are routed
(commit a87805a). On the extracted wires of the new routes it runs
repair_timing -hold to CLOCK_ECO_HOLD_MARGIN (10 ps) at both corners. The
new and resized cells are legalized with every other cell locked, each
with a free site on either side, their nets lose their wires, and
detailed routing runs again in the routing session. Where no clock pin is
above the ECO's slew limit, nothing is moved and the hold step does not
run.

A trial on the routed database of the layout that failed
(5_2_route.odb, in a session of its own, not written back) read the
miss on the ECO's extraction at -14.53 ps at FF, against -15.5 ps at
sign-off. repair_timing -hold found 20 endpoints below 10 ps (the scan
path, SI pins of other registers from +1.0 ps, and memory address and
enable pins from +2.3 ps) and took 7 s. Afterwards it read +10.08 ps of
hold at FF and +25.17 ps of setup at SS.

2 Run
=====

The narrowed partition's routing stage ran again from its 5_1_grt.odb
with the committed flow of commit a87805a at six threads (71 min, beside
the top's scan shift simulation). Everything up to the old ECO repeated
exactly: the first detailed routing went from 22,183 violations to 0,
partition_eco.tcl found no endpoint below its setup margin, and the clock
ECO moved the same two leaf buffers, whose incremental routing went from
100 violations to 0.

::

    [INFO FLW-0970] partition_clock_eco: worst register clock slew 66.3 ps at the slow corner, 2 nets above 50.0 ps
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -14.526 | -14.526 | u_walk_engine.write_word_q[8]$_DFF_P_/SI
        final |       0 |       0 |            0 |    +0.0% |  10.083 |   0.000 | u_walk_engine.g_bank[0].u_bank.u_macro/addr_in[6]
    [INFO FLW-0974] partition_clock_eco: 13 hold cells added or resized, 26 nets routed again

The hold step's detailed routing began at 123 violations and ended at 0.
Both ECOs together took 22 min of the stage. Fill, the final report and
the GDS followed (ORFS's targets do-finish and do-gds).

In this new checkout, ORFS's own `finish` target first rebuilt the
outline's placement and tree stages, since their results were older than
the checkout's files. Their databases came out with the same checksums as
before (3_3_place_gp 73d76d9a, 3_5_place_dp 457be601, 4_1_cts be532aa2),
and the run was stopped in the global-routing stage, before it wrote
anything.

3 Sign-Off
==========

`signoff run signoff/mvm_partition.toml -D outline=narrow --record -j 4`
ran on the new layout in the build folder of the checkout at commit
a87805a, with signoff/pending without the narrowed partition's slack row
(33 min). A first run with the row still in place failed slack only on
that row ("nothing fails under the pending row") and was stopped.

::

    PASS  slack        36 of 36 items passed, 835 s
    PASS  clocks       10 of 10 items passed, 1207 s
    SIGNOFF PASS mvm_partition-narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the layout before this change with the new one. The
old run's folder was overwritten by the new run, so figures that were not
written down before are marked as not kept.

======================  ==============================  ==============================
Sign-off figure         Flow of commit 832cb01          Flow of commit a87805a
======================  ==============================  ==============================
Verdict                 SIGNOFF FAIL, 27 pass (slack)   SIGNOFF PASS, 28 checks
Hold, FF                -15.5 ps (write_word_q[8] SI)   +3.9 ps (bank_address_q[2][6]
                                                        to g_bank[2] addr_in[6])
Hold, TT                -7.5 ps                         +22.0 ps
Hold, SS                not kept                        +35.4 ps
Setup, SS               +25.2 ps                        +25.2 ps
Clock slew, TT          within 60 ps                    50.1 ps (write_word_q[8])
Slew and cap pins over  none                            none
IR drop, VDD / VSS      not kept                        0.42% / 0.44%
Power                   57.06 mW                        57.06 mW
Cell area               6,016.4 um2                     6,017.7 um2
Wire length             397,136 um                      397,147 um
======================  ==============================  ==============================

Routing, drc and lvs are clean, as before. The worst hold slack at FF
is now on a memory address pin, which the flow's extraction read at
+3.6 ps before its repair and at 10 ps or more after it, while sign-off
reads +3.9 ps. Sign-off reads about 6 ps less than the ECO's own
extraction on that pin, which suggests that a margin below about 6 ps
would not have kept it above zero. The
picture runs/mvm_partition_narrow_routed.png is this layout
(scripts/layout_png.py on its 6_final.gds).

4 Own Checks
============

The table lists the checks that ran on this layout, and the top's scan
shift simulation, which ran on the top's current layout (the flow of
commit 832cb01, on the base partition's layout).

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
narrowed partition scan shift          pass, 4 x 983 and 4 x 982 flops, 4,100 bits
                                       checked, 0 wrong
narrowed partition floorplan           pass (52.9% utilization, 399 pins, 7,860
                                       scan flops), on its 3_place.odb
SLVT share, narrowed partition         0.0% of the routed netlist's 37,219 cells
top scan shift, base outline           pass: all 70 chains (the top's 4 x 2,489
                                       and 2 x 549 flops, the partitions' 32 x
                                       983 and 32 x 982) with the partitions at
                                       gate level, 118,216 bits checked, 0
                                       wrong, 76 min
=====================================  ==========================================

The top's scan shift simulation read the top's 6_final.odb of commit
832cb01's flow and the base partition's 6_final.odb, the layouts that the
top's sign-off of runs/mvm_head_port_relayout.rst section 7 judged. Flat
timing and the IR split need a top, and the narrowed top has no layout,
so neither ran for the narrowed outline. After the sign-off run,
`make partition-views OUTLINE=narrow` wrote the narrowed partition's 11
hand-off files (GDS, LEF, Liberty of three corners, netlist, SDC of both
modes, sign-off's SPEF of three corners) into build/views/narrow (3 min).

5 Base Outline
==============

The change runs only where the clock ECO moves a buffer. To show that it
leaves the base outline's layout as it is, the base outline's routing
stage ran again with the committed flow of commit a87805a from its
5_1_grt.odb, in a scratch build folder (six threads, 37 min). The clock
ECO read a worst register clock slew of 42.8 ps at SS and moved nothing,
and the stage wrote a 5_2_route.odb with the same checksum as the
recorded layout's (d7c12fed). The base partition's layout, and its
recorded SIGNOFF PASS with 28 checks (runs/mvm_head_port_relayout.rst
section 2), therefore stand, and its sign-off was not run again.

::

    [INFO FLW-0970] partition_clock_eco: worst register clock slew 42.8 ps at the slow corner, 0 nets above 50.0 ps
    5_2_route                       2209           8438 d7c12fed12e1f22698af
