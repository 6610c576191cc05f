.. ==========================================================================
.. interface.rst  Kumasi-MVM ports, formats and ordering rules
.. ==========================================================================

==========================================
Kumasi-MVM Interface Specification
==========================================

1 Overview
==========

Kumasi-MVM returns, for each row that the column scanner sends on one of
eight request lanes, the version of the row that the lane's snapshot can
see. The transaction engine writes versions and chain heads through one
insert stream. A 544-bit bus from the memory controller crosses the block
on clk_fab through exactly two register stages.

All request and result lanes are AXI4-Stream. Lane k occupies bits
[104k+103:104k] of req_tdata, bits [72k+71:72k] of res_tdata and bit k of
each one-bit lane signal. Lane k is served by partition k. Every bit range
below is given as [msb:lsb]. Reserved bits are ignored on input and are
driven to 0 on output.

2 Top-Level Ports
=================

The following table lists every port of mvm_top.

=============  ===  =====  ========  ===============================================
Port           Dir  Width  Clock     Function
=============  ===  =====  ========  ===============================================
clk_core       in   1                core clock, 1.111 ns
rst_core_n     in   1      async     core reset, active low
clk_fab        in   1                pass-through clock, 1.000 ns
rst_fab_n      in   1      async     pass-through reset, active low
req_tvalid     in   8      clk_core  request beat valid, one bit per lane
req_tready     out  8      clk_core  request beat ready, one bit per lane
req_tdata      in   832    clk_core  request beat, 104 bits per lane
req_tuser      in   8      clk_core  1 marks a configuration beat, one bit per lane
res_tvalid     out  8      clk_core  result beat valid, one bit per lane
res_tready     in   8      clk_core  result beat ready, one bit per lane
res_tdata      out  576    clk_core  result beat, 72 bits per lane
ins_valid      in   1      clk_core  insert beat valid
ins_ready      out  1      clk_core  insert beat ready
ins_data       in   160    clk_core  insert beat
fab_in_data    in   544    clk_fab   pass-through input
fab_out_data   out  544    clk_fab   pass-through output
scan_en        in   1      static    scan shift enable, 0 in functional mode
test_mode      in   1      static    test mode, 0 in functional mode
scan_in        in   70     scan      scan chain inputs
scan_out       out  70     scan      scan chain outputs
=============  ===  =====  ========  ===============================================

A transfer takes place on a rising edge of clk_core at which both valid and
ready are 1. Every ready and valid output is driven directly by a register.
A valid, once asserted, is held with its data until the transfer, and ready
may depend on nothing but internal state.

3 Beat Formats
==============

3.1 Request Beat
----------------

A beat with TUSER 0 is a request. It returns exactly one result beat on
the same lane.

==========  =========  ===============================================
Field       Bits       Meaning
==========  =========  ===============================================
row_id      [31:0]     row identifier
base        [95:32]    base value of the row as read from the column
tag         [103:96]   returned unchanged in the result
==========  =========  ===============================================

3.2 Configuration Beat
----------------------

A beat with TUSER 1 is a configuration beat. It writes the lane's
configuration registers (section 4) and returns no result. It takes effect
for every request of the lane that follows it, and for none before it.

==========  =========  ===============================================
Field       Bits       Meaning
==========  =========  ===============================================
snapshot    [39:0]     snapshot timestamp of the lane
status      [41:40]    read status code of the lane (table below)
reserved    [103:42]
==========  =========  ===============================================

The read status codes are given in the following table.

====  ================  ==========================================================
Code  Name              Result of a request
====  ================  ==========================================================
0     SNAPSHOT_READ     newest version with commit timestamp at most the snapshot
1     BASE_ONLY_READ    the base value, with no head-table read and no walk
2     NEWEST_READ       newest version of the row, whatever its timestamp
3     reserved          as BASE_ONLY_READ
====  ================  ==========================================================

A NEWEST_READ is a SNAPSHOT_READ with a snapshot of all ones.

3.3 Result Beat
---------------

==========  =========  ===============================================
Field       Bits       Meaning
==========  =========  ===============================================
value       [63:0]     the row's value, as defined in section 6
tag         [71:64]    tag of the request
==========  =========  ===============================================

Results of one lane return in the order of its requests. Lanes are
independent of each other.

3.4 Insert Beat
---------------

Every insert beat starts with the same header.

==========  =========  ===============================================
Field       Bits       Meaning
==========  =========  ===============================================
kind        [1:0]      0 version write, 1 head write, 2 fence, 3 barrier
partition   [4:2]      target partition (ignored for a barrier)
reserved    [7:5]
==========  =========  ===============================================

A version write stores one version in a delta bank slot.

============  =========  ===============================================
Field         Bits       Meaning
============  =========  ===============================================
slot          [17:8]     target slot (bank = slot[1:0], word = slot[9:2])
next_pointer  [27:18]    slot of the next older version
next_valid    [28]       1 if next_pointer is valid, 0 at the chain end
reserved      [31:29]
commit_ts     [71:32]    commit timestamp
byte_mask     [79:72]    bit b set: byte b of value replaces byte b of base
value         [143:80]   version value
reserved      [159:144]
============  =========  ===============================================

A head write stores a chain head in the head table.

============  =========  ===============================================
Field         Bits       Meaning
============  =========  ===============================================
index         [15:8]     head-table index, which must be index(row_id)
head_pointer  [25:16]    slot of the newest version of the row
valid         [26]       0 deletes the entry
reserved      [31:27]
row_id        [63:32]    row identifier
reserved      [159:64]
============  =========  ===============================================

A fence and a barrier carry no payload.

4 Registers
===========

The block has no address-mapped registers. Each lane has the two
configuration registers below, written only by configuration beats.

============  =====  ===========  ==========================================
Register      Width  Reset value  Function
============  =====  ===========  ==========================================
snapshot[k]   40     0            snapshot timestamp of lane k
status[k]     2      0            read status code of lane k
============  =====  ===========  ==========================================

5 Memories and the Index Function
=================================

Each partition holds one head table of 256 entries, four delta banks of 256
words (1,024 slots), a base stash and a reorder stash of 64 entries each.
A slot number is 10 bits wide. Its bank is slot[1:0] and its word address
in that bank is slot[9:2], so consecutive slots fall in different banks.

The head-table index of a row is the exclusive OR of the four bytes of its
row identifier::

    index(row_id) = row_id[31:24] ^ row_id[23:16] ^ row_id[15:8] ^ row_id[7:0]

The request intake and the transaction engine must both use this function.
Because every byte takes part, the rows of one lane reach all 256 entries
for any lane assignment that depends on the low bits of the row
identifier alone. The table is direct mapped. A row whose identifier
differs from the one stored at its index misses, and so does a row whose
entry is invalid.

6 Result Definition
===================

The result of a request with row identifier R, base value B and lane
configuration (snapshot S, status C) is defined as follows.

1. If C is BASE_ONLY_READ or reserved, the result is B.
2. The head-table entry E at index(R) is read. If E is invalid or E's row
   identifier differs from R, the result is B.
3. Otherwise the walk starts at E's head pointer. For C = NEWEST_READ, S is
   taken as all ones. The walk reads one slot per hop. At the first slot
   whose commit timestamp is at most S the walk ends with a hit on that
   version.
4. A slot whose commit timestamp exceeds S continues the walk at its next
   pointer if next_valid is 1. If next_valid is 0 the walk ends at the chain
   end. A walk that has read 1,024 slots without a hit ends there, so a
   looped chain returns.
5. On a hit with byte mask M and value V, byte b of the result is byte b of
   V where M[b] is 1 and byte b of B where M[b] is 0. Without a hit the
   result is B.

Only one version is merged onto the base. A slot that no version write has
reached since the last power-up or shift session has undefined content,
and a chain that reaches such a slot gives an undefined value (never an
undefined tag or a lost result).

7 Ordering Rules
================

7.1 Requests and Results
------------------------

Each lane returns one result for every request, in request order. Each
partition holds up to 64 requests between its request intake and its
result return. A request that waits at the pins never blocks another lane.

7.2 Inserts of One Partition
----------------------------

Inserts addressed to one partition are applied in stream order. An insert
is applied when its write has reached its memory, and for a fence when its
wait has ended. Two writes to the same slot or index therefore leave the
later one.

A head write takes the head table ahead of the request intake in the cycle
in which it is applied. The intake's read that lost the port then takes it
in the next cycle, and a head write at the front of the queue waits for that
cycle. A request sees exactly the head writes applied before its own
head-table read.

A version write waits at the front of the partition's insert queue for a
cycle in which its bank issues no hop. Hops always take precedence, so an
insert never delays a hop. The version write counts the cycles in which it
is at the front of the queue and loses its bank to a hop. A write behind a
fence is not at the front, so it counts nothing while the fence waits. When that count reaches 16 the partition reads no new head-table
entry and allocates no new context until the write has been applied. Walks
under way keep hopping, so the bank falls idle within their 1,024-hop
bound. Because the count advances only while the write
could otherwise proceed, a fence and this rule cannot wait on each other.

7.3 Walks and Fences
--------------------

A walk is active from its head-table read until it ends. This includes the
cycles in which the request waits for a context, and a head-table read in
the cycle in which a fence reaches the front of the queue counts as
active for that fence. A fence waits
until it reaches the front of its partition's insert queue, so that every
earlier insert of the partition has been applied. It then records the
walks that are active in that cycle, and it is applied when all of those
have ended. Later inserts of the partition wait behind it. Requests keep
flowing while a fence waits.

The transaction engine must send a fence between unlinking a slot (by a
head write or a version write) and rewriting that slot. A walk that reaches
a slot rewritten without a fence in between may return either content of
the slot, and its result is then one of the values that either content
defines.

7.4 Barrier and Visibility
--------------------------

ins_ready gives the only ordering between the insert stream and the request
lanes. A barrier is accepted like any other insert. ins_ready is 0 in the
cycle after the barrier is accepted, even with nothing pending, and stays 0
until every insert accepted before the barrier has been applied in every
partition. A request accepted on any lane at an edge later than the first
edge at which ins_ready is 1 again sees every insert accepted before the
barrier. A
snapshot that covers a commit must be used only after the barrier that
follows the commit's inserts has completed. Without a barrier, the order
between an insert and a request on another port is free.

7.5 Resources That Requests Share
---------------------------------

The following table gives the outcome wherever two requests can meet on one
resource.

=====================  =================================  ==========================================
Resource               Meeting                            Outcome
=====================  =================================  ==========================================
head table             head write and head read, same     the write is applied first and the read
                       cycle                              takes the next cycle
delta bank             two hops                           round-robin among contexts, one hop per
                                                          bank per cycle
delta bank             hop and version write              the hop wins (section 7.2)
delta bank slot        version write and a walk that      either content, unless a fence separates
                       reaches the slot                   the unlink from the rewrite
base stash             write at intake, read at           never the same entry, because an entry is
                       completion                         reused only after its result left
reorder stash          write at completion, read at       never the same entry, for the same reason
                       result return
configuration          configuration beat and requests    between the requests around it, in lane
                       of the same lane                   order
insert stream          inserts of different partitions    free, except across a barrier
=====================  =================================  ==========================================

8 Throughput and Latency
========================

With every lane offered a request in every cycle, res_tready held at 1,
two-hop chains, no inserts, snapshots between the two commit timestamps,
and each lane requesting its partition's rows at random or in the order in
which they were written, the block returns at least 7,920 rows per 1,000
clk_core cycles on all lanes together. This holds whether the transaction
engine draws slots at random or allocates them in sequence, with a row's
versions in consecutive slots or every older version first.

A context issues its next hop exactly five cycles after its previous one
when no other context contends for the bank, whatever version writes are
pending. The latency of a lone request therefore grows by exactly five
cycles per hop, however the walk ends.

Each partition has 16 walk contexts. A request that finds none free waits
at the request intake. When n walks contend for one bank, with n at least
five, each of them issues one hop in every n cycles. Walks of equal length
that start within n cycles of each other therefore end within n cycles of
each other.

9 Clocks, Resets and Modes
==========================

9.1 Clocks and Modes
--------------------

clk_core (900 MHz) and clk_fab (1.0 GHz) are asynchronous to each other,
and no signal passes between them. Either clock may stop while the other
runs. In functional mode scan_en and test_mode are 0. With test_mode 1 and
scan_en 0 (scan capture) the block works as in functional mode, with the
synchronizers bypassed. In shift mode both are 1 and both clocks run at
100 MHz.

9.2 Core Reset
--------------

rst_core_n is asserted asynchronously and must stay low for at least four
clk_core cycles. In the timing below, edge 1 is the first rising edge of
clk_core after rst_core_n falls. When the pin changes at least 200 ps
before edge 1 and at least 100 ps after the edge before it, every latency
below is exact. Otherwise the synchronizer can take one edge more.

==========================================  =================================
Event                                       Edge
==========================================  =================================
req_tready, ins_ready, res_tvalid low       after edge 5
every other clk_core control register       cleared at edge 6
==========================================  =================================

Control registers are the valid bits, pointers, counters, credit counters,
state registers and the lane configuration. Data registers (values, tags,
timestamps and pointers held beside a valid bit) are not reset, because the
control registers that qualify them are. A request that completes at edge
5 or earlier and has no result before edge 6 is dropped without a result.
An insert accepted at edge 5 or earlier may or may not be applied, unless
a barrier after it has completed.
No port completes a transfer at or after the edge that resets the stage
behind it.

After rst_core_n rises, every clk_core register leaves reset at edge 9
(edge 1 being the first rising edge after the release). Each partition then
clears its 256 head-table entries, one per cycle. req_tready, ins_ready and
res_tvalid stay 0 until the clear has ended in every partition, and
req_tready and ins_ready rise no earlier than edge 265 and no later than
edge 300 after rst_core_n rises (this design raises them at edge 268, so
its first transfer can complete at edge 269). In test mode the synchronizer is bypassed, and every latency
after a release is three edges shorter. A transfer is accepted in the first cycle in which ready
is 1. The lane configuration registers return to their reset values. The
delta banks are not cleared.

A core reset alone does not disturb the pass-through.

9.3 Fabric Reset
----------------

rst_fab_n is asserted asynchronously and must stay low for at least four
clk_fab cycles. Edge 1 is the first rising edge of clk_fab after the pin
changes. The latencies are exact under the same condition as in section
9.2, and otherwise can be one edge longer.

==========================================  =================================
Event                                       Edge
==========================================  =================================
both pass-through stages cleared            at edge 4 after rst_fab_n falls
first input sample captured after release   at edge 7 after rst_fab_n rises
==========================================  =================================

fab_out_data is 0 from edge 4 after assertion until the second capture after
release. A fabric reset alone does not disturb the core.

9.4 Reset Structure
-------------------

Each reset pin clears a three-stage synchronizer (mvm_reset_sync)
asynchronously and is released through it. Two plain registers in series
then resample its output, so that an assertion edge that falls inside a
setup window settles before the distribution tree branches. The tree
delivers the reset to the registers synchronously. In clk_core the tree has
two more stages to the port registers (req_tready, ins_ready, res_tvalid)
and three to every other register, in the top and in the partitions alike.
In clk_fab it has one more stage to the pass-through registers. In test
mode (test_mode 1) the synchronizer is bypassed and the pin drives the
resampling registers directly.

Gated registers hold data and have no reset, except the lane configuration
registers. Their clock gate is enabled while their reset is asserted, so
that they are cleared at the edges that section 9.2 gives.

9.5 Pass-Through
----------------

fab_out_data is fab_in_data delayed by exactly two clk_fab register stages.
No other logic touches it.

10 Scan
=======

Every register except the flops of mvm_reset_sync is on a scan chain. The
chains are assigned to the scan ports as the following table gives.

=================  ==========================  =========
Ports              Chains                      Clock
=================  ==========================  =========
scan_in[8k+7:8k]   partition k, chains 0 to 7  clk_core
scan_in[67:64]     top, 4 chains               clk_core
scan_in[69:68]     top, 2 chains               clk_fab
=================  ==========================  =========

scan_out uses the same numbering. Scan chains are stitched after
placement, and every chain is non-inverting from its scan_in to its
scan_out. At the top, scan_out is 0 whenever scan_en is 0. A shift session
leaves the contents of every memory undefined.

11 Partition Ports
==================

The partition (mvm_partition) is hardened once and placed eight times. All
its signals are on clk_core, and every port is registered next to its pin.
Transfers toward the partition use credits, so no ready crosses the spine.

=============  ===  =====  ===================================================
Port           Dir  Width  Function
=============  ===  =====  ===================================================
clk            in   1      clk_core
rst_n          in   1      synchronous reset from the top's first tree
                           stage, active low, low for at least four cycles.
                           It is registered at the pin as the second stage,
                           which drives the port registers, and again as
                           the third for all other registers
req_valid      in   1      request or nothing, one cycle
req_data       in   146    row_id [31:0], base [95:32], tag [103:96],
                           snapshot [143:104], status [145:144]
req_credit     out  1      one request-queue entry freed
res_valid      out  1      result beat, one cycle
res_data       out  72     value [63:0], tag [71:64]
res_credit     in   1      one entry of the top's result FIFO freed
ins_valid      in   1      insert beat, one cycle
ins_data       in   154    insert beat bits [159:8] as [153:2], kind as [1:0]
ins_credit     out  1      one insert applied
ready          out  1      head-table clear done, partition accepts work.
                           First 1 at edge 259, edge 1 being the first edge
                           that samples rst_n high
scan_en        in   1      scan shift enable
test_mode      in   1      test mode
scan_in        in   8      scan chain inputs
scan_out       out  8      scan chain outputs
=============  ===  =====  ===================================================

Transfers that arrive while rst_n is low are dropped with all work in
flight, and a dropped version write may or may not have reached its bank.

The credit depths are shared parameters of mvm_pkg: 8 request-queue
entries and 8 insert-queue entries in each partition, and 8 result-FIFO
entries for each lane in the top. Each depth covers the round trip across
the spine. A credit pulse is returned for each entry as it is freed. An
insert's credit returns only once it has been applied, which lets the top
detect the end of a barrier from its credit counters alone. A barrier is
never sent to a partition.
