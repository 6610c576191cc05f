==========================================================
Head-Table Port, Shift Checks and Reset Window: New Layout
==========================================================

1 Cause and Fix
===============

A walk request at the intake's front lost the head-table port to every
head write, with no bound. With the same head write offered to partition
0 in every cycle and a request on every lane in every cycle, lane 0
returned 0 rows in 2,000 cycles (47 and 201 rows in 1,000 cycles at 0.95
and 0.8 writes per cycle). The intake now sets head_read_owed when a
request that was ready to pop lost the port, and the insert apply holds
its front head write for that cycle. Every other arbitration point of the
RTL was read for the same fault and none was found.

Every unit's check flag was set at the first reset and never cleared, so
a shift session entered from traffic fired done_once in
u_partition_5.u_result_return. The flag is now cleared while scan_en is 1,
and scan_en disables the assertions. The checks stay out of the netlist.

Both rules got a test in the project's testbench (the head-write storm at
the end of the run ordering, and the new run scan_session), and the
pipeline model got the port rule and a progress check.

==============================  =======================  =======================
Bench figure                    RTL of commit af758c0    RTL of commit c563197
==============================  =======================  =======================
Lane 0 rows, writes at 1.0      0 of 2,000               1,000 of 2,000
Lane 0 rows, writes at 0.95     47 of 1,000              500 of 1,000
Lane 0 rows, writes at 0.8      201 of 1,000             500 of 1,000
scan_session                    done_once fails          passes, 0 errors
Bench items                     14 of 16                 16 of 16
workload rows per 1,000 cycles  7,983.7                  7,983.7
==============================  =======================  =======================

The change adds one flop and one gate between head_write and request_pop,
so both outlines of the partition were laid out again and the top was
built again on their views.

2 Partition, Both Outlines
==========================

Both outlines ran from synthesis side by side, six threads each, with the
committed flow (`make partition-finish`). The base outline took 64 min:
the tree stage 2 min 18 s, the global-routing stage 17 min 30 s (623 hold
buffers), detailed routing 32 min 45 s to zero violations, the final
report 2 min 46 s. The narrowed outline took 58 min and also ended with
zero violations.

=====================  ==========================  ==========================
Sign-off figure        Base                        Narrowed, first layout
=====================  ==========================  ==========================
Verdict                SIGNOFF PASS, 28 checks     SIGNOFF FAIL, 27 pass
Setup, SS              +28.3 ps                    +25.2 ps
Hold                   +7.8 ps                     +2.2 ps
Clock slew, TT         within 60 ps                64.5 ps on 8 of 7,860 pins
Power                  57.04 mW                    57.06 mW
Synthesized cells      29,766                      29,766
Die area               24,480 um2                  23,095 um2
=====================  ==========================  ==========================

Both runs used `signoff run signoff/mvm_partition.toml -D outline=OUTLINE
--record -j 4` in the build folder of the checkout at commit b67068c, with
the working tree holding the flow changes of the next commits.

3 Narrowed Partition: Clock Slew
================================

The eight pins over 60 ps at TT are registers of write_word_q behind the
walk engine's write gate. Their leaf buffer
(clkbuf_4_10__f_u_walk_engine.u_write_gate.gated_clk, BUFx24) drives 14
registers at x 161 to 172 um from x 140 um, where the tree builder put it
(its place is the same in 4_cts.odb, 5_1_grt.odb and 6_final.odb). The
slew is set by the wire: on sign-off's SPEF, write_word_q[19] reads
63.2 ps at TT and 65.1 ps at SS. The base partition's worst register clock slew is
39.0 ps at TT and 41.8 ps at SS.

flow/scripts/partition_clock_eco.tcl runs after detailed routing in the
routing session: on extracted wires, each clock net with a register pin
above 50 ps at SS has its driving buffer moved to the middle of its
registers, legalized with every other cell locked, its two nets routed
again. The base partition has no pin above the limit, so nothing changes
there.

Its first run moved two memory clock buffers as well, since the memories'
clock pins count as register clock pins in the timer and the centre of a
memory is not where its pin is. It was stopped; the script now leaves
memories out and takes the middle of the register pins. Its second run
(the narrowed outline's detailed routing again from 5_1_grt.odb, six
threads, its 0th iteration again 22,183 violations and its last 0, as in
the first layout) read a worst flop clock slew of 66.3 ps at SS, moved the
two leaf buffers of the write gate's tree (14 registers, from x 140.13 to
164.05 um; 11 registers, from x 142.83 to 149.74 um), and its incremental
detailed routing began at 100 violations and ended at 0.

======================  ==========================  ==========================
Sign-off figure         Narrowed, first layout      Narrowed, after the ECO
======================  ==========================  ==========================
Verdict                 FAIL: clocks                FAIL: slack
Clock slew, TT          64.5 ps on 8 pins           within 60 ps
Hold                    +2.2 ps                     -15.5 ps (FF), -7.5 ps (TT)
Setup, SS               +25.2 ps                    +25.2 ps
Checks passed           27                          27
======================  ==========================  ==========================

The hold miss lies on one scan path, write_word_q[14] to the SI pin of
write_word_q[8], whose capture clock the move made later. The ECO
repaired no hold then, and the miss was listed in signoff/pending until
the ECO's hold repair of runs/mvm_narrow_clock_eco_hold.rst. The picture
runs/mvm_partition_narrow_routed.png is this layout (scripts/layout_png.py
on its 6_final.gds). The narrowed partition's scan shift simulation was
run after its sign-off (section 5).

4 Top, Base Outline
===================

The top was built again from synthesis on the new partition's views, with
the reset window's constraints (section 6) and six threads up to global
routing. Synthesis gives 29,525 cells (19.0% SLVT). The floorplan check
passed. Placement took 8 min.

The first tree stage stopped after 35 min with ODB-0373: the second
balance took its delay buffers off the trunk and hung the partitions'
feeds on it, and the trunk's nets had been made dont-touch after the first
balance. The balance now lifts that mark while it works (commit 832cb01),
and the stage, run again from a new placement, took 41 min.

==========================================  ================  ================
Figure                                      Run c5            This run
==========================================  ================  ================
Hold cells after the tree                   6,716 in all      5,998
Delay buffers on the clock                                    156
Setup / hold before the routing stage       -112.8 / -97.2    -146.5 / -97.4
Routing stage, setup / hold (flow report)   +17.1 / -1.25     -132.2 / 6 pins
Routing stage, pins over the slew limit     57                326
Routing stage, time                         54 min            50 min
==========================================  ================  ================

The routing stage's worst setup paths are the reset pins' (section 6):
fab_resample_1_n at -132.2 ps, and its TNS of -552.8 ps is on 12
endpoints. 159 of the 326 slew pins are scan enable pins of the result
and pass-through registers.

scripts/top_clock_report.tcl on the routing stage's database (global
routes, final views) gives the following (ps).

================================  ===============  ===============
Group                             SS               FF
================================  ===============  ===============
clk_core, all registers           619.6 mean,      382.7 mean,
(top and partitions)              52.2 spread      72.8 spread
partitions' registers             626.7 mean       423.1 mean
west gated                        48.4 spread      24.2 spread
clk_fab                           393.8 mean,      234.9 mean,
                                  49.1 spread      21.9 spread
================================  ===============  ===============

At FF the partitions' registers are 40 ps after the top's, so the spread
over both levels (72.8 ps) misses the 60 ps aimed at, where run c5 had
60.2 ps. At SS the spread and clk_fab's (49.1 ps) are within it.

Detailed routing ran bounded at its 0th iteration (DETAILED_ROUTE_END_ITERATION
= 0 and twelve threads on the command line; the committed flow runs the
router's own iterations at six), so that the layout could reach GDS and a
whole sign-off run in this session. It took 36 min and left 41,680
violations (the first routed top's: 40,056; run c3's: 40,519).

5 Own Checks
============

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
partition floorplan, both outlines     pass (base 49.9% utilization)
partition scan shift, both outlines    pass, 4 x 983 and 4 x 982 flops, 0 wrong
SLVT share                             partition 0% (synthesized and routed),
                                       top 19.0% (synthesized)
top floorplan                          pass (11,054 scan flops, 2,844 pins)
IR split of both levels                pass: VDD 1.60%, VSS 1.47% (limit 3%)
flat timing, both levels               fail: setup -116.3 ps and hold -120.2 ps
                                       at SS on the reset window, lane 7 path
                                       -74.8 ps, hold -3.0 ps at FF on
                                       fab_in_data[128]; crossings between the
                                       levels +544.1 / +691.7 ps setup, +19.8 /
                                       +13.5 ps hold at FF
=====================================  ==========================================

6 Reset Window
==============

Interface 9.2 and 9.3 give exact reset latencies for a pin change at least
200 ps before an edge and at least 100 ps after the edge before it. The
functional SDC now gives rst_core_n and rst_fab_n a maximum input delay of
the period less 200 ps and a minimum of 0 (the limits' bar for every
port), from the registers' mean clock arrival, with recovery and removal
at the synchronizers' clear pins and the clear-to-output arcs enabled, so
that the assertion is timed into the first resampling register. On the
first placement (ideal clocks) the core synchronizer stood 368 um from its
pin and its assertion path missed by 25.2 ps; it is now anchored beside
the pin (+7.4 ps at ideal clocks).

After the tree the window does not close. On the tree stage's database
(placement parasitics) the assertion path misses by 69.7 ps at
core_resample_1_n and by 130.9 ps at fab_resample_1_n, the fabric
synchronizer's recovery by 31.1 ps, and the core synchronizer's removal
by 86.6 ps, which hold repair then pads. In the 200 ps the clear-to-output
arc takes about 75 ps, the test-mode bypass gates about 30 ps, setup and
uncertainty about 57 ps, and the removal check at the same pins needs the
pin's delay to exceed the synchronizer's clock lead plus about 30 ps.
rst_fab_n enters on the north edge, 120 um from its synchronizer in the
spine. The window is therefore listed as a miss (signoff/pending, slack),
with the figures of the sign-off run below.

7 Top Sign-Off
==============

`signoff run signoff/mvm_top.toml -D outline=base --record -j 14` ran on
the layout of section 4 with the testbench of commit bfcbf9b (42 min,
with the continuous-integration run beside it): SIGNOFF FAIL, 20 checks
pass (lock, design, bench, coverage, mutants, equiv, rtl, crossings,
structure, size, placement, grid, parasitics, corners, power, sdc,
constrained, exceptions, levels, goals). At SS, 11 endpoints miss setup:
the reset paths of section 6 and four top paths whose routes took long
detours in the unfinished routing (g_lane[7] main_data[89] to
g_side[7].req_data[89] at -74.8 ps, through a 334 ps wire segment). At FF,
22 endpoints miss hold: the reset paths and input ports by up to 3.7 ps
(req_tdata, fab_in_data). Equivalence now compares
scan_out[63:0], since only the top's own six chains stay listed as
inserted.

=======================  ==================================  ==================================
Figure                   First routed top (flow of 063de40)  This layout (flow of 832cb01)
=======================  ==================================  ==================================
Setup, worst             -209.6 ps (lane path)               -116.3 ps (reset window), -74.8 ps
                                                             (lane path)
Hold, worst              -42.5 ps at FF (ports)              -107.1 ps removal (reset window),
                                                             -3.7 ps at FF (input ports)
Clock slew, TT           222.9 ps on 4 pins                  60.6 ps on 1 pin
Clock skew, port skew                                        64.2 ps, 27.3 ps
clk_core latency, SS     1,075 ps                            651 ps
Slew pins over, SS       697                                 936
Router violations        36,937                              29,950
Shorts (routing check)   8,544                               6,086
DRC markers              4,680                               5,485
LVS shorts               2,064                               1,945
IR drop, VDD / VSS       2.18% / 2.87% (VSS misses)          1.20% / 1.12%
Power                    494.9 mW                            492.4 mW
=======================  ==================================  ==================================

The IR row was listed in signoff/pending for the old grid; nothing fails
under it now, so the check failed on the stale row, which is removed.
Added to the partition's (0.40% and 0.35%), the drop is 1.60% on VDD and
1.47% on VSS (scripts/check_ir_split.py, pass).

gatesim failed 11 of its 24 items: every test on the final netlist from
random start state seed2, at 3 ns, on no_insert_in_clear in
u_partition_6. The check flags arm at any low reset, and a random power-up
state showed a low at that partition's reset while the top's insert stage
held a random insert. The testbench now keeps the design's assertions off
until the first reset of both domains (commit bfd9a9d), and
`signoff run signoff/mvm_top.toml --only design,bench,gatesim` on the same
netlist then passes 24 of 24. The whole run was not repeated with it.

8 Views, and What Was Not Run
=============================

The narrowed top and detailed routing of the top to convergence were not
run. The top's scan shift simulation was not run here; it ran later on
this layout and passes (runs/mvm_narrow_clock_eco_hold.rst section 4). `make top-views OUTLINE=base` ran
on this layout after its sign-off (about 5 min) and wrote the top's 12
hand-off files (GDS, LEF, Liberty of three corners, netlist, SDC of both
modes, sign-off's SPEF of three corners, database) into build/views/base,
beside the partition's.
