Ordering models
===============

The queue is only correct if appends, scans and the squeeze agree on where
each message is and which request may take it. We check that agreement with
two Murphi models before the RTL of those units is written. Both run with
rumur at the smallest size at which requests collide, which is two rings, two
banks and four segments of four entries (two rows of two). The first model
follows messages between the units with no timing at all. The second follows
the A, S and Q pipelines cycle by cycle with the ring records, valid map,
segment table and free map.

Running the models
------------------

``make model`` runs both models through ``model/Makefile``. Each model is
turned into C by rumur, compiled with ``cc -O2 -mcx16 -pthread`` and run with
a time-out of five minutes. The target fails if a verifier reports an error
or a deadlock, crashes, times out or prints no summary. Verifiers are
generated for a fixed four threads. Outputs go to ``build/model``.

Two more targets exist. ``make -C model failures`` applies each patch in
``tests/cases/model`` to a copy of its model and expects the error named in
the patch, and it fails on any other outcome. ``make -C model deep`` runs the
pipeline model in three larger configurations without the liveness check.
These runs take up to seven minutes each, so they are not part of ``make
model``.

Sizes
-----

The table compares the sizes in the plan with those of the models. Where a
model is smaller than the plan, a larger value either did not change what the
model can reach or would not finish in five minutes.

============================  ==============  ======================  ====================
Quantity                      Plan            Message model           Pipeline model
============================  ==============  ======================  ====================
Rings                         24              2                       2
Banks, entries per row        8               2                       2
Entries per segment           16              4                       4
Segments                      64              4                       4
Sequence number               7 bits          3 bits                  3 bits
Segment reserve               3               2                       2
Requests in S2 to S4          3               up to 2                 up to 2 (3 deep)
Outstanding requests          queue           2                       2 (3 deep)
Live messages                 1,024 entries   2                       2 (3 deep)
Write buffer per bank         2               1                       2
Tag                           32 bits, mask   1 bit, exact match      1 bit, exact match
============================  ==============  ======================  ====================

The reserve scales with the number of arrivals that can need a new segment
before ``arr_ready`` falls. In the model three arrivals can be past the
ready flop and not yet through A1 (in A1, in A0 and the one being accepted).
With two rings and four-entry segments, three arrivals need at most two new
segments, so the reserve in the model is 2. With a reserve of 1 the pipeline model
finds two back-to-back arrivals for different rings that both need the last
free segment, and the second reports "accepted arrival finds no free
segment".

Sequence numbers are 3 bits, so the serial compare fails at a distance of 4
instead of 64. Tags are one bit with an exact match, which is enough for two
requests to want the same message and for a request to pass over a message
that another one takes.

Message model
-------------

``model/umq_messages.m`` treats each unit as a process that takes one
message at a time from a one-place channel, in any order against the other
units. A message that reaches a unit in a state which does not expect it is
an error. This checks the interlocks under all interleavings, not just the ones
that the latencies of the pipeline produce.

=======================  ==================  ==========================================
Message                  From, to            The receiver expects
=======================  ==================  ==========================================
Arrival                  host, front end     the message accepted and not yet appended
Request                  host, front end     the request accepted and not yet queued
Entry write (A2)         front end, store    the message appended, its segment owned
                                             by its ring, the entry empty
Squeeze write            squeeze, store      the message being moved, its segment
                                             owned by its ring, the entry empty
Result                   scan, host          the request waiting for a result, the
                                             message stored in the request's ring
Segment return           squeeze or ring     the segment linked to a ring and empty
                         manager, free map
=======================  ==================  ==========================================

A1 and S1 follow acceptance by the same two cycles in the pipeline, so the
model runs them in acceptance order from one port channel. The model also
assumes one timing fact, that all entries below the snapshot of a request are
written before its first row is read. The pipeline model checks that fact.

Pipeline model
--------------

``model/umq_pipeline.m`` has one rule per clock cycle. The environment
chooses, each cycle, whether an arrival is offered (ring and tag) and whether
a request is offered (ring and tag). An arrival offered while ``arr_ready``
is low is held, with its valid asserted, until it is accepted. The
environment also chooses a favoured ring, which settles the few places where
two rings want the same resource in the same cycle (the release port and the
squeeze) and which ring the squeeze works on while an arrival is held. Every
stage reads the state as it was at the start of the cycle.

=========  ==================================================================
Stage      Work in the model
=========  ==================================================================
A0         port register
A1         record read and written back, tail update, segment pop and link,
           count increment
A2         entry write, valid bit set at the end of the cycle
S0         port register
S1         tail snapshot from the record as it was before this cycle's A1
           update, request queued
S2         takes the oldest waiting request it may, issues one row a cycle to
           the requests in S2 to S4 in turn, oldest first
S3         reads both banks of the row and compares in each lane
S4         applies the valid bits with the bypass of its previous hole,
           masks the bound, takes the oldest match, moves scan over holes
Q2         squeeze issue in a read slot that S2 leaves free, and in every
           fourth slot while an arrival is held
Q3         squeeze read, compaction onto the destination, source bits
           cleared, writes to the per-bank buffers, segment unlink
Buffers    drain into a bank in any cycle in which A2 does not write it
=========  ==================================================================

The valid map takes the hole made in S4 one cycle late, which is why S4
needs its bypass. Results are checked where S4 produces them. The handle
read and result queue (S5 to S7) add a fixed delay and are left out.

Checks
------

Both models check the same properties in each state.

===================  =========================================================
Property             Check
===================  =========================================================
Ownership            a linked segment lies in the chain of its owner only,
                     and no unit reads or writes a segment that its ring does
                     not own
Data                 a valid entry holds a stored message of its ring with
                     that message's tag, and S4 does not match on a word that
                     S3 read before it was written
Order                each result equals the reference, which is the oldest
                     matching message accepted before the request and not
                     claimed by an older request of the same ring, and no
                     live entry lies before scan
No loss              an accepted message is held exactly once (store, A2,
                     squeeze buffer), and a result for a message that is not
                     stored is an error
Sequence numbers     the segments of a ring are numbered consecutively up to
                     its next number, and no number in use is half the range
                     or more behind it
Count                the count in the ring record matches its messages
Deadlock             the deadlock check of rumur, and a liveness property that
                     from each state a state with no message, no request and
                     all segments free can be reached
===================  =========================================================

Both models keep each ring's next sequence number at zero and age the
numbers in use when a segment is linked. The serial compare sees only
differences, so this is exact, and it keeps the state count down. Idle
fields are undefined, and rings, segments, messages, requests and tags are
symmetric types.

What the models leave out
-------------------------

* Disable and flush, invalid and disabled rings, and configuration.
* The slot map, the handle store and the slot reserve. A message's identity
  stands in for its slot.
* S5 to S7, the result queue, its credits and ``res_ready``.
* The prefetch of two free segments. A1 pops straight from the free map.
* Resets, the register ring and the bridge.
* Tag masks and any-source requests.
* In the default runs, a third outstanding request and a third live message.
  With two requests the issue engine does not hold three, and with two
  messages the squeeze does not reach a segment that a waiting snapshot
  protects. The deep runs cover both.

Decisions the models forced
---------------------------

Writing the models needed a few rules that the plan leaves open. Those
marked as a fix come from a counterexample below.

#. The empty-ring release also waits until no request of the ring is in S2
   to S4 (fix, first counterexample).
#. When the squeeze unlinks a segment, the segments from the head of the ring
   to the destination of the squeeze get their sequence numbers increased by
   one (fix, second counterexample).
#. All readers of the valid map apply the S4 hole bypass, the squeeze
   included (fix, third counterexample).
#. S4 moves scan only over holes in the row at scan, and not past the bound
   of the request. Entries at or beyond the bound may still be on their way
   through A2, so moving scan over them would lose them.
#. An empty ring gives back all its segments, one a cycle, through the
   append port's record write. The plan states this only for the last one.
#. For the first-row rule, an older request of the ring that has not yet
   issued its own first row holds the younger one back, and an older request
   with no rows left to issue does not.
#. The squeeze decides which segments it may enter from the registered tail,
   and reads a row one cycle later. The last entry of a segment is written in
   A2 one cycle after its A1, so the squeeze does not see it as a hole. A
   squeeze that used the A1 bypass would have to wait a cycle.
#. The sequence width must exceed the longest chain a ring can hold. With the
   second fix the numbers of a ring are consecutive, so the numbers in use
   span its segment count. A ring holds at most 62 segments (61 when the reserve
   of three is left, plus one popped by the arrivals still in flight), which
   is below the 64 at which 7 bits fail.
#. In S2, "in turn, oldest first" starts each cycle after the request whose
   row is in S3, and from the oldest when S3 is empty.

Results
-------

The runs below were made with rumur 2025.02.02 on four threads. Times
include the liveness pass where there is one. The deep runs check safety and
deadlock only. The one-slot run has three live messages and a single request
in S2 to S4.

=============================  ===========  ============  ========  ===========
Run                            States       Rules fired   Time      Result
=============================  ===========  ============  ========  ===========
Message model                  1,358,056    4,689,747     85 s      no error
Pipeline model                 501,250      1,701,391     78 s      no error
Deep, three messages           9,792,356    36,463,423    391 s     no error
Deep, three requests           5,552,631    24,991,747    263 s     no error
Deep, one issue slot           6,703,971    23,630,982    247 s     no error
=============================  ===========  ============  ========  ===========

Counterexamples
---------------

Three counterexamples showed faults in the rules of the plan. Cycle numbers
count from the first cycle of the trace, and the bench can reproduce each one
by driving the same ports in the same cycles. The verifier runs on four
threads, so a rerun of a patch may print a different trace of the same fault.

Release under an issued request
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both models found this case, and the patch ``release_under_issued_request``
reproduces it in the pipeline model.

=====  ========================================================================
Cycle  Pipeline model
=====  ========================================================================
2      Arrival m (ring A, tag 0) accepted. A2 writes it to A:0 in cycle 4.
6      Request q0 (ring A, tag 0) accepted.
8      Request q1 (ring A, tag 0) accepted.
10     q0 issues row 0.
12     q0 takes m in S4 and the count of ring A drops to zero. q1 issues row 0.
13     A1 is idle and no arrival of ring A is in A0 to A2, so the release
       frees A.
14     q1's S4 applies a row of a segment that ring A no longer owns.
=====  ========================================================================

If another ring pops the segment and writes it, q1 can return that ring's
message. The fix is that the release also waits until no request of the ring
is in S2 to S4, which costs nothing in the sustained run because a ring with
traffic keeps its tail segment. As a bench test, put one message on an
otherwise empty ring, send two requests for it two cycles apart with the
arrival port idle, then send arrivals for another ring. The second request
must return a miss.

Sequence numbers wrap behind an old message
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is the open case in the plan. Without the renumbering described below,
the sequence window check fails in both models (patch ``no_renumber``). With
that check also left out, the message model returns a wrong miss (patch
``wrap_without_renumber``), and its trace runs as follows.

#. Message m0 (ring A, tag 1) arrives in segment A, and no tag-1 request
   follows. m0 holds scan in A.
#. About a dozen tag-0 messages arrive one at a time on ring A, and a tag-0
   request takes each of them right behind it.
#. Their holes fill the segments after A. Each time the tail moves into a
   new segment, the squeeze finds the one before it empty and unlinks it.
   The ring keeps A, with its old number, and the tail segment, whose number
   grows by one each time.
#. A tag-1 message m1 arrives in the tail segment, four numbers above A. A
   tag-1 request takes m0, and scan moves to the second row of A.
#. A second tag-1 request arrives. Its bound carries the tail's number,
   four above scan's, so the 3-bit serial compare puts scan at the bound and
   the request returns a miss although m1 is waiting.

With 7 bits the same happens once the tail has moved 64 segments (1,024
entries) beyond an old message at the head. A busy communicator with one
message that is never received reaches that quickly. The fix is to increase by
one the numbers of the segments from the head to the destination of the
squeeze when the squeeze unlinks a segment. The segments of a ring then always
carry consecutive numbers. Nothing refers to the renumbered segments by
number, because no request of the ring is in S2 to S4 while the squeeze works
and all waiting snapshots lie beyond the unlinked segment. In most cases the
destination is the head, so this is one table write. Otherwise the squeeze
walks the chain from the head while it still holds the ring. As a bench test,
leave one message at a ring's head, pass 1,100 messages of another tag through
the same ring, each matched at once, then request the first message. It must
hit.

The squeeze reads a hole that S4 has not yet written
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline model found this with three live messages, in 18 cycles (patch
``squeeze_without_hole_bypass``).

=====  ========================================================================
Cycle  Pipeline model
=====  ========================================================================
1-12   Ring A gets a and b (tag 1) and c and d (tag 0) at A:0 to A:3.
       Requests take a in cycle 8 and c in cycle 11, which leaves b at scan
       (A:1) and a hole at A:2.
17     The last request of ring A in S2 to S4 takes d at A:3 in S4. In the same
       cycle the squeeze sees no request of ring A in S2 to S4, starts, finds
       the first hole after scan at A:2 and issues row 1 of A.
18     Q3 reads row 1. The valid bit of A:3 is still set, because the valid
       map takes the hole from cycle 17 only at the end of cycle 18, so the
       squeeze moves d to A:2.
=====  ========================================================================

d has already been returned, and it would be returned again. The fix is that
all readers of the valid map apply the S4 hole bypass, as S4 does. A squeeze
that waits one cycle after the last request of a ring leaves S4 would also
do. As a bench test, let the last request of a ring hit in the second half of
a row whose first half is a hole, with the squeeze free to start, and check
that the message comes back once and its slot is freed once.

Broken variants
---------------

Each patch in ``tests/cases/model`` removes one rule and must make its model
fail. Together they show that the checks can fail, and they show which rules
need the larger configurations.

=================================  =============================================  ============================================
Patch                              Rule removed                                   Error
=================================  =============================================  ============================================
``release_under_issued_request``   release waits for requests in S2 to S4         S4 applies a row of a segment that its ring
                                                                                  does not own
``no_renumber``                    renumbering on unlink                          sequence window: a linked segment is half
                                                                                  the range behind its ring
``wrap_without_renumber``          renumbering on unlink and the sequence         miss where the reference hits
                                   checks (message model)
``squeeze_without_hole_bypass``    squeeze applies the hole bypass (three         squeeze moves a message that is not stored
                                   messages)
``no_hole_bypass``                 S4 hole bypass                                 result for a message that is not stored
``no_first_row_gate``              first row waits for older requests of the      hit where the reference misses
                                   ring (three requests)
``squeeze_past_waiting_snapshot``  squeeze stays before the oldest waiting        hit where the reference misses
                                   snapshot (three messages, one issue slot)
``snapshot_after_append``          S1 reads the record before the same cycle's    hit where the reference misses
                                   A1 update
``scan_past_bound``                S4 stops scan at the request's bound           scan: a live entry lies before scan
=================================  =============================================  ============================================

Two of the rules in the plan only show their need in a larger configuration.
Without the first-row gate the pipeline model with two requests still passes,
because S2 takes turns and scan only moves after S4. With three requests the
oldest request takes a message in row 0 and moves scan into row 1 in the cycle
in which the middle request issues row 0. The youngest then starts at row 1
and takes the message that belongs to the middle one. The limit at the oldest
waiting snapshot only matters when a request waits in the queue while its ring
keeps appending. With one issue slot, a request that arrives with an arrival
of its own ring waits behind another ring's scan, and without the limit the
squeeze moves that arrival in front of the request's bound.

Rules for the RTL and the bench
-------------------------------

* The empty-ring release waits for the requests of the ring in S2 to S4.
* Unlinking a segment increases the sequence numbers from the head to the
  destination of the squeeze by one.
* All readers of the valid map, the squeeze included, apply the S4 hole
  bypass.
* S4 does not move scan past the bound of the request.
* The squeeze takes its limits from the registered tail, not from the A1
  bypass.
* The bench adds the three directed tests above. It also sends three
  back-to-back requests of one ring for two messages in consecutive rows, and
  a request that waits behind another ring's long scan while an arrival
  accepted in its own cycle fills the tail segment of its ring.
