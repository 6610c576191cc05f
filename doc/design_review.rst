.. ==========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ==========================================================================

==============================
Kumasi-MVM Design Review
==============================

The plan was reviewed against the specification's targets by working
concrete cases through it, and only faults shown by such a case are kept.
DR-1 to DR-8 and the proposal not adopted come from the first review, and
DR-9 to DR-13 from a second reading of the ordering and reset rules, and
DR-14 to DR-18 from a review of the top's second clock distribution
(specification, section on the top clock distribution), read against the
requirements and that plan only. The
following table gives each failing case, its severity, the fix now in the
specifications or the reason for none, and the test or run that covers it.
Bench runs are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Results had one register stage at the west pins. When res_tready falls
       at edge 0 the partition sees the stop at edge 2, having popped two or
       three more beats into a full stage, and those are lost. Waiting for an
       empty stage instead costs a three-cycle round trip per beat.
     - high
     - Results return under credits into an 8-entry result FIFO per lane in
       the west strip (Interface Specification, section 11), and the strip
       widens to 20 um.
     - test=stalls, test=workload
   * - DR-2
     - Chain s1 (commit 300), s2 (250), s3 (100), snapshot 200. A walk reads
       s1 and holds pointer s2. s1 is rewritten to skip s2, and s2 is reused
       by another row with commit 150. The walk merges the other row's value.
     - high
     - A walk is active from its head-table read. The fence holds later
       inserts until the walks active at it have ended, and one is sent
       between an unlink and a rewrite (section 7.3).
     - Murphi message model, test=concurrent
   * - DR-3
     - A context granted bank 2 at cycle 100 requests it again at 105 with no
       other context waiting. A version write takes the bank at 105, and the
       hop issues at 106.
     - high
     - Hops take precedence, and a version write takes a cycle in which its
       bank issues no hop, with a bound on its wait (section 7.2).
     - test=spacing, Murphi pipeline model
   * - DR-4
     - With a three-stage reset tree, rst_core_n falling in cycle 0 clears the
       logic at edge 4 while req_tready stays high. The beat taken at edge 4
       is lost without a result. ins_ready behaves alike.
     - high
     - req_tready, ins_ready and res_tvalid take their reset one tree stage
       ahead of the logic behind them (section 9.2).
     - test=reset_alone, test=reset_min
   * - DR-5
     - With the bank taken from slot[9:8], row r in slots 2r and 2r+1 puts
       both versions in bank 0 or 1. Two banks then carry all hops and the
       goal of 7,920 rows per 1,000 cycles cannot be reached.
     - medium
     - The bank is slot[1:0]. The workload draws slots at random, and a second
       run allocates them in sequence (section 5).
     - test=workload, test=workload_seq
   * - DR-6
     - The top's grid had only M6 and M7 straps, so the lane registers, the
       1,088 pass-through flops and the other top cells had no M1 rail.
     - medium
     - M1 and M2 rails and M5 straps, joined to M6, in the strips, the spine
       and the channels. Their drop counts in the top's 2%.
     - unconnected-supply check at global placement in CI; sign-off grid and
       ir of mvm_top (not run yet)
   * - DR-7
     - The hop loop named four registers (grant, SRAM, read data, context)
       for a bound of five cycles, and the contexts were sized on five.
     - low
     - The five registers are named, and the grant at edge 6 is the next
       issue (Specification, section 5.2).
     - test=spacing, the loop path in the placed timing report
   * - DR-8
     - The kit's scan flops have no asynchronous reset, so the synchronizer
       flops either stay off the chains or lose their asynchronous assertion.
     - low
     - The flops of mvm_reset_sync are the only registers off the chains, and
       test mode bypasses them.
     - scan-flop check in CI; scan shift simulation of every chain (written
       for the partition, not yet run on a routed netlist)
   * - not adopted
     - Proposal to set CONTEXTS to the smallest count whose workload run
       passes.
     - none
     - Not adopted. CONTEXTS is set within 12 to 24 to come nearest the
       planned partition size, and the throughput goal is its floor
       (Specification, section 6.2).
     - test=workload at the chosen count
   * - DR-9
     - Every context is on a long chain. Request R has read the head and waits
       for a context, so its walk is active. A fence follows, then version
       write V. V has waited 16 cycles and stops context allocation. R waits
       for V, V for the fence and the fence for R.
     - high
     - V counts only the cycles in which it is at the front of the queue, is
       held by no fence and loses its bank to a hop (section 7.2).
     - Murphi pipeline model, test=ordering
   * - DR-10
     - A fence sampled the active walks on arrival. Chain A then S is
       unlinked, and the unlink is delayed by hops. A new request reads the
       old A at cycle 11 and S at 16. The fence opened at 12, and S was
       rewritten at 13.
     - high
     - The fence records the active walks when it reaches the front of the
       queue with every earlier insert applied (section 7.3).
     - Murphi message model, test=ordering
   * - DR-11
     - No port showed when an insert is visible, so a snapshot taken after a
       commit could miss a version that the commit wrote.
     - high
     - Insert kind 3 is a barrier. ins_ready stays 0 until every earlier
       insert is applied in every partition (section 7.4).
     - test=ordering
   * - DR-12
     - The synchronizer clears asynchronously, and the first tree register
       sampled the assertion edge directly. It could go metastable, and the
       branches saw the reset in different cycles.
     - medium
     - Two plain registers in series after mvm_reset_sync, before the tree
       branches, counted in the latencies (sections 9.2 to 9.4).
     - test=reset_min at every cycle offset; sign-off crossings check (not
       run yet)
   * - DR-13
     - The row-ID to head-table index function was not defined, so the
       engine and the intake could pick different bits. With the lane chosen
       by low bits and the index taken from row_id[7:0], a partition reached
       only 32 of its 256 entries.
     - medium
     - The index is the XOR of the four bytes of the row ID (section 5).
     - test=ordering, rows of one lane over all 256 entries

   * - DR-14
     - Narrowed outline. Its channel between the middle columns lies near
       x 434 um, so the clk_core pin kept at x 456.672 um stands over a
       partition, where the input buffer and the root have no sites.
     - high
     - The input buffer stands in the spine below the pin, and the root and
       every node are found by query in each outline.
     - top tree stage of each outline (narrowed: not run yet)
   * - DR-15
     - A spine zone's clock gate drives 132 registers through a tree, its
       zone buffer about 8. On one tap the gated registers came 101 ps (SS)
       and 48 ps (FF) after the ungated ones, and a path from an ungated to
       a gated register failed hold at FF by about 32 ps. Delay ahead of the
       tap moves both alike.
     - high
     - Each branch of a tap (every gate and the zone buffer) is trimmed with
       delay cells to the zone's latest branch at both corners. An
       always-enabled gate in the buffer's place was not taken, because
       OpenSTA passes no edge through an ICG whose enable is held at 1.
     - scripts/top_clock_report.tcl on the tree stage and the routed top
   * - DR-16
     - Hung on the column node's output, a partition's registers came 35 ps
       (SS) and 28 ps (FF) after the top's mean, and delay cells can only
       make them later.
     - medium
     - The feed hangs on the column node's input net, one level ahead.
     - scripts/top_clock_report.tcl, flat timing
   * - DR-17
     - The quarter-node legs (52.8 um), the tap legs and clk_fab's legs (up
       to 112 um) still run along the spine. Doubled by a detour, one
       clk_fab leg would take about 40 of its 60 ps skew budget.
     - medium
     - None in the trunk. The second balance trims both clocks' zones on
       global-routing parasitics; the routed skew is measured.
     - scripts/top_clock_report.tcl on the routed top
   * - DR-18
     - The plan's latency sum was wrong (730 ps, not 520 to 600 ps). The
       trunk's double width halves its resistance, which the wire estimates
       of the placement and global-routing stages do not see, so the tree
       stage reads the taps 58 to 80 ps later than the extracted wires.
     - low
     - The sum is corrected in the specification. The difference between
       the tree stage and the routed top is measured and recorded.
     - runs/mvm_top_base_route.rst, clock section

Section numbers without a document name refer to the Interface
Specification.
