Madura-UMQ plan
===============

Madura-UMQ holds the unexpected messages of one network port of the NIC. The header parser
appends each message header to the ring of its communicator. The receive engine sends
requests, each of which scans one ring from its oldest entry, eight entries a cycle, and takes
the oldest matching message or gets a miss. A match leaves a hole, and a background
compaction (the squeeze) moves later entries forward over the holes so that emptied segments
go back to the free list. The NIC carries two of these blocks, one per port.

The block is hardened as one flat level, ``umq``, in ASAP7 at 900 MHz, with twelve 128x64
register-file macros and about 93,000 placed standard cells at 16 rings. We keep it flat
because a partition would only add a second set of views and a flat-timing step. What the
ports and registers show is specified in :doc:`Madura-UMQ interface <interface>`, and this
page gives the structure behind them as it is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Module
     - Clock
     - Contents
   * - ``umq_append``
     - ``clk``
     - Arrival port register, A1 record update, entry and handle writes, ``arr_ready``
   * - ``umq_ring_manager``
     - ``clk``
     - Ring records with read ports for the append, the snapshot, admission, S4 and the
       squeeze, retirement of head segments and release of empty rings
   * - ``umq_segment_alloc``
     - ``clk``
     - Free segment map, two-entry prefetch queue, segment link table with renumbering
   * - ``umq_slot_alloc``
     - ``clk``
     - Free slot map, two-stage search filling a four-slot queue at one slot per cycle
   * - ``umq_valid_map``
     - ``clk``
     - One valid bit per entry, with a row read for S3 and a one-hot row read for the squeeze
   * - ``umq_scan``
     - ``clk``
     - Request port register, request queue, admission register, four scan slots, read
       register, eight compare lanes, S4 select, result credits
   * - ``umq_squeeze``
     - ``clk``
     - Choice of ring, row walk, compaction and rotation, per-bank write buffers, segment
       unlink, ring flush
   * - ``umq_result``
     - ``clk``
     - Handle select, result port register and a seven-entry result queue
   * - ``umq_csr``
     - ``clk``
     - Configuration registers and counters
   * - ``umq_regring``
     - ``ring_clk``
     - Register ring node
   * - ``umq_reg_bridge``
     - both
     - Crossing between the ring node and ``umq_csr``
   * - ``umq_sram_128x64``
     - ``clk``
     - Wrapper around one ``fakeregfile_128x64`` macro (twelve instances)
   * - ``umq_clock_gate``
     - either
     - Wrapper around the integrated clock gate, held open by ``scan_en``
   * - ``umq_sync``
     - either
     - Two-flop synchronizer for a level from the other domain
   * - ``umq_reset_sync``
     - either
     - Two-flop synchronizer for a reset input, giving a synchronous reset

Data inputs are registered at the port, and the ready outputs and ``res_valid`` come from
flops gated only by the synchronized reset, so no combinational path crosses the block
boundary.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Store
     - Implementation
     - Organisation
   * - Entry store
     - 8 macros (1R1W)
     - Entry = {segment[5:0], offset[3:0]}. Bank = offset[2:0], row = {segment, offset[3]}, so
       a segment is two rows across all eight banks.
   * - Handle store
     - 4 macros
     - Slot[9:0]. Macro = slot[2:1], word = slot[9:3], half = slot[0], written through the
       write mask.
   * - Valid map
     - 1,024 flops
     - One bit per entry, clock-gated per segment
   * - Slot map
     - 1,024 flops and a four-entry queue
     - Free handle slots. A search picks a 32-slot group with a free slot and then takes the
       lowest free slot of that group into the queue.
   * - Segment table
     - 64 x 18 flops, 64-bit free map
     - Per segment the next segment of its ring, that segment's 7-bit sequence number and the
       owning ring. Two free segments wait in a prefetch queue, refilled from the lowest free
       segment.
   * - Ring records
     - ``RINGS`` x 91 flops
     - See below

An entry of the entry store is a 64-bit match word {tag[31:0], source[19:0], flags[1:0],
slot[9:0]}. The word has no spare bit, so validity is kept in the valid map. The handle store
keeps the 32-bit payload handle at the entry's slot, and two handles share one 64-bit word.
The macro has only a typical Liberty view, so it is timed with a 10% derate, and figures that
depend on it are estimates.

A position inside a ring is an 11-bit pair (sequence, offset), and positions are compared as
serial numbers. The ring record holds the following fields, and all writers of one cycle are
merged so that a record is written once per cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Field
     - Bits
     - Meaning
   * - ``head``
     - 6
     - First segment still owned by the ring
   * - ``tail_segment``, ``tail_offset``
     - 6, 4
     - Next append place. The tail segment's sequence is ``next_sequence`` - 1, and an offset
       of 0 means that the next append links a new segment.
   * - ``scan_segment``, ``scan_position``
     - 6, 11
     - Where the next request starts, past the holes already known
   * - ``scan_end``
     - 1
     - Scan has passed the last place of the tail segment. The next link moves it into the new
       segment.
   * - ``count``
     - 11
     - Messages held (0 to 1,024)
   * - ``segments``
     - 7
     - Segments linked to the ring (0 to 64)
   * - ``next_sequence``
     - 7
     - Sequence number that the next segment linked to the ring gets
   * - Resume point
     - 32
     - Valid bit, destination (segment, position) and source (segment, row) where the last
       squeeze pass on the ring stopped

A request keeps its bound (the tail snapshot) as a position, so the bound still holds after
the segment that it points into has been released. An append that needs a new segment pops
one in the same cycle.

Configuration is an enable per ring and one global squeeze threshold. There is no per-ring
segment quota, because arrivals come in order on one port and one ring waiting at its quota
would stop all other rings.

Pipelines
---------

A transfer is accepted at edge 0, where its port register loads. Cycle *n* is the clock cycle
between edges *n* and *n* + 1.

Append
~~~~~~

Appends run at one per cycle, back to back to one ring or to different rings. An accepted
arrival never waits, so a request accepted after it always finds it. A0 is a single register,
because A1 never stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - A0
     - edge 0
     - Port register. The ring is decoded to one-hot and checked against ``RINGS`` and its
       enable.
   * - A1
     - 0
     - The ring record is read and written back at edge 1. The tail offset increments. At
       offset 0 a prefetched segment is popped and gets ``next_sequence``, which then
       increments. It is linked behind the old tail, or becomes head and ``scan`` of a ring
       that held no segment. A slot is popped from the slot queue.
   * - A2
     - 1
     - The match word is written to its bank and the handle to the handle store at edge 2,
       and the valid bit is set at the same edge.

``arr_ready`` is a flop, masked by the synchronized reset, that is set for the next cycle when
the free segments and the free slots, counted after this edge's pop, are both at least three,
or at least four when an arrival is accepted at this edge, because that arrival's need for a
segment is known only in A1. Returned segments and freed slots count one cycle later, to keep
them out of the ready path, so ready can drop for one cycle when exactly three remain. The
reserve of three covers the arrivals that are accepted before a low ready takes effect.

Scan
~~~~

A request reads one row of eight entries per cycle. S0 is a single register and S1 never
stalls, so the tail snapshot is always taken in cycle 0. After S1 the request waits, if it
must, in a four-entry request queue. ``req_ready`` is set for the next cycle while the queue
count after this edge, plus a request accepted at this edge, is at most three.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work (first row, no contention)
   * - S0
     - edge 0
     - Port register, with the ring decoded to one-hot
   * - S1
     - 0
     - The ring record is read and the bound is taken, {``next_sequence`` - 1,
       ``tail_offset``}, or {``next_sequence``, 0} when the offset is 0. A request for an
       invalid or disabled ring is marked and goes on as a miss without reading a row. The
       request enters the queue at edge 1.
   * - S2a
     - 1
     - The queue head moves into the admission register at edge 2 if a result credit is free
       and the squeeze does not own its ring. It takes the credit, reads ``scan`` and gets its
       predicted start, first row and bound mask.
   * - S2b
     - 2
     - The admitted request moves into a free scan slot, and the row to issue is chosen under
       the first-row holds and loaded into the read register at edge 3.
   * -
     - 3
     - The read register drives the row address to all eight banks, which sample it at
       edge 4.
   * - S3
     - 4
     - Each bank returns its word and the lane next to it compares tag under the mask and
       source. The valid bits of the row and the S4 view of the ring record are read.
   * - S4
     - 5
     - The holes of the two previous hits and the bound are applied and the oldest match is
       picked. The row-order and start checks are made, and a guessed start that passes is
       confirmed. On a hit the valid bit is cleared and ``count`` decrements at edge 7.
       ``scan`` moves over the holes found at edge 6. The handle store address is driven for
       the first matching lane.
   * - S5
     - 6
     - The handle word is read and its half selected by slot[0]. The slot is freed, and the
       result goes into the port register at edge 7 or into the result queue.

A first-row hit is therefore on the result port from edge 7 and leaves at edge 8, which
gives *L* = 8 against the limit of ten. Each further row adds one cycle.

Admission and issue
^^^^^^^^^^^^^^^^^^^

The issue engine has an admission register and four scan slots. A slot holds its request, its
bound and the last row it issued, and reads the link of its segment a cycle before it needs
it, so S2b only chooses a row and drives it. First rows go ahead of further rows, so that
requests that hit at once use one read each. Among first rows, those already in a slot go
before the admitted request, and among each kind the oldest request goes first. A lone
request issues its rows on consecutive cycles. The read register, S3 and S4 hold at most three
rows. When a request finishes or is sent back to scan, its rows in the read register and S3
and an issue of the same cycle are cancelled, and cancelled rows do not count as scanned.

Every row must be read by an older request of the ring before a younger one reads it (the
first-row rule). A first row is held at issue in two cases. It waits until every older
request of the ring whose first-row outcome is already known has issued that row, and it
waits while an older request of the ring has a guessed first row (see below) that is not yet
issued. For the other older requests, S4 checks that each has been through the row and sends
the younger request back to scan if one has not. An older request that started at ``scan``
counts as having been through every row before its first row. An older request whose guessed
start S4 has not yet confirmed counts as having been through no row, because the guess can
still fail and send it back to ``scan``.

A request admitted behind an older request of its ring whose first-row outcome is still open
would read the same first row, and with in-order hits it would only find the place that the
older one takes. We therefore start it one place after the claim of the youngest such
request, that is after the place which that request is expected to take. S4 sends it back to
scan if ``scan`` has not reached that place, and otherwise the guess is confirmed. Without
this, one ring with in-order hits ran at about 0.5 requests per cycle. A claim on the last
place of the tail segment has no successor yet, and the request then starts at ``scan``. A
request sent back when ``scan`` has passed its bound finishes with a miss. A request marked
invalid in S1 takes no guess: its one row is empty, so S4 finishes it with a miss and never
sends it back to ``scan``, where it would read the ring like a valid request.

The hold on guessed first rows matters after a request has been sent back. Suppose that
``scan`` stands at offset 5, request C of a ring still waits to issue its guessed first row
at offset 8, and a younger request D of the same ring has just been sent back to ``scan``. D
must not read row 0 yet, because C's guess can fail, and C would then restart in row 0 and
may match the same entry. D waits until C's first row has been issued. If C is then sent
back and D's row 0 reaches S4 before C has been through it, S4 sends D back again. In-order
traffic is not slowed by this hold. There each guess lies at or after the first row of the
request before it, so the younger first row would wait for the same older request anyway.

When the claim in the admission register is on the last place of a segment, the start of the
next request lies in the following segment. The admission register keeps a copy of its
segment's link, read at the edge before, because a read of the link table in the same cycle
made the admission path 25 cells deep. The copy is stale for one cycle after the register
takes a new segment, after that segment's link is written and after any renumber, and in that
cycle the next request of the ring waits. Over the twelve bench runs this held a request 34
times.

Select and result
^^^^^^^^^^^^^^^^^

A hit clears its valid bit from a register one cycle after S4, so the holes of the two
previous hits are not yet in the bits read in S3. S4 removes them through a bypass. S4 moves
``scan`` only when its row is the row at ``scan``, over the holes up to the first live entry
other than the hit, and never past the request's bound, because entries at or beyond the bound
may still be on their way through A2. When the whole row is gone, ``scan`` moves to the next
row or segment, or marks the end of the tail segment.

The handle store is read straight from S4 for the first matching lane, before S4 knows whether
the row counts, which at worst costs an unused read. The slot is freed after the handle read.
A request takes a credit at admission and gives it back when its result leaves the port. The
port register and the seven-entry queue behind it give eight credits, and a credit is held
from edge 2 to edge 8 at the least, so eight keep one request per cycle going.

The hit decrement of ``count`` is applied one cycle after the hit and shares one adder with
the append increment. Counter events go to ``umq_csr`` from registers, one cycle after A1 or
S4.

Squeeze
~~~~~~~

The squeeze works on one ring at a time. It is wanted while the number of free segments is
below the squeeze threshold, and always while an arrival waits for a segment. A ring with at
least two segments is a candidate when

   {``next_sequence``, 0} - ``scan`` - ``count`` >= 32

or when it holds no message and ``scan`` lies ahead of its tail segment. The left side counts
the places from ``scan`` to the end of the tail segment that hold no message. The record does
not say how many messages sit in the tail segment, and the rule takes them all to lie ahead of
it. A candidate then has at least a segment's worth of holes between ``scan`` and the tail
segment, and a full pass on it returns at least one segment. Holes in the tail segment never
make a ring a candidate, nor do the places of consumed segments that have not yet retired,
because a pass could free nothing for them and would only hold up the ring's requests and its
retirement. An emptied ring needs the second case. No request comes to move its ``scan`` on,
and without a pass its head would never retire. A ring whose request is at the queue head is
not chosen, except while an arrival waits. Candidates are taken in turn from the ring after
the last one worked on, and a flush goes first.

For example, a ring receives 17 messages, which fill its head segment and place one in a
second segment. The newest nine are taken newest first and then the oldest eight in order.
Only the hits of the oldest eight fall in the row at ``scan``, and each row at ``scan`` that
empties moves it one row, so ``scan`` stops at offset 8 of the head segment with only holes
after it. The left side gives 32 - 8 - 0 = 24, but the ring is empty and is a candidate. Its
pass finds no valid entry, moves ``scan`` to the tail segment, the head retires and the last
segment is released.

Once its head has retired, a ring that is not a candidate leaves at most 46 places of its
segments unused. Up to 15 lie ahead of ``scan`` in the head segment, and up to 31 lie between
``scan`` and the end of the tail segment without holding a message. A ring therefore holds at
most two segments more than its messages need.

A pass begins by taking ownership of its ring, which keeps requests of that ring at the queue
head from being admitted. A normal pass gives up at once if a request of the ring is admitted
or at the queue head. Otherwise the squeeze waits for two cycles with no request of the ring
in the admission register or a slot, so that the valid-bit clear of the last hit has reached
the valid map. It then copies the ring record and the ring's oldest waiting bound and sets up
the pass.

A pass starts at ``scan``, or at the resume point when that lies after ``scan``. The resume
point is where the last pass on the ring stopped, with its destination and its source, and
between the two there are only holes. It is dropped when a hit opens a hole before it, when
the head segment retires, and when the ring empties or is flushed. The region of a pass ends
at the tail segment or at the segment of the oldest waiting bound, whichever comes first, so
appends never wait for the squeeze and no entry is moved in front of a request that must not
see it. A ring with fewer than two segments, or with ``scan`` at the end of its tail segment,
gets no pass.

The walk moves one source row every two cycles, because the valid bits of a row are read a
cycle before the row is moved, which keeps the valid map out of the grant path. A row with no
valid entry is passed without a read. Any other row needs a read slot and room in the write
buffers of the banks that it will write. The read goes through the read register like an S2b
row. When the words reach the S4 position, the valid entries are packed in order, rotated
onto the destination offset and put into per-bank write buffers of two entries each. A buffer
drains into its bank in a cycle when A2 does not write that bank. The valid bits move one
cycle after the read is granted, which is before the data reaches the bank, and this is safe
only because no request of the ring is admitted until the buffers have drained.

When both rows of a source segment have been moved while the destination is still in an
earlier segment, the source segment is unlinked and returned. Its sequence number passes to
the segment after it, as described under Sequence numbers. The record takes the new numbering
with the unlink, and the link table and the waiting bounds one cycle later. The walk skips
that cycle, because it would read a link not yet renumbered.

A normal pass yields at the next row when a request of its ring reaches the queue head. A pass
that starts while an arrival waits for a segment (an urgent pass) holds that request instead,
until the pass has freed a segment or the arrival has gone in, and from then on yields like a
normal pass. While an arrival waits, a pass also gets the read slot every fourth cycle,
whether it started before the wait or because of it, and apart from that the squeeze takes
only read slots that the scan leaves free. If an urgent pass ends without freeing a segment,
its ring rests for 64 cycles, in which it is neither held nor chosen while a request of it is
at the queue head. Otherwise its requests would pass one at a time while no segment comes
back.

A pass ends at its region end, when it yields, or when a flush of any ring can start. It waits
until its rows in flight have been written and its buffers have drained, writes the resume
point and releases the ring. A pass that moved nothing and did not resume sets ``scan`` to
where it stopped, so later requests skip those holes.

Flush
~~~~~

Disabling a ring flushes it, and ``flush_busy`` rises the cycle after the enable falls. The
flush can start once no request of the ring accepted while it was enabled is queued or in
flight, and no arrival of the ring is between its port register and the bank write. It walks
the ring from ``head`` a row at a time, with the read slot every fourth cycle. The slots of
the valid entries of each row are freed one per cycle, and the next row waits until they have
all been freed. The valid bits are cleared, each segment is returned after its second row,
and at the end the record is reset except ``next_sequence``. The tail segment is included
here, because no arrival of a disabled ring reaches A1.

A flush is started only while the squeeze is idle. A pass on another ring therefore stops at
its next row one cycle after a flush can start, drains and releases its ring, and a pass still
waiting to start gives up. A normal pass gets no read slot ahead of the scan, and without this
rule a pass that the scans keep off the read port would hold the flush off for as long as
they keep every slot busy.

Example
~~~~~~~

Arrival *y* of ring 3 is accepted at edge 9, and arrival *x* of ring 3 and request *q* of ring
3 are both accepted at edge 10. Each row of the table is the cycle that begins at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - *y*
     - *x*
     - *q*
   * - 9
     - A1, record written at edge 10
     -
     -
   * - 10
     - A2, entry written and valid bit set at edge 11
     - A1, record written at edge 11
     - S1, bound includes *y* but not *x*
   * - 11
     -
     - A2
     - S2a
   * - 12
     -
     -
     - S2b, read register loaded at edge 13
   * - 13
     -
     -
     - Banks sample the row at edge 14
   * - 14
     -
     -
     - S3, the row holds *y*
   * - 15
     -
     -
     - S4, *y* picked if it matches
   * - 16
     -
     -
     - S5, result register loaded at edge 17
   * - 17
     -
     -
     - ``res_valid`` high, taken at edge 18

The request sees *y* and not *x*, as rule 1 requires, and the row that it reads was written
three edges earlier.

Ordering rules and interlocks
-----------------------------

The pipeline model checks these rules, and the bench tests them.

1. A request sees exactly the arrivals of its ring accepted at earlier edges. An arrival
   accepted at the same edge is ordered after the request. This holds because S1 reads the
   record before the A1 write of a same-edge arrival, and the first row is sampled at edge 4,
   three edges after the bank write of an arrival accepted at the edge before the request.
2. The result is the oldest valid matching entry between the request's start and its bound,
   or a miss. No entry is returned twice, and none is lost.
3. Requests of one ring may be accepted on consecutive cycles. Every row is read by an older
   request of the ring before a younger one reads it, through the issue check and the S4 check
   described under Admission and issue, and S4 applies the holes of the two previous hits. A
   younger request therefore cannot take an entry that an older one matches.
4. A valid request admitted behind an older one whose first-row outcome is open starts one
   place after that request's claim, and S4 sends it back to scan if ``scan`` has not reached
   that place. Until S4 has confirmed that guess, the request counts as having read no row. A
   younger first row of the ring waits while the guessed first row is not yet issued, and a
   younger row that reaches S4 while the guess is open is sent back to scan. A request marked
   invalid takes no guess and finishes with a miss on its empty first row, so it never goes
   back to scan.
5. The head segment retires once the ring has more than one segment, ``scan`` lies beyond it,
   no admitted request started in it, the squeeze does not own the ring and no flush is
   running. A waiting request holds nothing, because it reads ``scan`` only at admission and
   its bound is a position.
6. The last segment of an empty ring is released only when no arrival of the ring is in A1 or
   A2, no request of it is at the queue head, admitted or in a slot, and no squeeze or flush
   works on it. Until then the ring keeps that segment, and an arrival that comes first simply
   continues in it.
7. The squeeze never works on a ring with a request admitted or in a slot, and no request of
   a ring that the squeeze owns is admitted. It works only on segments before the tail segment
   and before the segment of the oldest waiting bound, and it fills only places at or after
   ``scan``.
8. The append has priority on the bank write ports. A squeeze buffer waits at most ``RINGS``
   cycles for its bank, because consecutive appends to one ring step through the banks.
9. Arrivals wait (``arr_ready`` low) only while the global reserve of three segments or three
   slots is not free. An arrival for a ring number at or above ``RINGS``, or for a disabled
   ring, is accepted, dropped and counted, and a request for such a ring returns a miss.
10. A request is admitted only with a free result credit, so a result port held off by
    ``res_ready`` stalls admission and loses nothing.
11. The sequence numbers of a ring stay consecutive, every waiting bound lies within them or at
    ``next_sequence``, and ``next_sequence`` survives the ring emptying and a flush.
12. An urgent pass holds new requests of its ring until it has freed a segment or the arrival
    has gone in, and a ring whose urgent pass freed nothing rests for 64 cycles.

Segment release
~~~~~~~~~~~~~~~

Retirement (rule 5) is chosen one cycle ahead and carried out in the next cycle, which is safe
because ``scan`` only moves on and neither an admission nor a squeeze that starts in between
touches the head. At most one segment retires per cycle, lowest ring first, and the ring just
retired sits out the next choice. One cycle later every waiting bound of the ring that lies
before the new head is raised to the head's first position. Such a request can only miss, so
this changes no result.

The release of an empty ring's last segment (rule 6) is also chosen one cycle ahead, lowest
ring first, and an arrival in A1 or a request that reaches the queue head in the meantime
cancels it. ``next_sequence`` is kept, and one cycle later every waiting bound of the ring is
raised to {``next_sequence``, 0}.

The squeeze returns the segments that it unlinks and the flush returns every segment of its
ring. The free map takes up to three returns per cycle (retirement, release, and squeeze or
flush), and they count for ``arr_ready`` one cycle later.

Sequence numbers
~~~~~~~~~~~~~~~~

Each segment gets the ring's ``next_sequence`` when it is linked, and the counter then
increments. A 7-bit serial compare is correct only while the positions compared lie less than
64 segments apart. Without care, an old message held at the head while the squeeze unlinks
segment after segment behind it lets the tail's number run away from the head's, and a
request that waits while its ring is consumed past its bound compares the wrong way.

We keep the numbers close in two ways. When the squeeze unlinks a segment, every later link
entry of the ring is renumbered one down, ``next_sequence`` decrements, and the waiting bounds
of the ring move down by one segment. The bounds can all move, because the squeeze stops
before the oldest of them. The live numbers of a ring are then consecutive and span no more
than its segment count, which stays below 64. Retirement and release raise every waiting
bound that falls behind the ring's start. A link entry of a free segment may be renumbered
too, which is harmless because it is rewritten before it is read.

``next_sequence`` survives the ring emptying and a disable flush, and only a ``clk`` reset
clears it. A segment linked after the ring has emptied therefore continues the sequence, and
a request still waiting with an older bound cannot take a message that arrived after it.

Contention
~~~~~~~~~~

Where two operations can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Operations
     - Outcome
   * - One ring
     - Arrival and request accepted at the same edge
     - The request comes first (rule 1).
   * - One ring
     - Two requests
     - The older one reads each row first and takes the older match (rules 3 and 4).
   * - One ring
     - Request and squeeze
     - A request at the queue head waits while the squeeze owns its ring. A normal pass yields
       at the next row and an urgent pass holds the request (rules 7 and 12).
   * - One ring
     - Append and squeeze
     - They work in different segments, and neither waits. A link and an unlink in one cycle
       leave ``next_sequence`` unchanged.
   * - One ring
     - Append or request and release of the last segment
     - The release waits, and an arrival in A1 or a request reaching the queue head cancels a
       release already chosen (rule 6).
   * - One ring
     - Retirement and admitted request or squeeze
     - The head does not retire while an admitted request started in it or the squeeze owns
       the ring (rule 5).
   * - One ring record
     - Several writers in one cycle
     - All are merged into one write. ``count`` takes the hit and the append through one
       adder, and ``segments`` takes a link and a retirement or unlink the same way.
   * - Waiting bound
     - Renumbering, raise after retirement, raise after release
     - At most one applies in a cycle, in that order of priority. A request pushed in the
       cycle of the event has already read the new record and is left alone.
   * - One entry
     - Append write and scan read
     - The read comes at least three edges after the write that it must see. A read at the
       same edge as a write returns the old word, but that entry belongs to a later arrival and
       lies outside the request's bound.
   * - One entry
     - Hit and squeeze move
     - Excluded by rule 7.
   * - One valid bit
     - Set, clear
     - Rules 1, 6 and 7 leave at most one writer per bit in a cycle. S4 sees the clears of the
       two previous hits through its bypass.
   * - One segment
     - Pop and return
     - A segment is either owned or free, so both cannot apply to one segment. The prefetch
       refills from the lowest free segment, and a return is seen one cycle later.
   * - Link entry
     - Append link, squeeze link, renumbering
     - The append and the squeeze never write the same entry. A write in the cycle of a
       renumbering takes precedence over it, because it already carries the new numbering.
   * - One slot
     - Take and return
     - A slot returns in S5, after its handle has been read, so a new arrival cannot overwrite
       a handle still to be returned. Hits and the flush free slots through two ports, and the
       search takes the lowest free slot of the lowest group with one.
   * - Bank read port
     - S2b and squeeze
     - The scan first. The squeeze takes free slots, and every fourth slot during a flush or
       while an arrival waits.
   * - Bank write port
     - Append and squeeze buffer
     - The append first (rule 8).
   * - Handle store word
     - A2 write and S5 read of the other half
     - Separate ports. The read returns the old word, and its half is unchanged.
   * - Counter register
     - Event and clearing write in one cycle
     - The clearing write wins and the event is not counted, which the interface allows.
   * - ``RING_CTRL`` enable
     - Write and transfers of that ring
     - An arrival sees the enable at its acceptance and a request in S1. Transfers accepted
       while the write is in flight may see either value.
   * - ``CONFIG``
     - Write and squeeze decision
     - The new threshold applies from the next cycle.

Register ring and counters
--------------------------

The ring node registers flits at the pins and tracks them four to a frame. A request frame
with hop count 0 is collected and handed to the bridge as an access. Every other frame goes
through a four-flit buffer to the output, with the hop count of a request decreased by one,
and the response is sent when that buffer is empty. The interface page gives the latency of
an access and of a forwarded frame. On the ``clk`` side, ``umq_csr`` decodes an access in the
cycle after ``access_valid`` and raises ``access_done`` two cycles after it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Behaviour
   * - Request for this node while the node is busy
     - Dropped, neither answered nor forwarded
   * - ``ring_in_valid`` falls in the middle of a frame
     - The frame is abandoned. If it was being forwarded, it leaves truncated.
   * - First frame after a ring reset
     - Accepted only after one idle input cycle, because the input register resets to valid
   * - Completion and a low ready seen in the same ring cycle
     - The response is done
   * - Response data
     - Read data, or the written data for a write. Error responses carry 0.
   * - Write of 1 to ``RING_CTRL`` while that ring's flush is busy
     - Error. Bits above bit 0 of a ``RING_CTRL`` write are ignored.
   * - Address decode
     - Page 0 maps indices 0 to 4, and pages 1 to 5 map indices below ``RINGS``. Every other
       address, including any with index bits [7:5] set, is unmapped.

Each ring's three counters sit behind one clock gate, which opens for every event of that
ring, dropped and invalid ones included, and for a write that clears one of them.

Size
----

The sizing parameter is ``RINGS``, from 16 to 32, and we set it to 16. The first estimate was
about 50,000 placed instances with about 10,000 flops. Trial synthesis at ``RINGS`` = 16 gave
99,333 cells and 12,113 flops, so the estimate was low by half, and the planned size was
corrected to about 100,000 instances at ``RINGS`` = 16. The difference lies in per-entry logic
that does not scale with ``RINGS``, as described below the table. The full flow at the SS corner
in ``func`` mode gives the following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``RINGS`` = 16
     - ``RINGS`` = 24
   * - Cells after synthesis
     - 99,333
     - about 93,000
   * - Standard cells after placement and repair, without taps and fill
     - 94,493
     - 102,165
   * - Cell area
     - 12,758 um2
     -
   * - Flops
     - 12,113
     -
   * - Scan flops
     - 12,108
     -
   * - Flops on ``ring_clk``
     - 167
     -
   * - SLVT share of the instances
     - 20.7%
     -
   * - Utilization of the 194.4 x 162.0 um core
     - 51.8%
     -
   * - Placed WNS and TNS at SS
     - +8.2 ps, 0
     -

The 24-ring figures come from the first placement, on an earlier revision of the RTL.
``RINGS`` = 16 is the lowest value in the range and comes nearest the first estimate. The count
is dominated by per-entry logic that does not scale with ``RINGS``, in the valid map, the slot
map, the segment table, the scan and the squeeze. The clock tree, the clock gate copies and
hold repair add about 10% after placement. Nothing is added to
reach a size, and the rates do not depend on ``RINGS``.

RTL freeze
----------

The RTL is frozen as of commit d8c3619, whose sources no later commit has changed. From here
on, any change to the RTL needs its reason from a report, a review or a failing test, and the
outline below is fixed.

Floorplan
---------

Die
~~~

The outline was fixed at RTL freeze from the placement at 16 rings on the earlier outline. It
held 12,780 um2 of standard cells, 174 um2 of tap cells and 3,371 um2 of macros. At 50%
utilization these need 32,656 um2 of core, and at 1.2:1 that is 197.96 x 164.97 um, which is
rounded to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after placement and repair, 16 rings
     - 12,780 um2
   * - Tap cells
     - 174 um2
   * - 12 macros at 8.36 x 33.6 um (LEF outline)
     - 3,371 um2
   * - Core, 3,666 sites by 611 rows
     - 197.964 x 164.970 um (32,658 um2)
   * - Die, with a 2.16 um margin
     - 202.284 x 169.290 um (34,245 um2)
   * - Utilization of the placement on the frozen outline
     - 50.0%

The macro's Liberty area (275.2 um2) is smaller than its LEF outline, and the floorplan uses
the outline. The clock tree, hold buffers and routing repair come on top of the 50%.

Macros
~~~~~~

The twelve macros form one band across the middle of the core, in two rows of six. The macro
has all its signal pins on one long edge, so the macros are set in facing pairs, one of them
mirrored, with their pins on a common channel of 12 um. A pair is then 28.7 um wide, and the
pairs are 14 um apart. The rows are 4.2 um apart, less than two halos and a cell row, and are
oriented so that the read data pins, which sit at one end of the macro, face the middle of the
band. Macros carry a 2 um halo. Standard cells are placed without region constraints.

.. code-block:: text

   y=166.3 +------------------------------------------------------------------------+
           |                             requests                                   |
   y=118.9 |            +----+--+----+    +----+--+----+    +----+--+----+          |
           | arrivals   | E1 |  | E3 |    | E5 |  | E7 |    | H1 |  | H3 |          | results
           |            +----+  +----+    +----+  +----+    +----+  +----+          |
           |            | E0 |  | E2 |    | E4 |  | E6 |    | H0 |  | H2 |          |
   y=47.5  |            +----+--+----+    +----+--+----+    +----+--+----+          |
           |                                      clock, ring and scan pins         |
   y=0     +------------------------------------------------------------------------+
           x=0         42.3       71.0   85.0      113.7   127.7      156.4     198.7

The extents below are in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Pair
     - Extent (um)
     - Macros, lower row and upper row
   * - Entry pair A
     - x 42.3 to 71.0
     - Banks 0 and 2, banks 1 and 3
   * - Entry pair B
     - x 85.0 to 113.7
     - Banks 4 and 6, banks 5 and 7
   * - Handle pair
     - x 127.7 to 156.4
     - Handle macros 0 and 2, 1 and 3
   * - Rows
     - y 47.5 to 81.1 and 85.3 to 118.9
     -

.. list-table:: Macro orientation
   :header-rows: 1
   :widths: 30 20 50

   * - Position
     - Orientation
     - Pins
   * - Upper row, left of pair
     - ``MY``
     - East edge, read data at the bottom
   * - Upper row, right of pair
     - ``R0``
     - West edge, read data at the bottom
   * - Lower row, left of pair
     - ``R180``
     - East edge, read data at the top
   * - Lower row, right of pair
     - ``MX``
     - West edge, read data at the top

If global routing overflows at the mouths of the channels, the channels will get soft
placement blockages.

Pins
~~~~

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Edge
     - Ports
     - Pins
     - Edge length
   * - West
     - ``arr_*``
     - 93
     - 166.3 um
   * - North
     - ``req_*``
     - 100
     - 198.7 um
   * - East
     - ``res_*``
     - 97
     - 166.3 um
   * - South
     - Clocks and resets, ``ring_in_*``, ``ring_out_*``, ``scan_*``
     - 55
     - 198.7 um

The clock pin sits at the middle of the south edge, and the other south pins lie east of it.
The western half of the south edge is kept free for the ECO that moves the 97 result pins
there.

Power grid
~~~~~~~~~~

The standard cell rows get M1 and M2 rails. Straps on M5 (vertical) and M6 (horizontal), at a
5.4 um pitch, carry the current across the core. M7 is a signal layer, and it carries only
narrow stripes at a 10.8 um pitch that join M6 to the mesh on M8 and M9, which carries the
block's supply pins. The macro brings VDD and VSS out as horizontal M4 stripes over its full
width, and M5 straps at a 2.7 um pitch cross each macro and meet the core's M6. The core grid
keeps 3 um from every macro, so that no core strap stands just outside a macro's halo.

The macro's signal pins are 24 nm squares on M4, in one column along the pin edge, 144 nm
apart. The macro placement sets each macro, within 48 nm of its row position, so that every
pin centre lies on an M4 track, which gives each pin a planar way out on its own track, and so
that its pin column starts 20 nm past an M5 track. This is done before the power grid, whose
vias meet the macros' M4 rails. At row positions alone no pin met an M4 track, the router
reached the pins only by vias up to M5, and with an M5 track through the column it found no
path out of four entry macros (``runs/route_pin_access.rst``). Global routing takes 45% off
the capacity of M2 and the platform's 25% off the other layers. Signal routing
uses M2 to M7.

The grid must hold the static drop within 2% per rail, with 2.0 mW per macro
(24 mW for all twelve) and the logic power taken with the activity of the sustained workload
run. The macro's Liberty view charges 1.345 pJ per edge on both clock pins, about 5 mW at
900 MHz, and the sign-off power figure adds ``power.macro_mw`` to whatever Liberty states.
Power is therefore taken on a run-time copy of the macro view without its power tables, with
``power.macro_mw`` set to 2.0. This configuration is in place, and the power and IR runs come
after routing.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.111 ns (900 MHz)
     - Everything except the register ring node and its half of the bridge
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - ``umq_regring`` and the ring side of ``umq_reg_bridge``

The two clocks are asynchronous. Configuration registers and counters are in the ``clk``
domain, because the datapath reads and updates them every cycle.

Crossings
~~~~~~~~~

The bridge carries one register access at a time with a four-phase request and acknowledge
pair. Address, command and write data are held stable while the request is up, and read data
and status while the acknowledge is up.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Direction
     - Crossing
   * - Request level
     - ``ring_clk`` to ``clk``
     - ``umq_sync``
   * - Address, command, write data
     - ``ring_clk`` to ``clk``
     - Qualified by the request
   * - Acknowledge level
     - ``clk`` to ``ring_clk``
     - ``umq_sync``
   * - Read data, status
     - ``clk`` to ``ring_clk``
     - Qualified by the acknowledge
   * - Ready level
     - ``clk`` to ``ring_clk``
     - ``umq_sync``
   * - ``rst_n``, ``ring_rst_n``
     - Port to own domain
     - ``umq_reset_sync``

Each crossing path is held to at most 1,111 ps, one ``clk`` period, with clock latency
ignored and no hold check. A qualified bus launched with its qualifier has then settled before
the second synchronizer stage passes the qualifier, because that takes at least one receiving
period and both periods are at least 1,111 ps.

The ready level is low while the ``clk`` logic is in reset, and for 12 ``clk`` cycles after
it. The ring side can still raise a request up to two ``ring_clk`` cycles after ready has
fallen, and the request synchronizer takes two more ``clk`` cycles to show it. The hold makes
sure that such a request is seen as up and refused, not taken as a new access after the
reset. Ready then rises once the ``clk`` side sees the request low, and it reaches the ring
side at most four ``ring_clk`` cycles after ``clk`` edge 8. While ready is low, the node
answers accesses to this block with an error status, and the bridge drops its request in the
same cycle as the node. An access is therefore either done before a ``clk`` reset or answered
with an error, and never performed after it. The bridge's response registers take no reset,
because the ring side can still see the acknowledge for two ``ring_clk`` cycles after a
``clk`` reset has cleared it.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge, where a ``BUFx16f`` drives the 80 um to the
tree's root. The port's own driver took 111 ps at SS to charge that wire. Above the leaves the
tree is SLVT ``BUFx12`` on M6 and M7, whose resistance is about 60% of M5's. The tree is built
on that RC and global routing holds those nets to M6 and M7, so that the routed tree is the one
that was balanced.

Synthesis gives one clock gate to each enable, and the largest gates clock up to 170 registers
over 70 um. A tree behind each gate would add three levels, so every gate is copied instead:
its registers are split into groups of at most 14 within 32 um (review row C6), and each group gets an SLVT
``ICGx4`` at its centre on the same clock, enable and test enable. The gated nets then get no
tree, and the gates hang on the register tree like registers, ten to a leaf buffer.

The macro inputs need 50 ps of hold. Clocking the macros early would save hold buffers, but an
offset set at SS shrinks at FF, where the hold that it buys is checked, and with 45 to 50 ps of
register spread at SS an offset of 30 ps at FF cannot be had within 80 ps of skew. The macros
are therefore balanced with the registers, and their input hold is repaired like any other hold
path.

The clock scripts add four steps around the flow's tree builder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does and why
   * - Clock gates copied
     - ``flow/clock_gates.tcl``, as above. The 177 gates of the RTL became 776 gates.
   * - Clock input buffer
     - A ``BUFx16f`` at the ``clk`` pin.
   * - Branches balanced
     - Each leaf driver whose registers begin more than 50 ps ahead of the latest register
       gets ``BUFx2`` cells ahead of its clock pin.
   * - Register files hung
     - Each macro gets a ``BUFx12`` beside its clock pins, whose 50 fF would otherwise slow a
       leaf net, and the buffer's input joins the ungated net that puts the macro no later
       than the latest register and at most 40 ps ahead of it.

The whole tree, registers and macro clock pins, must stay within 350 ps of insertion delay
and 80 ps of skew at every corner. On a global routing of the base placement the tree reads
296 ps and 70 ps at SS, and 171 ps and 41 ps at FF (``runs/clock_tree.rst``). The parser and
DMA neighbours are balanced to the same figure and the top level adds no delay, so port
registers must stay within 5% of the period (56 ps) of the mean clock arrival.

Wide register groups that load only on an enable are clocked through ``umq_clock_gate``, and
``scan_en`` holds the gates open during shift.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each goes through ``umq_reset_sync`` in
its own domain, and the logic behind it is reset synchronously, because no ASAP7 scan flop has
an asynchronous reset. Pointers and data registers that are written before they are read take
no reset. The edges at which each ready output falls and rises are given in the Resets
section of :doc:`Madura-UMQ interface <interface>`.

A ``clk`` reset alone empties all rings, including ``next_sequence``, frees all segments and
slots, clears the counters, restores the configuration, and drops the request queue, the
scan slots and the result queue. After it, a counter holds ``arr_ready`` and ``req_ready`` low
until the segment prefetch and the slot queue are full, and both rise after edge 8. The ring
node keeps forwarding frames during the reset and answers accesses to this block with an
error status, as described above.

A ``ring_clk`` reset alone drops the frame being received or sent and leaves queue traffic
untouched. The node then waits for one idle input cycle before it accepts a frame start. An
access that the ``clk`` side is performing at that moment completes there, and the ``clk``
side finishes the handshake when it sees the request low, but no response is sent.

Modes and scan
--------------

Two modes are signed off. In ``func``, ``scan_en`` is held at 0 by case analysis and the
clocks run at their functional periods. In ``shift``, ``scan_en`` is held at 1 and both clocks
run at 10 ns. The implementation flow uses a third constraint set with ``scan_en`` left free,
so that shift paths are timed and get hold repair.

Scan flops replace the plain flops after the floorplan and are stitched into eight chains
after global placement, and the RTL ties ``scan_out`` to 0. Of the 12,113 flops, 12,108 are
scan flops and 167 of them are on ``ring_clk``. The five flops left out are the first stages
of the synchronizers, which sample asynchronous inputs and must take nothing else:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Synchronizer
     - Input
   * - ``clk_reset_sync``
     - ``rst_n``
   * - ``ring_reset_sync``
     - ``ring_rst_n``
   * - ``reg_bridge.request_sync``
     - request level from the ``ring_clk`` side
   * - ``reg_bridge.acknowledge_sync``
     - acknowledge level from the ``clk`` side
   * - ``reg_bridge.ready_sync``
     - ready level from the ``clk`` side

No chain starts or ends on a first stage. Chains 0 to 6 hold the ``clk`` scan flops, cut into seven strips of equal count
from west to east, about 1,710 per chain. Chain 7 holds the ``ring_clk`` scan flops. The
macros are not on the chains.

Timing budget
-------------

Inputs go straight into a port register and outputs come straight from one, except that
``arr_ready``, ``req_ready`` and ``res_valid`` pass an AND gate with the synchronized reset, so
each port budget covers only the wire and setup, or clock-to-output and wire.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External delay
     - Inside the block
   * - ``arr_*`` in, ``arr_ready`` out
     - 450 ps
     - 1,111 - 450 - 33 = 628 ps
   * - ``req_*`` in, ``req_ready`` out
     - 500 ps
     - 1,111 - 500 - 33 = 578 ps
   * - ``res_*`` out, ``res_ready`` in
     - 450 ps
     - 628 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns
     - 5,000 - 2,000 - 100 = 2,900 ps
   * - ECO: ``arr_*`` and ``res_*``
     - 580 ps
     - 1,111 - 580 - 33 = 498 ps

The ECO keeps the request and ring budgets. Its result registers will have to sit close to
the new pins in the south-west, which is why the western half of the south edge is left
without pins.

Inside the block a stage has 1,111 - 33 = 1,078 ps before flop overheads and the 5% OCV
derate. The tight stages are kept short as follows, and the placed WNS at SS is +8.2 ps with
a TNS of 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Path and how it is kept short
   * - A1, S1
     - ``RINGS``:1 record read from a one-hot select decoded in the port register, 4-bit
       increment, boundary select, write back
   * - S2a
     - Predicted start and bound check of both candidate starts, computed in parallel with the
       choice between them
   * - Read register
     - A whole cycle for the row address to reach all eight banks
   * - S3
     - Macro clock-to-output (218 ps, 240 ps with the 10% derate), wire to the lane, 52-bit
       masked compare
   * - S4
     - Starts from registers, including the S4 view of the ring record read in S3
   * - Squeeze
     - Valid bits read a cycle ahead, so the row count and target banks are registered
       before the rotation of eight 64-bit words

Verification
------------

Matching order under concurrent append, scan and squeeze is the main job of the block, so it
is model-checked in Murphi. One model covers the messages (arrivals, requests, results and
ring state) and treats a message that a state does not expect as an error. The other follows
the A, S and Q pipelines cycle by cycle with the ring records, valid map, segment table and
free map. Both run at the smallest size at which requests collide and check ownership, data,
order and deadlock. ``make model`` runs them outside CI. The models, their sizes, what they
leave out and the faults they found are described in :doc:`models`.

The reference model is a transaction-level SystemVerilog package that follows the matching
order of :doc:`Madura-UMQ interface <interface>`, and the scoreboard of the self-checking
testbench uses it. The testbench is written from the specification, independently of the RTL.
It matches results by ``res_id``. The bench run is selected with ``test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Cases
   * - ``test=ordering``
     - Same-edge arrival and request, a request queued behind a long scan, back-to-back
       requests to one ring, younger requests while the first one moves to the next row, a
       ring emptied while an arrival for it is in flight (ping-pong), a request waiting while
       its ring empties and refills, requests of one ring admitted behind long misses of
       another
   * - ``test=limits``
     - Segments and slots drained to the reserve with a matching request right behind the last
       accepted arrival, invalid and disabled rings, one ring holding most segments while
       others keep flowing, result back-pressure
   * - ``test=squeeze``
     - Squeeze after in-order hits, passes that resume, the squeeze stopping at the segment of
       a waiting bound, free list empty with a long stream of missing requests, steady
       requests to one ring while an arrival waits, an emptied ring giving back both its
       segments, sixteen rings taking an arrival and a first-row request every cycle with
       ``CONFIG`` at its reset value (1.000 appends and requests per cycle, *L* = 8)
   * - ``test=flush``
     - A loaded ring disabled, flushed, enabled again and given a first request, and a flush
       while a pass on another ring waits for read slots
   * - ``test=reset_clk``
     - ``clk`` reset alone in mid-traffic with a ring write in flight, then a ring access and a
       queue transfer in the first cycle after reset, and ``rst_n`` falling with a transfer on
       every port, where the readies and ``res_valid`` must be low at the third edge
   * - ``test=reset_ring``
     - ``ring_clk`` reset alone in mid-traffic, then an access in the first cycle after reset
   * - ``test=regring``
     - All registers, error responses, forwarding, enable during a flush
   * - ``test=latency``
     - Uncontended first-row hits and multi-row scans
   * - ``test=workload``
     - Sustained traffic over eight rings, both ports offered a transfer every cycle
   * - ``test=sustained_one_ring``
     - The same on one ring
   * - ``test=seqwrap``
     - Sixteen old messages hold the first segment of a ring while 136 segments pass behind
       it, each arrival taken at once, then a new message and its request
   * - ``test=random``
     - Random traffic, resets and register accesses against the reference model

The sustained runs measure over a window of at least 4,096 cycles. At one append per cycle the
1,024 entries would run out within the first quarter of that window if segments were not
returned, so the window proves that they are. The workload run also gives the activity for
power. The bench reports these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Result
   * - ``first_row_hit_cycles``
     - ``test=latency``
     - 8
   * - ``row_step_cycles``
     - ``test=latency``
     - 1
   * - ``appends_per_cycle``
     - ``test=workload``, ``test=sustained_one_ring``
     - 1.000
   * - ``scan_entries_per_cycle``
     - ``test=workload``, ``test=sustained_one_ring``
     - 8.000

In the mutation runs the bench catches 29 of 30 and 20 of 20 mutants, with one more control
mutant found equivalent by the check. The survivor (``umq_slot_alloc.sv``, an OR node of the
free-slot tree of slot group 15 stuck at 0) can only hide free slots of that group, which
changes the search only with nine free slots or fewer. ``arr_ready`` falls while fewer than
three segments or slots are free, and at that reserve at least 32 slots are free, so we
believe the mutant cannot reach the ports. This rests on reasoning over the reachable states
and is not proved.

Gate-level and layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four scripts of our own cover the targets that ``signoff`` does not measure. Each prints one
``PASS`` or ``FAIL`` line per item, exits non-zero on a miss or on anything it cannot read,
and has a failing case that breaks a copy of its input.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Passes when
     - Failing case
   * - ``scan-sim``
     - With ``scan_en`` high and both clocks running, a walking one, alternating bits and a
       pseudo-random run come out of every ``scan_out`` delayed by the chain's length, with the
       chain's polarity (Verilator, final netlist)
     - ``test-scan-sim``: two flops of chain 3 swap scan inputs
   * - ``reset-sim``
     - With every flop and register-file word at X, no valid or ready output is X or Z from
       the third clock edge after reset, over 600 ``clk`` edges with a few transfers and two
       register reads (Icarus, final netlist)
     - ``test-reset-sim``: the D pin of the flop behind ``req_ready`` is left open
   * - ``check-clock-tree``
     - Insertion delay at most 350 ps and skew at most 80 ps over the registers and the 24
       register-file clock pins, at SS and at FF, each corner in its own session, and the
       register-file offset of this section
     - ``test-check-clock-tree``: one register file behind ten more buffers, and one clock pin
       cut off the tree
   * - ``check-layout``
     - Frozen outline, macro orientation, pin edges with the south-west half free, supply
       pins on M8 and M9, and an SLVT share of at most 28% of the standard cells of class CORE
     - ``test-check-layout``: cells swapped to SLVT until 30% are, and one macro turned

The clock check keeps the constraints' 5% derates, so at SS it takes each sink's late
arrival and at FF its early one, as the timing sees them. The SLVT share counts logic, flops
and every buffer, clock and hold buffers included, and leaves out taps, fill, decap and tie
cells. The cell models of the gate-level runs are made from the kit's Liberty files at build
time, with a clock-gate model of our own.
