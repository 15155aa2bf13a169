Madura-UMQ plan
===============

Madura-UMQ holds the unexpected messages of one network port of the NIC. The header parser
appends each message header to the ring of its communicator. The receive engine sends
requests, each of which scans one ring from its oldest entry, eight entries a cycle, and takes
the oldest matching message or gets a miss. A match leaves a hole, and a background copy (the
squeeze) moves later entries forward over the holes so that emptied segments go back to the
free list. The NIC carries two of these blocks, one per port.

The block is hardened as one flat level, ``umq``, in ASAP7 at 900 MHz, with about 50,000
placed instances and twelve 128x64 register-file macros. We keep it flat because a block of
this size should route in about two hours on eight threads, and a partition would only add a
second set of views and a flat-timing step. What the ports and registers show is specified in
:doc:`Madura-UMQ interface <interface>`. This page describes the structure behind them, the
floorplan and the clocking.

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
     - Arrival port register, tail update, entry and handle writes
   * - ``umq_ring_manager``
     - ``clk``
     - Ring records with read ports for append, scan and squeeze, and the interlocks between
       them
   * - ``umq_segment_alloc``
     - ``clk``
     - Free segment map, two free segments found ahead of use, segment table (next links and
       sequence numbers)
   * - ``umq_slot_alloc``
     - ``clk``
     - Free slot map, two-stage search filling a four-slot queue at one slot per cycle
   * - ``umq_valid_map``
     - ``clk``
     - One valid bit per entry, with set and clear ports and the bypass that S4 needs
   * - ``umq_scan``
     - ``clk``
     - Request port register, request queue, issue engine, eight compare lanes, oldest-match
       select
   * - ``umq_squeeze``
     - ``clk``
     - Choice of ring and row, compaction and rotation, per-bank write buffers, segment unlink,
       ring flush
   * - ``umq_result``
     - ``clk``
     - Handle read, result queue with credits, result port register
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

Data inputs are registered at the port and ready outputs come from flops, so no combinational
path crosses the block boundary.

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
     - One bit per entry, eight read per row
   * - Slot map
     - 1,024 flops
     - Free handle slots, and a queue of four slots found ahead of use
   * - Segment table
     - 64 x 13 flops, 64-bit free map
     - Per segment a 6-bit next link and a 7-bit sequence number. Two free segments are found
       ahead of use.
   * - Ring records
     - ``RINGS`` x about 60 flops
     - See below

An entry of the entry store is a 64-bit match word {tag[31:0], source[19:0], flags[1:0],
slot[9:0]}. The word has no spare bit, so validity is kept in the valid map. The handle store
keeps the 32-bit payload handle at the entry's slot, and two handles share one 64-bit word.
The macro has only a typical Liberty view, so it is timed with a 10% derate, and figures that
depend on it are estimates.

The ring record holds the following fields.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``head``
     - 10
     - First entry still owned by the ring. Segments before it are free.
   * - ``scan``
     - 10
     - Where the next request starts, at or after ``head``, past the holes already known
   * - ``copy``
     - 10
     - Where the squeeze resumes on this ring
   * - ``tail``
     - 10
     - Next append position
   * - ``count``
     - 11
     - Messages held (0 to 1,024)
   * - ``next_sequence``
     - 7
     - Sequence number that the next segment linked to the ring gets
   * - ``owned``
     - 1
     - The ring holds a segment

Each segment gets the ring's ``next_sequence`` when it is linked, and the counter then
increments. Positions inside one ring are compared as (sequence, offset) pairs, with the 7-bit
sequences compared as serial numbers. A request keeps its tail snapshot in this form, so the
bound still holds after the segment that it points into has been released. A ring holds no
segment while it is empty, except as described under rule 4, and an append that needs a new
segment pops one in the same cycle.

Configuration is an enable per ring and one global squeeze threshold. There is no per-ring
segment quota, because arrivals come in order on one port and one ring waiting at its quota
would stop all other rings.

Pipelines
---------

Stage *X* in cycle *n* means that the work of *X* is done in the clock cycle that begins *n*
edges after the transfer was accepted. Cycle 0 begins at the acceptance edge.

Append
~~~~~~

Appends run at one per cycle, back to back to one ring or to different rings. An accepted
arrival never waits, so a request accepted after it always finds it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - A0
     - 0
     - Port register. The ring number is checked against ``RINGS`` and the ring enable
       (rule 7).
   * - A1
     - 1
     - The ring record is read and written back in the same cycle. The tail increments, the
       segment boundary is checked, and at a boundary a prefetched segment is popped, its
       sequence set from ``next_sequence`` and the previous segment's next link written. A
       slot is taken from the slot queue. The next append to the same ring sees the new tail
       through a one-cycle bypass.
   * - A2
     - 2
     - The match word is written to its entry bank and the handle to the handle store. The
       valid bit is set at the end of the cycle.

``arr_ready`` comes from a flop, so it falls one cycle after its condition. The arrivals that
are accepted before it falls still need a segment and a slot each. We therefore hold a reserve
of three: ``arr_ready`` falls while fewer than three free segments or three free slots are
left, and both prefetches refill at one per cycle.

Scan
~~~~

A request reads one row of eight entries per cycle. S0 and S1 never stall, so the tail
snapshot is always taken one cycle after acceptance. After S1 the request waits, if it must,
in an eight-entry request queue. ``req_ready`` is a flop that is high while at least three
queue entries are free, which covers the requests in S0 and S1 and the one accepted at the
edge where ``req_ready`` falls.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work (first row, no contention)
   * - S0
     - 0
     - Port register. The ring number is checked in the same way. A request for an invalid or
       disabled ring goes on as a miss without reading a row.
   * - S1
     - 1
     - The ring record is read and the tail snapshot (sequence, offset) is taken. If the issue
       engine has a free place, it takes the request here with ``scan`` from the same read.
       Otherwise the request enters the request queue.
   * - S2
     - 2
     - The issue engine picks the next row in turn among its requests, oldest first. The row
       address comes from that request's register and goes to all eight banks, which take it
       at the end of the cycle.
   * - S3
     - 3
     - Each bank returns its word, and the lane next to the bank applies the tag mask and
       compares tag and source.
   * - S4
     - 4
     - The valid bits and the scan bounds are applied and the oldest match is picked. On a hit
       its valid bit is cleared, ``count`` decrements and the request's rows still in flight
       are cancelled. ``scan`` moves past the holes found. The request ends with a miss once
       the row that holds its tail snapshot has been compared without a hit.
   * - S5
     - 5
     - The slot of the match drives the handle store address.
   * - S6
     - 6
     - The handle word is read and its half selected by slot[0].
   * - S7
     - 7
     - The result is written to the result queue, and the slot goes back to the slot map.

A first-row match is therefore presented on the result port from edge 8 after acceptance. This
leaves two cycles of the ten-cycle latency budget for later pipeline registers. Each further
row adds one cycle.

The issue engine has three places, and keeps up to three requests between S2 and S4. A
request reads ``scan`` when the engine takes it, and from then on its next row address is held
in a register, so S2 only chooses a request and drives the wire. Rows are issued in turn,
oldest first. Three is the depth from S2 to S4, so a request's second row comes up for issue
just after the S4 result of its first row has been registered. A first-row hit then costs one
read slot, and with one request per cycle all eight entries of each read are useful. A lone
request issues its rows on consecutive cycles, and a hit cancels the rows already issued
behind it. Cancelled rows do not count as scanned.

The result queue has eight entries, and the issue engine takes a credit with each request. The
credit comes back when the result leaves the port, eight cycles later at the earliest, so
eight credits keep one request per cycle going.

Squeeze
~~~~~~~

The squeeze works on one ring at a time. It runs while the number of free segments is below
the squeeze threshold, and always while an arrival waits for a segment or a ring is being
flushed. It takes read slots that S2 leaves free, and every fourth read slot while an arrival
waits for a segment.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Cycle
     - Work
   * - Q0
     - 0
     - A ring with holes between ``scan`` and its tail segment is chosen within the limits of
       rule 5, and its record is read through the squeeze port. Source and destination start
       at ``copy`` or ``scan``, whichever is later.
   * - Q1
     - 1 or later
     - In a free read slot the source row address is driven onto the eight banks, through the
       same row address register as S2.
   * - Q2
     - next
     - The row and its valid bits arrive, and the valid entries are packed towards lane 0 in
       their order.
   * - Q3
     - next
     - The packed words are rotated onto the destination offset and go into the per-bank
       write buffers (two entries per bank). The source valid bits are cleared.
   * - Q4
     - from next
     - Each buffer drains into its bank in a cycle when the append does not write that bank,
       and the destination valid bit is set with the write. A source segment left with no
       valid entry behind the destination is unlinked and returned to the free map, and
       ``copy`` is written back.

The rotation is the longest path of the squeeze, which is why it is split over Q2 and Q3. The
squeeze never enters the segment that ``tail`` points into, so appends never wait for it.

Disabling a ring flushes it. Once no transfer of the ring accepted before the disable is left
in A0 to A2, the request queue or S2 to S4, the squeeze walks the ring from ``head`` to
``tail``. It returns the slot of each valid entry, one per cycle, clears the valid bits,
returns its segments, and resets the record except ``next_sequence``. The tail segment is
included here, because no arrival of a disabled ring reaches A1.

Example
~~~~~~~

Arrival *y* of ring 3 is accepted at edge 9, and arrival *x* of ring 3 and request *q* of ring
3 are both accepted at edge 10. Each row of the table is the cycle that begins at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Edge
     - *y*
     - *x*
     - *q*
   * - 9
     - A0
     -
     -
   * - 10
     - A1, record written at edge 11
     - A0
     - S0
   * - 11
     - A2, entry written and valid bit set at edge 12
     - A1, record written at edge 12
     - S1, snapshot includes *y* but not *x*, taken for issue
   * - 12
     -
     - A2
     - S2
   * - 13
     -
     -
     - S3, row read at edge 13 holds *y*
   * - 14
     -
     -
     - S4, *y* picked if it matches
   * - 18
     -
     -
     - ``res_valid`` high

The request sees *y* and not *x*, as rule 1 requires, and the row that it reads was written a
cycle earlier.

Ordering rules and interlocks
-----------------------------

The pipeline model checks these rules, and the bench tests them.

1. A request sees exactly the arrivals of its ring accepted at earlier edges. An arrival
   accepted at the same edge is ordered after the request. This holds because S1 reads the
   record before the A1 write of a same-edge arrival, and the first row is read at least one
   cycle after the entry write of each arrival that the request must see.
2. The result is the oldest valid matching entry between ``scan`` and the tail snapshot, or a
   miss. No entry is returned twice, and none is lost.
3. Requests of one ring may be accepted on consecutive cycles. Every row is read by an older
   request of the ring before a younger one reads it, and S4 reads the valid bits in its own
   cycle with a bypass of the hole made in the cycle before. A younger request therefore
   cannot take an entry that an older one matches.
4. A segment leaves a ring once ``scan`` and the first row of every issued request of that ring
   lie beyond it, so no scan reads a segment that another ring owns. A request counts as issued
   from the cycle in which the issue engine takes it and it reads ``scan``. A waiting request
   holds nothing, because it reads ``scan`` only then and its bound is a (sequence, offset)
   position. The last segment of an empty ring is released only by the append port's
   record write, in a cycle when A1 is idle and no arrival of that ring is in A0 to A2. Until
   then the ring keeps that one segment, and an arrival that comes first simply continues in
   it. When a hit and an append change the ``count`` of one ring in the same cycle, both go
   through one adder.
5. The squeeze never works on a ring that has a request between S2 and S4. It may work on a
   ring whose requests are only waiting, but only on segments before the one that holds the
   oldest waiting tail snapshot, so it never moves an entry in front of a request that must not
   see it. It fills only holes at or after ``scan``. Before a request of a ring under squeeze
   is issued, the squeeze stops at a row boundary and its write buffers drain. That wait counts
   as contention.
6. The append has priority on the bank write ports. A squeeze buffer waits at most ``RINGS``
   cycles for its bank, because consecutive appends to one ring step through the banks.
7. Arrivals wait (``arr_ready`` low) only while the global reserve of three segments or three
   slots is not free. An arrival for a ring number at or above ``RINGS``, or for a disabled
   ring, is accepted, dropped and counted, and a request for such a ring returns a miss.
8. The issue engine takes a request only when the result queue has a free credit, so a result
   port held off by ``res_ready`` stalls issue and loses nothing.
9. ``next_sequence`` survives the ring emptying and a disable flush, and only a ``clk`` reset
   clears it. A segment linked after the ring has emptied therefore continues the sequence, and
   a request still waiting with an older snapshot cannot take a message that arrived after it.
10. A request's first row is issued only after every older request of the same ring in flight
    has finished or has already issued that row. Without this, a younger request that reads
    ``scan`` after it has advanced could read the next row before the older request does.
11. While an arrival waits for a segment, the issue engine stops issuing new requests of the
    ring chosen for squeezing and lets its issued requests finish. It resumes once a segment
    is freed, or once the squeeze finds that none can be freed on that ring. Otherwise a steady
    stream of requests to one ring would keep the squeeze out under rule 5 and stop all
    arrivals.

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
     - The older one reads each row first and takes the older match (rules 3 and 10).
   * - One ring
     - Request and squeeze
     - The squeeze yields at a row boundary (rule 5). While an arrival waits for a segment,
       new requests of the squeezed ring wait instead (rule 11).
   * - One ring
     - Append and squeeze
     - They work in different segments, and neither waits.
   * - One ring
     - Append and release of the last segment
     - The release waits for the append (rule 4).
   * - One ring, ``count``
     - Hit and append in one cycle
     - One adder applies both.
   * - One entry
     - Append write and scan read
     - The read comes at least one cycle after the write that it must see. A read at the same
       edge as a write returns the old word, but that entry belongs to a later arrival and lies
       outside the request's bounds.
   * - One entry
     - Hit and squeeze move
     - Excluded by rule 5.
   * - One valid bit
     - Set, clear
     - Rules 1, 4 and 5 leave at most one writer per bit in a cycle. S4 sees the clear made in
       the previous cycle through the bypass.
   * - One segment
     - Pop and release
     - A segment is either owned or free, so both cannot apply to one segment. A release is
       seen by the prefetch in the next cycle. Which free segment is popped is not specified.
   * - One slot
     - Take and return
     - A slot returns in S7, after its handle has been read, so a new arrival cannot overwrite
       a handle still to be returned. Which free slot is taken is not specified.
   * - Bank read port
     - S2 and squeeze
     - S2 first. The squeeze takes free slots, and every fourth slot while an arrival waits.
   * - Bank write port
     - Append and squeeze buffer
     - The append first (rule 6).
   * - Handle store word
     - A2 write and S6 read of the other half
     - Separate ports. The read returns the old word, and its half is unchanged.
   * - Counter register
     - Event and clearing write in one cycle
     - The event may or may not be counted.
   * - ``RING_CTRL`` enable
     - Write and transfers of that ring
     - Transfers accepted while the write is in flight may see either value.
   * - ``CONFIG``
     - Write and squeeze decision
     - The new threshold applies from the next cycle.

Open item
~~~~~~~~~

Segment sequences are 7 bits wide and compared as serial numbers, which is correct only while
the positions compared lie less than 64 segments apart. Two cases break this. A ring's head
segment can stay, held by an old unmatched message, while more than 63 later segments are
linked behind it (and unlinked again by the squeeze). A request can wait while more than 63
segments are linked to its ring. In both cases a bound compares the wrong way and a request can
skip messages or see later ones. This is not fixed yet, and the bench run ``test=seqwrap``
reproduces it.

Size
----

The sizing parameter is ``RINGS``, from 16 to 32. Each ring costs about 700 cells for its
record, its enable and three 32-bit counters (arrivals, hits, misses). The estimate at 24
rings is below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells
   * - Append, slot map and segment allocator
     - 6,500
   * - Ring records and segment table
     - 7,500
   * - Valid map
     - 5,000
   * - Scan, compare lanes, select and result
     - 8,500
   * - Squeeze
     - 9,000
   * - Configuration, counters, ring node and bridge
     - 9,500
   * - Buffers, clock tree and hold repair
     - 4,000
   * - Total
     - about 50,000

About 10,000 of these cells are flops, most of them in the valid and slot maps, the ring
records, the counters and the queues. Moving ``RINGS`` across its range changes the total by
about 5,600 cells either way. After the first synthesis, ``RINGS`` is set to the value that
comes nearest 50,000 placed instances (standard cells after placement and repair, without tap
and filler cells). Nothing is added to reach a size, and the rates do not depend on
``RINGS``.

Floorplan
---------

Die
~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 10,000 scan flops at 0.36 um2 (``SDFHx1``)
     - 3,600 um2
   * - 40,000 other cells at 0.09 um2
     - 3,600 um2
   * - 12 macros at 8.36 x 33.6 um (LEF outline)
     - 3,371 um2
   * - Total
     - 10,571 um2
   * - Core at 50% utilization
     - 21,142 um2

At 1.2:1 this gives a core of about 159 x 133 um. The outline is fixed at RTL freeze from the
placed cell area. Note that the macro's Liberty area (275.2 um2) is smaller than its LEF
outline, and the floorplan uses the outline.

Regions
~~~~~~~

The twelve macros form one band across the middle of the core, two rows of six between
y = 30 um and y = 102 um. The macro has all its signal pins on one long edge, so the macros are
set in facing pairs, one of them mirrored, with their pins on a common channel of about 12 um.
A pair is then 28.7 um wide. The compare lane and the write mux of each bank are placed in its
channel, next to the read data. The rows are oriented so that the read data pins, which sit at
one end of the macro, face the middle of the band where the lanes are. The clock and enable
pins are then at the outer ends of the band.

.. code-block:: text

   y=133 +-----------------------------------------------------------------------+
         |  requests, issue engine, ring records, valid map                      |
   y=102 |           +----+--+----+          +----+--+----+    +----+--+----+    |
         | arrivals  | E2 |  | E3 |  select  | E6 |  | E7 |    | H2 |  | H3 |    | results
         |           +----+  +----+   and    +----+  +----+    +----+  +----+    |
         | append    | E0 |  | E1 |  squeeze | E4 |  | E5 |    | H0 |  | H1 |    |
   y=30  |           +----+--+----+          +----+--+----+    +----+--+----+    |
         |  free for the ECO                  clock  ring node, bridge, counters |
   y=0   +-----------------------------------------------------------------------+
         x=0         20           49         69           97   110         139  159

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Region
     - Extent (um)
     - Contents
   * - West band
     - x 0 to 20
     - Arrival registers, append path, slot map, segment allocator
   * - Entry pair A
     - x 20 to 49
     - Banks 0 and 1 (lower row), 2 and 3 (upper row), their lanes in the channel
   * - Centre gap
     - x 49 to 69
     - Oldest-match select and the squeeze network, between the two entry pairs
   * - Entry pair B
     - x 69 to 97
     - Banks 4 and 5 (lower row), 6 and 7 (upper row)
   * - Handle pair
     - x 110 to 139
     - Handle macros 0 and 1 (lower row), 2 and 3 (upper row)
   * - East band
     - x 139 to 159
     - Result queue and result registers
   * - North band
     - y 102 to 133
     - Request registers, issue engine, valid map, ring records at the north-west corner,
       where both the append path and the issue engine reach them
   * - South band
     - y 0 to 30
     - Ring node, bridge, counters and configuration east of the clock entry

Macros carry a 2 um halo. If global routing overflows at the mouths of the channels, the
channels get soft placement blockages.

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
     - 133 um
   * - North
     - ``req_*``
     - 100
     - 159 um
   * - East
     - ``res_*``
     - 97
     - 133 um
   * - South
     - Clocks and resets, ``ring_in_*``, ``ring_out_*``, ``scan_*``
     - 55
     - 159 um

The clock pin sits at the middle of the south edge, and the other south pins lie east of it.
The western half of the south edge and the south band below entry pair A are kept for the ECO
that moves the 97 result pins there, so that they and their wires find room without moving
the macros.

Power grid
~~~~~~~~~~

The standard cell rows get M1 and M2 rails. Straps on M5 (vertical) and M6 (horizontal) carry
the current across the core, and a mesh on M8 and M9 carries the block's supply pins. M7 is a
signal layer, so it is used for power only in short joins where the M6 straps meet the M8
mesh. The macro brings VDD and VSS out as horizontal M4 stripes over its full width, and the
M5 straps that cross the macro band connect to them. Signal routing uses M2 to M7.

The strap pitch and width are derived from the static drop limit of 2% per rail, with 2.0 mW
per macro (24 mW for all twelve) and the logic power taken with the activity of the sustained
workload run. The macro's Liberty view charges 1.345 pJ per edge on both clock pins, about
5 mW at 900 MHz, and the sign-off power figure adds ``power.macro_mw`` to whatever Liberty
states. Power is therefore taken on a run-time copy of the macro view without its power tables,
with ``power.macro_mw`` set to 2.0.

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

The ready level is low while the ``clk`` logic is in reset, and it rises only once the ``clk``
side has seen the request low after its reset. While it is low, the ring node answers
accesses to this block with an error status and drops its request. An access is therefore either
done before a ``clk`` reset or answered with an error, and never performed after it.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge. The register tree is built first, with a
short trunk north into the macro band. The 24 macro clock pins (``rclk`` and ``wclk``, tied
together in each macro) are then hung on that tree ahead of the register leaves. The macro
inputs need 50 ps of hold, and clocking the macros early removes most of the hold buffers that
their 1,728 input pins would otherwise need.

Branch delay scales with the corner. A ``BUFx4`` stage is about 55 ps at SS and 30 ps at FF, so
an offset chosen at SS shrinks at FF, which is where the hold that it buys is checked. The
offset is therefore set at FF to at least 30 ps. At SS the offset plus the spread of the
register leaves must stay within 80 ps, which leaves about 25 ps of register spread for a
one-stage offset. The clock tree run reports both figures. If both cannot be met, the macros
are balanced with the registers and about 1,700 hold cells are counted in the size.

The whole tree, registers and macro clock pins, must stay within 350 ps of insertion delay
and 80 ps of skew at every corner. The parser and DMA neighbours are balanced to the same
figure and the top level adds no delay, so port registers must stay within 5% of the period
(56 ps) of the mean clock arrival.

Wide register groups that load only on an enable are clocked through ``umq_clock_gate``, and
``scan_en`` holds the gates open during shift.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each goes through ``umq_reset_sync`` in
its own domain, and the logic behind it is reset synchronously, because no ASAP7 scan flop has
an asynchronous reset. The edges at which each ready output falls and rises are given in the
Resets section of :doc:`Madura-UMQ interface <interface>`.

A ``clk`` reset alone empties all rings, including ``next_sequence``, frees all segments and
slots, clears the counters, restores the configuration, and drops the request queue and the
result queue. The ring node keeps forwarding frames during it and answers accesses to this
block with an error status, as described above.

A ``ring_clk`` reset alone drops the frame being received or sent and leaves queue traffic
untouched. An access that the ``clk`` side is performing at that moment completes there, and
the ``clk`` side finishes the handshake when it sees the request low, but no response is sent.

Modes and scan
--------------

Two modes are signed off. In ``func``, ``scan_en`` is held at 0 by case analysis and the
clocks run at their functional periods. In ``shift``, ``scan_en`` is held at 1 and both clocks
run at 10 ns. The implementation flow uses a third constraint set with ``scan_en`` left free,
so that shift paths are timed and get hold repair.

Scan flops are inserted at synthesis and stitched into eight chains after placement. Chains
0 to 6 hold the ``clk`` flops, split evenly, which gives about 1,430 flops per chain at 10,000
flops. Chain 7 holds the ``ring_clk`` flops, a few hundred. The macros are not on the chains.

Timing budget
-------------

Inputs go straight into a port register and outputs come straight from one, so each port
budget covers only the wire and setup, or clock-to-output and wire.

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
the new pins in the south-west, which is why that region is left free.

Inside the block a stage has 1,111 - 33 = 1,078 ps before flop overheads and the 5% OCV
derate. The tight stages are these.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Stage
     - Path
     - Estimate
   * - A1
     - ``RINGS``:1 record read mux, bypass compare, 4-bit increment, boundary select, write
       back
     - 450 ps
   * - S3
     - Macro clock-to-output (218 ps, 240 ps with the 10% derate), wire to the lane, 52-bit
       masked compare
     - 550 ps
   * - S2
     - Row address register to all eight banks, about 80 um away at most
     - a cycle for the wire
   * - Q2, Q3
     - Packing and rotation of eight 64-bit words, split over two stages
     - two cycles

Verification
------------

Matching order under concurrent append, scan and squeeze is the main job of the block, so it
is model-checked in Murphi before the RTL of those units is written. One model covers the
messages (arrivals, requests, results and ring state) and treats a message that a state does
not expect as an error. The other follows the A, S and Q pipelines cycle by cycle with the
ring records, valid map, segment table and free map, and only the stalls and bypasses stated
in this plan. Both run at the smallest size at which requests collide and check ownership,
data, order and deadlock. ``make model`` runs them outside CI. The models, their sizes and
what they leave out are described in :doc:`models`, and each counterexample becomes a bench
test.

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
       requests to one ring, a request for a ring under squeeze, a ring emptied while an
       arrival for it is in flight (ping-pong), a request waiting while its ring empties and
       refills
   * - ``test=limits``
     - Segments and slots drained to the reserve with a matching request right behind the last
       accepted arrival, invalid and disabled rings, one ring holding most segments while
       others keep flowing, result back-pressure
   * - ``test=squeeze``
     - Squeeze after in-order hits, free list empty with a long stream of missing requests,
       steady requests to one ring while an arrival waits
   * - ``test=flush``
     - A loaded ring disabled, flushed, enabled again and given a first request
   * - ``test=reset_clk``
     - ``clk`` reset alone in mid-traffic with a ring write in flight, then a ring access and a
       queue transfer in the first cycle after reset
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
     - An old message held at the head while more than 63 segments pass behind it, and a
       request waiting while more than 63 segments are linked to its ring (open item)
   * - ``test=random``
     - Random traffic, resets and register accesses against the reference model

The sustained runs measure over a window of at least 4,096 cycles. At one append per cycle the
1,024 entries would run out within the first quarter of that window if segments were not
returned, so the window proves that they are. The bench prints ``FIGURE appends_per_cycle`` and
``FIGURE scan_entries_per_cycle`` from the workload runs, and ``FIGURE first_row_hit_cycles``
and ``FIGURE row_step_cycles`` from the latency run. The workload run also gives the activity
for power.
