.. ==========================================================================
.. protocol_models.rst  Murphi models of inserts, fences and walks
.. ==========================================================================

=====================================
Kumasi-MVM Protocol Models
=====================================

1 Models
========

Inserts and walks of one partition meet on the head table and the delta
banks. Two Murphi models check the ordering rules of the interface
specification (sections 6 and 7) before the walk engine is built. The
message model (model/mvm_messages.m) treats every head read, hop and insert
as one atomic message and explores all their interleavings. The pipeline
model (model/mvm_pipeline.m) advances the partition one clk_core edge at a
time with its queues, registers and arbiters, so that the stalls and
bypasses of the plan can be checked at cycle level.

Both models carry a transaction engine that follows the insert rules. It
adds a version by a version write to a free slot followed by a head write,
truncates a chain by rewriting a linked slot in place (as the chain end, or
skipping its successor), deletes a head, and evicts one row by installing
another at the same head-table index. A slot that one of these unlinks is
dirty until the engine sends a fence, and only then can it be reused.

Each slot carries the row that wrote it as a checker tag, which the delta
banks do not store. Values and byte masks are not modelled, because the
merge is a fixed function of the version and the base, so a version is
identified by its row and commit stamp.

``make -C model`` builds every run below under build/model with rumur
(Debian package rumur), compiles the generated C with gcc -O2 -mcx16 and
runs it on two threads with a limit of 300 s. A variant is the model with
some of its switch constants (listed under "variants" at the top of each
model file) set by the Makefile. The Makefile takes the name of every
failed property from the assertion, invariant and liveness lines of the
verifier output. A main model passes with exit status 0 and no failed
property. A variant passes with exit status 1 when the property named for
it in section 4 is the only one that failed. A time-out or a crash passes
neither.

2 Message Model
===============

2.1 Size
--------

The message model is reduced to the smallest size at which requests
collide. Rows, slots and walks are scalarsets, so symmetric states are
stored once.

=====================  =====  ==============================================
Item                   Value  Note
=====================  =====  ==============================================
head-table entries     1      both rows map to it
rows                   2
slots                  3      one three-version chain
walks                  2      each walk restarts after its end
insert queue           3      holds unlink, fence and reuse together
commit stamps          1..4   four commits in a run, then no new versions
snapshots              0..4   chosen at each head read
hop limit              3      stands for 1,024
=====================  =====  ==============================================

2.2 Messages
------------

Every message is a rule, and a receiver that meets a message it does not
expect stops the run with an error.

==================  ==========================================================
Message             Effect
==================  ==========================================================
version write       engine to insert queue, applied at the queue front
head write          engine to insert queue, applied at the queue front
fence               engine to insert queue, records the active walks and
                    leaves the queue when all of them have ended
head read           walk reads the head entry, and is active from here
hop                 walk reads one slot, continues, hits or ends
walk end            walk returns its result, is checked and becomes free
==================  ==========================================================

2.3 Checks
----------

The checks below run at every walk end and at every applied insert.

=========  ====================================================================
Check      Condition
=========  ====================================================================
ownership  a hit is a version of the walk's own row
data       the walk read no slot that was reused after its head read, and
           its result is the section 6 result for the chain from the head
           pointer it read, over the slot contents at its head read or after
           any version write applied while it was active
order      inserts leave the queue in stream order (sequence tag per insert)
deadlock   from every reachable state, a state with an empty insert queue and
           no walk is reachable (liveness property)
=========  ====================================================================

The rule that a request sees exactly the head writes applied before its
head read holds by construction here, because the head read is one atomic
message. The pipeline model checks the cycle in which both meet.

3 Pipeline Model
================

3.1 Size
--------

The pipeline model keeps every stage of the plan and shrinks the counts.

=====================  =====  ==============================================
Item                   Value  Note
=====================  =====  ==============================================
contexts               2      scalarset
banks                  2      bank = slot[0], so slots 0 and 2 share bank 0
slots                  3
sequence slots         3      three requests in flight
insert queue           2      credit depth of the specification is 8
commit stamps          1..2   two commits in the main run
snapshots              0..2
hop limit              3      stands for 1,024
wait limit             2      stands for 16
=====================  =====  ==============================================

With two contexts a bank issues at most two hops in any five cycles, so a
version write loses its bank at most twice in a row. The wait limit is set
to 2 so that the hold on new walks is reached at all.

3.2 Stages
----------

Each rule "clock edge" computes the next state of every register from the
present one. The engine and the request source act between edges, at most
one insert and one request per cycle.

==================  ==========================================================
Stage               Behaviour at an edge
==================  ==========================================================
intake              one request register, sequence slot taken on arrival
head write          applied at the queue front, except at an edge at which
                    the head read is owed the port (head_read_owed)
head read           reads the head table unless a head write is applied at
                    this edge or new walks are held, then waits for a
                    context. A read that loses the port to a head write is
                    owed it at the next edge
context allocation  gives a context freed before this edge, unless held
bank arbiter        one per bank, round robin between the two contexts
hop loop            grant to bank address (edge 1), SRAM read (edge 2), read
                    data (edge 3), hop result (edge 4), context takes its
                    next pointer or ends (edge 5)
version write       takes its bank address register in a cycle without a
                    hop grant on that bank, and is applied at the next edge
loss count          cycles in which the front version write loses its bank
                    to a hop, new walks held at the wait limit
fence               records the active walks in its first cycle at the
                    queue front, leaves when they have ended
completion          folded into the walk end, which writes the reorder stash
reorder return      returns the oldest sequence slot once it is complete
==================  ==========================================================

3.3 Checks
----------

Ownership, the reused-slot part of the data check and the liveness check
are those of the message model. The pipeline model adds the checks below.

==============  ==============================================================
Check           Condition
==============  ==============================================================
data            a hit is never newer than the snapshot
issue spacing   a context that is the only requester of its bank is granted
                in that cycle, so its next hop issues exactly five cycles
                after the last
order           results return in request order
progress        a head read that new walks are not held for waits at most
                one edge for the port
deadlock        no state holds a fence that waits on a walk waiting for a
                context while a version write behind that fence holds
                context allocation (invariant), and the liveness property
==============  ==============================================================

4 Results
=========

4.1 Variants
------------

Each variant changes the switches given below and must fail on exactly
one property.

=======================  ================================  =====================================
Run                      Switches                          Failed property
=======================  ================================  =====================================
messages                 none                              none
messages_nofence         ENGINE_FENCES=false               data: walk read a slot reused after
                                                           its head read
messages_arrival         FENCE_AT_FRONT=false              same as messages_nofence
messages_nofence_owner   ENGINE_FENCES=false,              ownership: walk returned another
                         CHECK_REUSED_SLOT=false           row's version
messages_arrival_owner   FENCE_AT_FRONT=false,             same as messages_nofence_owner
                         CHECK_REUSED_SLOT=false
messages_older           HIT_AT_SNAPSHOT=false             data: result is not one the
                                                           specification allows
messages_nosnapshot      WALK_USES_SNAPSHOT=false          same as messages_older
messages_stuckfence      END_RELEASES_FENCE=false          partition can drain (liveness)
pipeline                 none                              none
pipeline_arrival         COUNT_FROM_ARRIVAL=true,          deadlock: fence, held allocation and
                         LAST_COMMIT=3                     waiting walk
pipeline_writefirst      WRITE_BEFORE_HOP=true             issue spacing: uncontended hop not
                                                           granted
pipeline_noreorder       RETURN_IN_ORDER=false             order: result returned ahead of an
                                                           older request
pipeline_nosnapshot      WALK_USES_SNAPSHOT=false          data: hit newer than the snapshot
pipeline_stuckfence      END_RELEASES_FENCE=false,         partition can drain (liveness)
                         LAST_COMMIT=1
pipeline_noowed          OWED_READ_FIRST=false             progress: head read starved for two
                                                           edges
=======================  ================================  =====================================

The switches have the following meaning when they are set away from the
main model.

- ENGINE_FENCES=false. The engine reuses an unlinked slot without a fence.
- FENCE_AT_FRONT=false. A fence records the active walks on arrival.
- CHECK_REUSED_SLOT=false. The reused-slot part of the data check is off,
  so that another check must catch the fault.
- HIT_AT_SNAPSHOT=false. A hop hits only on a commit older than the
  snapshot, so the version committed at the snapshot is skipped and an
  older version or a miss is returned.
- WALK_USES_SNAPSHOT=false. A hop hits on the first version it reads.
- END_RELEASES_FENCE=false. A walk end does not release the fence that
  recorded the walk, so the fence never leaves the queue.
- COUNT_FROM_ARRIVAL, WRITE_BEFORE_HOP and RETURN_IN_ORDER select the rules
  of sections 5.3 to 5.5.
- OWED_READ_FIRST=false. A head write takes the port at every edge, and a
  head read that lost it is not owed the next edge (section 5.9).

4.2 Runs
--------

The following table gives the last run of ``make -C model`` on two
threads (392 s for all runs, compilation included). With two threads the
order of exploration varies, so the state count of a failing run changes
from run to run, and rumur can count two errors when both threads find one
before it stops. A main run explores its whole state space, so its count
is fixed.

=======================  ==========  =======  ========  ===========
Run                      States      Time     Memory    Outcome
=======================  ==========  =======  ========  ===========
messages                 1,222,506   31 s     77 MB     no error
messages_nofence         3,395       0 s      2 MB      fails
messages_arrival         27,341      0 s      4 MB      fails
messages_nofence_owner   4,515       0 s      2 MB      fails
messages_arrival_owner   29,096      0 s      4 MB      fails
messages_older           57          0 s      2 MB      fails
messages_nosnapshot      60          0 s      2 MB      fails
messages_stuckfence      1,259,818   73 s     79 MB     fails
pipeline                 5,236,791   92 s     322 MB    no error
pipeline_arrival         26,642,875  126 s    2.1 GB    fails
pipeline_writefirst      437         0 s      2 MB      fails
pipeline_noreorder       493         0 s      2 MB      fails
pipeline_nosnapshot      2,712       0 s      2 MB      fails
pipeline_stuckfence      20,646      1 s      3 MB      fails
pipeline_noowed          579         0 s      2 MB      fails
=======================  ==========  =======  ========  ===========

The pipeline run with three commit stamps (the size at which a reuse can
follow a two-version chain) was stopped at 300 s after 60.2 million states
without an error and is not counted as a pass. The main pipeline run uses
two commit stamps, so its slot reuse follows a delete or an eviction, and
truncation with reuse of the truncated slot is covered by the message model
alone.

The liveness proof of rumur is slow on a large set of stuck states.
pipeline_stuckfence at two commit stamps explored 6.9 million states and
was stopped at 300 s during the liveness proof, so the Makefile runs it
with one commit stamp.

The Makefile checks were also run on bad inputs under a separate build
folder. Each of these stopped make with an error: messages_older expecting
the ownership property, messages_older expecting no error, a switch name
that the model does not declare, and pipeline_noreorder with a limit of
1 ms (exit status 124).

5 Counterexamples
=================

Each counterexample below is a sequence that a testbench can replay. Rows
A and B share one head-table index. Slot names are model slots, and any
slots with the same bank relation can stand in for them.

5.1 Reuse Without a Fence
-------------------------

Run messages_nofence fails with ``data: walk read a slot reused after its
head read``. With that check off, run messages_nofence_owner fails with
``ownership: walk returned another row's version`` by this sequence.

1. Version write slot 1 (row A, commit 1, chain end). Head write (A, slot 1).
   Head write (invalid). All three wait in the insert queue.
2. The version write and the first head write are applied.
3. Version write slot 1 (row B, commit 2, chain end), with no fence.
4. A request for row A with snapshot 2 reads the head (A, slot 1).
5. The head delete is applied, then the version write of row B.
6. The walk reads slot 1 and returns row B's version.

5.2 Fence Sampling at Arrival
-----------------------------

Run messages_arrival fails with the same data message. With that check
off, run messages_arrival_owner fails with the ownership message by this
sequence.

1. Version write slot 1 (row A, commit 1, chain end), head write (A, slot 1)
   and head write (invalid) are sent. The version write is applied.
2. A fence is sent. It records the walks active at arrival, which are none.
3. The head write (A, slot 1) is applied.
4. Version write slot 1 (row B, commit 2, chain end) is sent behind the
   fence.
5. A request for row A with snapshot 2 reads the head (A, slot 1), because
   the delete has not been applied.
6. The delete is applied, the fence leaves at once, and the version write
   of row B is applied.
7. The walk reads slot 1 and returns row B's version.

With the fence recording at the queue front (messages), the fence of step 6
records the walk and holds the version write until the walk ends.

5.3 Wait Counted From Arrival
-----------------------------

Run pipeline_arrival, with the original rule that holds context allocation
once any version write has waited the limit since it arrived, fails with
``deadlock: fence, held allocation and waiting walk``. Edge n is the n-th
rising edge of clk_core, and snapshots are 0, so every walk reads to the
chain end.

====  =========================================================================
Edge  Event
====  =========================================================================
1     version write slot 1 (A, commit 1, chain end) takes bank 1, request r0
      (A) misses on the empty head entry
2     slot 1 written, head write (A, slot 1) applied
3     version write slot 0 (A, commit 2, next slot 1) takes bank 0
4     slot 0 written, head write (A, slot 0) applied, r1 (A) head read held
5     r1 reads the head (slot 0)
6     r1 takes context 0, r2 (A) arrives
7     context 0 issues a hop to slot 0, r2 reads the head, engine sends the
      truncation of slot 0 to the chain end (unlinks slot 1)
8     context 0 reads slot 0 (next slot 1), r2 takes context 1, the
      truncation takes bank 0, r3 (A) arrives
9     slot 0 truncated, r3 reads the head and waits (no free context),
      engine sends a fence
10    the fence reaches the queue front and records r1, r2 and r3, engine
      sends version write slot 1 (A, commit 3, next slot 0)
12    the version write behind the fence has waited two cycles, so context
      allocation is held
====  =========================================================================

r1 and r2 end and free both contexts, r3 waits for a context, the fence
waits for r3, and the version write waits for the fence. With the interface
rule the write counts only while it is at the queue front, so nothing is
held while the fence waits, and run pipeline passes.

5.4 Version Write Ahead of a Hop
--------------------------------

Run pipeline_writefirst gives a waiting version write the bank ahead of a
hop and fails with ``issue spacing: uncontended hop not granted``. Version
writes slot 2 (A, commit 1) and slot 0 (A, commit 2, next slot 2) and head
writes to slot 2 and then slot 0 are applied. Request r1 (A, snapshot 0)
reads the head at edge 4 (slot 2) and takes a context at edge 5. The engine
sends a truncation of slot 0. At edge 6 context and truncation both want
bank 0, no other context does, and the write takes the bank.

5.5 Return Without Reorder
--------------------------

Run pipeline_noreorder returns results in completion order and fails with
``order: result returned ahead of an older request``. Slot 1 holds
(A, commit 1) and the head points to it. Request r0 (A, snapshot 0) reads
the head at edge 3 and takes a context at edge 4. Request r1 (B) misses at
edge 5 and is complete while r0 still walks.

5.6 Hit Only Below the Snapshot
-------------------------------

Run messages_older fails with ``data: result is not one the specification
allows``. Version write slot 1 (A, commit 1, chain end) and head write
(A, slot 1) are applied. A request for row A with snapshot 1 reads the
head, and its hop reads commit 1. The specification returns commit 1, and
the walk misses because it skips a commit equal to its snapshot. The
pipeline data check (a hit is never newer than the snapshot) would pass
this fault, so only the message model covers it.

5.7 Walk Without a Snapshot
---------------------------

Runs messages_nosnapshot and pipeline_nosnapshot fail with the data checks
of their models. Version write slot 1 (A, commit 1, chain end) and head
write (A, slot 1) are applied. A request for row A with snapshot 0 reads
the head and hits commit 1, which its snapshot does not cover. In the
pipeline model a first request misses at edge 1, the second request
arrives after edge 1, reads the head at edge 3 and is checked at edge 9.

5.8 Fence Never Released
------------------------

Runs messages_stuckfence and pipeline_stuckfence fail the liveness
property ``partition can drain``. In the pipeline counterexample, walks of
row A read the head, the engine deletes the head and sends a fence, and the
fence records the walks.
The walk ends, but the fence keeps it recorded, so the fence and every
insert behind it stay in the queue and the queue never empties. This is a
fault of the model, not of the specification, and shows that the liveness
property fails once a state cannot drain.

5.9 Head Writes Back to Back
----------------------------

Run pipeline_noowed gives every head write the port and fails with
``progress: head read starved for two edges``. All requests are for row A
with snapshot 0.

====  =========================================================================
Edge  Event
====  =========================================================================
1     version write slot 1 (A, commit 1, chain end) takes bank 1, request r0
      misses on the empty head entry
2     slot 1 written, r1 misses
3     head write (A, slot 1) applied, r2 loses the port
4     head delete applied, r2 loses the port again
====  =========================================================================

With the owed read (run pipeline) the delete waits at edge 4, r2 reads the
head (A, slot 1), and the delete is applied at edge 5. With one head-table
entry the engine cannot send more than a head write and a delete in a row,
because its next head write needs a version write ahead of it. The model
therefore bounds the wait at two edges. In the partition, head writes to
other entries can follow each other in every cycle, and without the owed
read they hold a request at the intake for as long as they come.

6 Decisions
===========

The following points are not fixed by the specification and were decided
for the models.

- A walk is active from its head read, including the cycles in which it
  waits for a context, and a fence records such a request.
- The hold after the wait limit stops both head reads and context
  allocation, as section 7.2 gives, and a request whose head read is done
  waits for its context.
- A fence that reaches the queue front records the walks active before that
  edge and, with none, leaves at the same edge.
- A version write is applied at the edge after it takes its bank, and the
  next insert can be applied at that same edge.
- Truncation rewrites a slot that stays linked and needs no fence. Only
  slots that it unlinks do.
- Each new version takes the next commit stamp of the run, so stamps fall
  along every chain. Snapshots are free, so a walk can run beside a commit
  that its snapshot covers.

7 Not Covered
=============

The models leave out the byte merge and values, base-only and newest
reads (which are snapshot reads with fixed snapshots), lanes and the top,
credits and the request queue depth, result back-pressure, resets and
looped chains longer than three hops. The pipeline model folds completion
into the walk end and runs with two commit stamps, as given in section 4.
The liveness check of rumur asks only that a drained state stays reachable
from every state. The request source and the engine can always stop, so
starvation is not a violation of it. Starvation of the head read is caught
instead by the progress check, an assertion on a one-edge history
(read_waited). A version write that loses its bank to an endless stream of
hops is not checked, and neither is the bound of the 16-cycle rule on it.

The intake's other pop conditions (the sequence window and the start queue)
are not modelled, and new walks are never held at an edge at which the head
read is owed the port. The edge in which a head write waits for a read that
can no longer be made is therefore not reached.

The liveness property was seen to fail only on the unreleased fence of
section 5.8. The deadlock of section 5.3 is caught by its invariant. A run
without the invariant, to show the liveness property failing on it, would
need three commit stamps and would be as large as the three-stamp pipeline
run, which did not finish, so it was not made. At two commit stamps the
arrival rule gives no error (5,254,953 states, 98 s).

The ownership check of the pipeline model, the order check of the message
model (inserts in stream order) and the model consistency assertions (for
example ``bank write without its insert``) were not seen to fail on any
variant.

8 Findings for the Specification
================================

The interface rules pass both models, including the hold of section 7.2 on
head reads and context allocation, and the head-table port rule of the same
section, by which a head read that lost the port to a head write is owed
the next cycle. The deadlock of section 5.3 shows why
the count must run only at the queue front. Two sentences can be made
exact.

- In section 7.2 the clause "is held by no fence" adds nothing, because a
  version write at the queue front has no fence ahead of it. The count can
  be stated as the cycles in which the write is at the queue front and
  loses its bank to a hop.
- In section 7.3, after "A walk is active from its head-table read until it
  ends", add "This includes the cycles in which the request waits for a
  context." A fence must record such a request, and the deadlock of
  section 5.3 runs through it.
