Madura-UMQ interface
====================

Madura-UMQ keeps the unexpected messages of one NIC port. The header parser appends each
message to the ring of its communicator, and the receive engine sends requests that take the
oldest matching message of one ring, or get a miss. This page gives everything that can be
seen at the ports and registers. The internal structure is in the plan.

Ports
-----

All ports of an interface are sampled or launched on the rising edge of its clock. A
valid/ready transfer takes place at an edge where both are high.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Queue clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     -
     - Queue reset, active low, asynchronous
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     -
     - Register ring reset, active low, asynchronous
   * - ``arr_valid``, ``arr_ready``
     - in, out
     - ``clk``
     - Arrival handshake
   * - ``arr_ring[4:0]``
     - in
     - ``clk``
     - Ring (communicator) of the message
   * - ``arr_source[19:0]``
     - in
     - ``clk``
     - Source rank
   * - ``arr_tag[31:0]``
     - in
     - ``clk``
     - Tag
   * - ``arr_flags[1:0]``
     - in
     - ``clk``
     - Protocol flags, stored and returned, never compared
   * - ``arr_handle[31:0]``
     - in
     - ``clk``
     - Payload handle, stored and returned
   * - ``req_valid``, ``req_ready``
     - in, out
     - ``clk``
     - Request handshake
   * - ``req_ring[4:0]``
     - in
     - ``clk``
     - Ring to search
   * - ``req_source[19:0]``
     - in
     - ``clk``
     - Source rank to match
   * - ``req_any_source``
     - in
     - ``clk``
     - Match any source
   * - ``req_tag[31:0]``, ``req_tag_mask[31:0]``
     - in
     - ``clk``
     - Tag to match and the tag bits that are compared
   * - ``req_id[7:0]``
     - in
     - ``clk``
     - Request identifier, returned with the result
   * - ``res_valid``, ``res_ready``
     - out, in
     - ``clk``
     - Result handshake
   * - ``res_id[7:0]``
     - out
     - ``clk``
     - Identifier of the request
   * - ``res_hit``
     - out
     - ``clk``
     - A message was found
   * - ``res_flags[1:0]``, ``res_handle[31:0]``, ``res_source[19:0]``, ``res_tag[31:0]``
     - out
     - ``clk``
     - The message found, all zero on a miss
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - Register ring, incoming flits
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - Register ring, outgoing flits
   * - ``scan_en``
     - in
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``

``scan_en`` must be low in functional operation. ``scan_in`` is ignored then, and
``scan_out`` carries no functional data.

Matching
--------

An arrival is stored as a message of ring ``arr_ring``. A request of ring ``req_ring``
matches a stored message of the same ring when both hold::

   req_any_source == 1  or  message.source == req_source
   ((message.tag ^ req_tag) & req_tag_mask) == 0

A ``req_tag_mask`` of zero therefore matches any tag. The flags are not compared.

Each request gets exactly one result. On a hit the message is removed from the queue and its
flags, handle, source and tag are returned. The result for a request is defined by the
following order, which the reference model in the testbench follows:

1. Every accepted arrival and every accepted request has a place in one global order: the
   order of the edges at which they were accepted. An arrival and a request accepted at the
   same edge are ordered with the request first.
2. Requests take messages in the order of their acceptance. A request takes the oldest
   message of its ring that was accepted before it, matches it, and has not been taken by an
   earlier request. If there is none, the result is a miss.
3. A request for a ring number at or above the number of rings (``RINGS``, see the ID
   register), or for a disabled ring, returns a miss. An arrival for such a ring is accepted,
   dropped and counted in ``DROPPED``.

Results of different requests may leave in any order, because a request that scans many
rows finishes after a later one that hits at once. The result for a request is fixed by the
rules above whatever the order of results, so a testbench matches results by ``res_id``.
Requests in flight should carry distinct identifiers for that reason, but the design does
not check this. A request is in flight from the edge at which it is accepted to the edge at
which its result is taken.

Throughput and latency
----------------------

The arrival port accepts one arrival per cycle, back to back to one ring or to different
rings, for as long as the queue has room (see below). The request port accepts one request
per cycle. Each request scans its ring from the oldest message, one row of eight entries
per cycle, and the queue keeps up to four requests scanning at once. With one arrival and
one request offered every cycle and each request matching a message in the first row it
reads, the sustained rates are one append and eight scanned entries per cycle, which is
7.2 G entries per second at 900 MHz.

Without contention, a request whose match lies in the first row it reads is presented on the
result port at most 10 cycles after the edge at which it was accepted. Each further row
adds one cycle. A request is accepted at edge *t* and its result leaves at edge *t + L*,
where *L* is the latency. The design gives *L* = 8 for a first-row hit. Without contention a
miss leaves at *L* = 8 plus one cycle for each row after the first that it reads, and a
request of an empty, invalid or disabled ring misses at *L* = 8.

The result port holds a result until it is taken. While ``res_ready`` is low the queue
stops taking up new requests once its result credits are used, ``req_ready`` falls when the
request queue is full, and nothing is lost.

Back-pressure on arrivals
-------------------------

The entry store holds 1,024 messages in 64 segments of 16, and the handle store 1,024
handles. ``arr_ready`` is low while fewer than three free segments or fewer than three free
handle slots remain. Because ``arr_ready`` comes from a flop, it is computed from the counts
after the current edge, and it can be low for one cycle while exactly three remain. It rises
again when the squeeze or the retirement of consumed segments returns segments to the free
list, or when hits free slots. An accepted arrival never waits inside the queue, so a request
accepted after it always sees it.

Since a ring holds its messages in whole segments, a ring with many holes can hold segments
that few messages use. The squeeze compacts such rings in the background and returns the
emptied segments. An emptied ring keeps none of its segments. Its last segment is returned
once no transfer of the ring is under way, and the others when the squeeze runs (see
``CONFIG``). While an arrival waits for a segment, the squeeze gets at least every fourth read
slot, so arrivals resume even while requests keep coming.

Each ring can leave up to 46 places of its segments unused (up to 15 places before ``scan`` in
its head segment, and fewer than 32 holes and unused places of its tail segment together,
which the squeeze does not take), so ``arr_ready`` can fall with as few as 976 - ``RINGS`` x 46
messages held, 240 at 16 rings.

Register ring
-------------

Configuration and counters are reached over a daisy-chained register ring in the
``ring_clk`` domain. The ring carries frames of four 16-bit flits, one flit per cycle with
``ring_in_valid`` high on four consecutive cycles. There is no back-pressure. The ring
master must keep at most one access outstanding on the ring, that is, it sends a request only
after the response to the previous one has come back. At the rated clocks, a response's flit 0
leaves 10 ``ring_clk`` cycles after the edge at which this node samples the request's flit 0,
counted to the edge that launches it, so the next node samples it at the eleventh. A forwarded
frame takes 2 cycles counted the same way. ``ring_clk`` may be stopped between register
accesses while ``clk`` runs, and the queue does not depend on it.

.. list-table:: Frame format
   :header-rows: 1
   :widths: 12 20 68

   * - Flit
     - Bits
     - Field
   * - 0
     - [15:14]
     - Kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - 0
     - [13:12]
     - Status: 0 done, 1 error (set in responses, 0 in requests)
   * - 0
     - [11:8]
     - Hop count
   * - 0
     - [7:0]
     - Reserved, 0
   * - 1
     - [15:0]
     - Register address
   * - 2
     - [15:0]
     - Data bits 31 to 16
   * - 3
     - [15:0]
     - Data bits 15 to 0

The data flits of a read request are ignored.

A request frame with a hop count of zero is addressed to this node. The node takes it off the
ring, performs the access and later sends a response frame of the matching kind, with hop
count 0, the same address, and the read data (read) or the written data (write). A request
frame with a non-zero hop count is forwarded with the hop count decreased by one. Response
frames are forwarded unchanged. Forwarded frames keep their order and leave as four
consecutive flits. A frame that arrives while the node is sending a response waits in a
one-frame buffer, so no frame is lost outside a reset. A request frame addressed to this node
that arrives while the node is still performing an access breaks the one-outstanding rule and
is dropped, neither answered nor forwarded. A frame whose ``ring_in_valid`` falls before its
fourth flit is abandoned, and if it was being forwarded, the flits already received leave as a
truncated frame.

The response has status 1 (error) and no effect when the register address is not in the map
below, when a read-only register is written, when a ring is enabled while its flush is still
running, or when the ``clk`` domain is in reset or has not yet finished its reset (see
Resets). Error responses carry data 0.

Registers
---------

Registers are 32 bits wide. Addresses are word addresses. *r* is a ring number below
``RINGS``. Addresses with *r* at or above ``RINGS`` are not in the map.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - [31:16] 0x554D, [15:8] version 1, [7:0] ``RINGS``
   * - 0x0001
     - ``CONFIG``
     - RW
     - [6:0] squeeze threshold, reset value 32. The squeeze runs on a ring with holes while
       the number of free segments is below this value, and always while an arrival waits
       for a segment or a ring is being flushed. A pass that has started runs to the end of
       its ring's region unless it gives way to a request of its ring or to a flush, so the
       free segments can rise above the threshold.
   * - 0x0002
     - ``STATUS``
     - RO
     - [6:0] free segments (0 to 64), [26:16] free handle slots (0 to 1,024)
   * - 0x0003
     - ``DROPPED``
     - RW
     - Arrivals dropped at acceptance for an invalid or disabled ring. Messages removed by a
       flush are not counted. A write clears it.
   * - 0x0004
     - ``INVALID``
     - RW
     - Requests answered with a miss because their ring was invalid or disabled. A write
       clears it.
   * - 0x0100 + *r*
     - ``RING_CTRL``
     - RW
     - [0] enable, reset value 1. [1] flush running (read only).
   * - 0x0200 + *r*
     - ``RING_ARRIVALS``
     - RW
     - Arrivals stored in ring *r*. A write clears it.
   * - 0x0300 + *r*
     - ``RING_HITS``
     - RW
     - Hit results of ring *r*. A write clears it.
   * - 0x0400 + *r*
     - ``RING_MISSES``
     - RW
     - Miss results of ring *r* while it was enabled. A write clears it.
   * - 0x0500 + *r*
     - ``RING_COUNT``
     - RO
     - [10:0] messages held by ring *r*

Bits that the table does not list read 0, and writes to them are ignored. Counters are 32
bits and wrap. An event in the same cycle as the write that clears a counter may or may not
be counted.

Writing 0 to the enable bit of an enabled ring disables it and starts a flush: every message
of the ring is dropped, its handle slots and segments are freed, and bit 1 reads 1 until this
is done. Writing 1 while the flush runs is answered with an error. Writing the value that the
bit already holds has no effect, and the other bits of a write are ignored. A change of
enable applies to transfers accepted after the write's response has left the node. Transfers
of that ring accepted while the write is in flight may see either value, so a testbench leaves
the ring quiet around such a write.

Resets
------

Each reset input is synchronized by two flops in its own domain, so it must be held low for
at least four edges of its clock.

A ``clk`` reset alone empties every ring, frees every segment and slot, clears every counter,
restores ``CONFIG`` and ``RING_CTRL`` to their reset values, and drops every result not yet
taken. ``arr_ready``, ``req_ready`` and ``res_valid`` are low from the third rising edge of
``clk`` after ``rst_n`` falls, as sampled at that edge, and transfers accepted at edges 1 and 2
are discarded by the reset. When ``rst_n`` rises, let edge 1 be the first rising edge of
``clk`` at which it is high. ``arr_ready`` and ``req_ready`` rise after edge 8, so the first
transfer can be accepted at edge 9.

During a ``clk`` reset the ring node keeps forwarding frames and answers every access to
this node with an error. After the reset it starts performing accesses again once the
``clk`` side has signalled that it is ready, which takes at most four ``ring_clk`` cycles
after edge 8. An access that is in flight when the ``clk`` reset starts is either done before
the reset or answered with an error, and is never performed after the reset.

A ``ring_clk`` reset alone drops the frame being received or sent and leaves the queue
untouched. ``ring_out_valid`` falls at the third rising edge of ``ring_clk`` after
``ring_rst_n`` falls, so it is low as sampled from the fourth. When ``ring_rst_n`` rises, let
edge 1 be the first rising edge of ``ring_clk`` at which it is high. Frames whose first flit
arrives at edge 4 or later and follows a cycle, at edge 3 or later, with ``ring_in_valid`` low
are handled normally, and earlier ones are dropped. An access that the ``clk`` side was
performing when the ``ring_clk`` reset started is completed there but gets no response.

Scan
----

Scan flops are inserted after synthesis into eight chains, chains 0 to 6 in the ``clk`` domain
and chain 7 in the ``ring_clk`` domain. With ``scan_en`` high, each chain shifts by one flop
per edge of its clock. The chains and their lengths are listed in the plan.
