Madura-UMQ design review
========================

The plan was reviewed before design work by working concrete cases through it. Each row below
is a fault that could be shown with a failing case, the change made to the plan, and the test
or run that covers it. Rows R1 to R12 come from the first review. Rows S1 to S4 come from a
second review of the revised plan. Rule numbers refer to the section Ordering rules and
interlocks of :doc:`Madura-UMQ plan <plan>`, and bench runs are named by their ``test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One ring gets one arrival and one matching request every cycle. If a segment may leave
       only while no request of its ring is in S1 to S4, it never leaves, and after 1,024
       appends the free list is empty and appends drop to about one in four cycles.
     - high
     - A segment leaves once ``scan`` and the first row of every issued request of the ring lie
       beyond it. Bounds are (sequence, offset) positions, so a waiting request holds nothing
       (rule 4).
     - ``test=sustained_one_ring``, pipeline model
   * - R2
     - ``arr_ready`` is registered, so an arrival accepted in cycle 1 can find no free segment
       in A1. A request accepted in cycle 2 then takes a snapshot without it, misses, and the
       message is never matched.
     - high
     - An accepted arrival never waits. ``arr_ready`` falls while fewer than three segments or
       slots are free, and both prefetches refill at one per cycle (rule 7).
     - ``test=limits``
   * - R3
     - After ten hits ``scan`` is at offset 10 of a segment. A squeeze that starts at the first
       hole (offset 0) moves live entries below ``scan``. The next request starts at offset 10
       and misses them, and their slots leak.
     - high
     - The squeeze fills only holes at or after ``scan``, and a request reads ``scan`` when it
       is issued (rules 4 and 5).
     - ``test=squeeze``, pipeline model
   * - R4
     - A ring holds one live entry in its only segment. A hit clears it in S4 while an arrival
       of the ring is in A1. The segment is released in the next cycle, and the arrival is
       written into a segment that another ring later reuses.
     - high
     - The last segment of an empty ring is released only by the append port's record write,
       with no arrival of that ring in A0 to A2. A hit and an append change ``count`` through
       one adder (rule 4).
     - ``test=ordering`` (ping-pong case), pipeline model
   * - R5
     - A request accepted at the same edge as an arrival of its ring waits in S0 behind a long
       scan. When it reads the record, its snapshot includes that arrival, which is ordered
       after it.
     - medium
     - S0 and S1 never stall. S1 reads the record one cycle after acceptance, and requests wait
       after S1 in the request queue (rule 1).
     - ``test=ordering``
   * - R6
     - A disabled ring keeps its segments and slots, because its entries can no longer be hit.
       When it is enabled again, a first any-source request returns a stale message, and about
       21 such reuses exhaust the free list.
     - high
     - Disabling a ring flushes it through the squeeze. Enabling a ring whose flush is still
       running is answered with an error.
     - ``test=flush``, ``test=regring``
   * - R7
     - With a per-ring quota, ring 3 at its quota holds the in-order arrival port while its
       receiver waits for a message on ring 7 queued behind it. The port hangs with most
       segments free.
     - high
     - There is no per-ring quota. Arrivals wait only for the global reserve (rule 7).
     - ``test=limits``
   * - R8
     - A register write from the ring is in flight when ``rst_n`` is asserted. The ring side
       keeps its request up through the reset, so the write lands just after reset, on top of
       the first access after reset. A reset between the write and its acknowledge performs it
       twice.
     - high
     - A ready level from the ``clk`` side crosses to ``ring_clk``. While it is low, the node
       answers with an error and drops its request, and after reset the ``clk`` side waits to
       see the request low.
     - ``test=reset_clk``
   * - R9
     - The free list is empty and an arrival waits. The host posts 1,000 receives for one
       half-empty ring, scans take every read slot, and no segment comes back for about
       120,000 cycles.
     - medium
     - While an arrival waits for a segment, every fourth read slot goes to the squeeze, which
       may work below the oldest waiting snapshot of a ring whose requests are only waiting
       (rule 5).
     - ``test=squeeze``
   * - R10
     - Eight rings hold three rows each, with one arrival and one request per cycle. With one
       request in flight, rows 1 and 2 are issued before the hit in row 0 is known, so hits run
       at one per three cycles and appends settle near 0.33 per cycle while the scan figure
       still reads eight.
     - high
     - Up to three requests are in flight between S2 and S4, and their rows are issued in
       turn, oldest first. Cancelled rows do not count as scanned.
     - ``test=workload``, pipeline model
   * - R11
     - A 30 ps early macro clock set at SS shrinks to about 16 ps at FF. An LVT or SLVT flop
       driving a macro input then fails the 50 ps hold by 7 to 15 ps.
     - medium
     - The offset is set at FF to at least 30 ps, and at SS the offset plus the register
       spread stays within 80 ps. If both cannot be met, the macros are balanced with the
       registers and the hold cells are counted in the size.
     - Clock tree run with the project's insertion and skew script at SS and FF, and hold at
       FF on the macro inputs. Not run yet, because it comes at a later stage of the flow.
   * - R12
     - The macro's Liberty view charges 1.345 pJ per edge on both clock pins, about 5 mW per
       macro at 900 MHz, and the sign-off power figure adds ``power.macro_mw`` on top.
     - low
     - Power is taken on a run-time copy of the macro view without its power tables, with
       ``power.macro_mw`` set to 2.0.
     - Sign-off power report showing 24 mW of macro power, and the IR run on that figure. Not
       run yet.
   * - S1
     - An old message stays at a ring's head while many segments are linked and unlinked
       behind it. The 7-bit segment sequence numbers wrap, and bounds compare the wrong way.
     - high
     - Open. It is listed as an open item in the plan and not fixed.
     - ``test=seqwrap``, expected to fail until fixed
   * - S2
     - A younger request of a ring reads ``scan`` after it has advanced and issues the next row
       before an older request of the same ring has read it, so it can take the older
       request's match.
     - high
     - A request's first row is issued only after every older request of the ring in flight
       has finished or already issued that row (rule 10).
     - Directed case in ``test=ordering``, pipeline model
   * - S3
     - Requests arrive steadily for one ring. A request of that ring is always between S2 and
       S4, so the squeeze can never work on it, no segment comes back, and all arrivals stop.
     - high
     - While an arrival waits for a segment, the issue engine holds new requests of the ring
       chosen for squeezing, lets the issued ones finish, and resumes once a segment is freed
       or none can be (rule 11).
     - ``test=squeeze``
   * - S4
     - A ring empties and its sequence restarts, so a request that waits across the emptying
       compares its old snapshot with the new segments and takes a message that arrived after
       it.
     - high
     - The ring record keeps a next-sequence counter that survives the ring emptying and a
       disable flush, and only a ``clk`` reset clears it (rule 9).
     - Directed case in ``test=ordering``
