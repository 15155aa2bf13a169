Madura-UMQ design review
========================

The plan was reviewed before design work by working concrete cases through it. Each row below
is a fault that could be shown with a failing case, the fix as built, and the test or run that
covers it. Rows R1 to R12 come from the first review and rows S1 to S4 from a second review of
the revised plan. Rows M1 to M3 are faults that the ordering models found in the rules as
first drafted. Rows W1 to W3 are weaknesses found after the RTL was written, rows C1 to
C8 are faults found in closure of the routed block that changed the design or the flow,
rows E1 to E4 are faults that the I/O ECO work found, rows F1 to F3 are faults of
release 1.0's timing ECO and hand-off views, rows G1 to G6 are faults of release 1.0's RTL
and build that could be seen at the ports or in its recipe, rows G7 to G9 are faults of
the flow that the first layout of the mended RTL found, and row G10 is a fault of release
1.1's RTL that could be seen at the ports. Rule
numbers refer to the section Ordering rules and interlocks of
:doc:`Madura-UMQ plan <plan>`, and bench runs are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - One ring gets one arrival and one matching request every cycle. If a segment may leave
       only while no request of its ring is in S1 to S4, it never leaves, and after 1,024
       appends the free list is empty and appends drop to about one in four cycles.
     - high
     - The head segment retires once ``scan`` lies beyond it and no admitted request started
       in it. Bounds are positions, so a waiting request holds nothing (rule 5).
     - ``test=sustained_one_ring`` (1.000 appends per cycle), pipeline model
   * - R2
     - ``arr_ready`` is registered, so an arrival accepted in cycle 1 can find no free segment
       in A1. A request accepted in cycle 2 then takes a snapshot without it, misses, and the
       message is never matched.
     - high
     - An accepted arrival never waits. ``arr_ready`` needs three free segments and slots
       after this edge's pop, or four when an arrival is accepted at this edge (rule 9).
     - ``test=limits``
   * - R3
     - After ten hits ``scan`` is at offset 10 of a segment. A squeeze that starts at the first
       hole (offset 0) moves live entries below ``scan``. The next request starts at offset 10
       and misses them, and their slots leak.
     - high
     - A pass starts at ``scan`` or at a resume point after it, and a request reads ``scan``
       at admission (rules 5 and 7).
     - ``test=squeeze``, pipeline model
   * - R4
     - A ring holds one live entry in its only segment. A hit clears it in S4 while an arrival
       of the ring is in A1. The segment is released in the next cycle, and the arrival is
       written into a segment that another ring later reuses.
     - high
     - The release waits until no arrival of the ring is in A1 or A2, and an arrival in A1
       cancels a release already chosen. A hit and an append change ``count`` through one
       adder (rule 6).
     - ``test=ordering`` (ping-pong case), pipeline model
   * - R5
     - A request accepted at the same edge as an arrival of its ring waits in S0 behind a long
       scan. When it reads the record, its snapshot includes that arrival, which is ordered
       after it.
     - medium
     - S0 is a single register and S1 never stalls. S1 reads the record in the cycle that
       begins at acceptance, and requests wait after S1 in the request queue (rule 1).
     - ``test=ordering``
   * - R6
     - A disabled ring keeps its segments and slots, because its entries can no longer be hit.
       When it is enabled again, a first any-source request returns a stale message, and about
       21 such reuses exhaust the free list.
     - high
     - Disabling a ring flushes it through the squeeze. Writing 1 to ``RING_CTRL`` while the
       flush is busy is answered with an error.
     - ``test=flush``, ``test=regring``
   * - R7
     - With a per-ring quota, ring 3 at its quota holds the in-order arrival port while its
       receiver waits for a message on ring 7 queued behind it. The port hangs with most
       segments free.
     - high
     - There is no per-ring quota. Arrivals wait only for the global reserve (rule 9).
     - ``test=limits``
   * - R8
     - A register write from the ring is in flight when ``rst_n`` is asserted. The ring side
       keeps its request up through the reset, so the write lands just after reset, on top of
       the first access after reset. A reset between the write and its acknowledge performs it
       twice.
     - high
     - A ready level from the ``clk`` side crosses to ``ring_clk``. It stays low for 12
       ``clk`` cycles after reset and rises only once the request is seen low. While it is
       low, the node answers with an error and the node and bridge drop their request.
     - ``test=reset_clk``
   * - R9
     - The free list is empty and an arrival waits. The host posts 1,000 receives for one
       half-empty ring, scans take every read slot, and no segment comes back for about
       120,000 cycles.
     - medium
     - While an arrival waits, an urgent pass gets every fourth read slot and may work on a
       ring whose requests are only waiting, up to the segment of the oldest waiting bound
       (rules 7 and 12).
     - ``test=squeeze``
   * - R10
     - Eight rings hold three rows each, with one arrival and one request per cycle. With one
       request in flight, rows 1 and 2 are issued before the hit in row 0 is known, so hits run
       at one per three cycles and appends settle near 0.33 per cycle while the scan figure
       still reads eight.
     - high
     - Four scan slots and an admission register. First rows go ahead of further rows, a
       request behind an open claim of its ring starts after it, and cancelled rows do not
       count as scanned (rules 3 and 4).
     - ``test=workload`` (1.000 appends and 8.000 entries per cycle), pipeline model
   * - R11
     - A 30 ps early macro clock set at SS shrinks to about 16 ps at FF. An LVT or SLVT flop
       driving a macro input then fails the 50 ps hold by 7 to 15 ps.
     - medium
     - The early macro clock is dropped. With 45 to 70 ps of register spread at SS the offset
       could be at most about 11 ps at FF within 80 ps of skew, so the macros are balanced with
       the registers (no later than the latest and at most 40 ps ahead of it at SS) and their
       input hold is repaired like any other hold path.
     - ``make check-clock-tree`` at SS and FF, which judges the macro clock pins in the skew
       (``runs/clock_tree.rst``, run 11), and the sign-off hold check at FF
   * - R12
     - The macro's Liberty view charges 1.345 pJ per edge on both clock pins, about 5 mW per
       macro at 900 MHz, and the sign-off power figure adds ``power.macro_mw`` on top.
     - low
     - Power is taken on a run-time copy of the macro view without its power tables, with
       ``power.macro_mw`` set to 2.0. This configuration is in place.
     - Sign-off power report showing 24 mW of macro power, and the IR run on that figure. Not
       run yet, because power and IR come after routing.
   * - S1
     - An old message stays at a ring's head while many segments are linked and unlinked
       behind it. The 7-bit segment sequence numbers wrap, and bounds compare the wrong way.
     - high
     - Fixed in the RTL. An unlink renumbers the later segments of the ring, its
       ``next_sequence`` and its waiting bounds one down, and retirement and release raise
       the bounds that fall behind the ring's start (rule 11).
     - ``test=seqwrap``, which passes, and the message and pipeline models
   * - S2
     - A younger request of a ring reads ``scan`` after it has advanced and issues the next row
       before an older request of the same ring has read it, so it can take the older
       request's match.
     - high
     - Fixed. Issue holds a first row behind older requests of the ring whose first-row
       outcome is known, and S4 sends the younger request back to scan when any other older
       request has not yet been through the row (rule 3).
     - ``test=ordering``, pipeline model
   * - S3
     - Requests arrive steadily for one ring. A request of that ring is always between S2 and
       S4, so the squeeze can never work on it, no segment comes back, and all arrivals stop.
     - high
     - Fixed. While an arrival waits, a ring with a request at the queue head can still be
       chosen, and the urgent pass holds that request until a segment is freed or the arrival
       goes in. A ring whose urgent pass freed nothing rests for 64 cycles (rule 12).
     - ``test=squeeze``
   * - S4
     - A ring empties and its sequence restarts, so a request that waits across the emptying
       compares its old snapshot with the new segments and takes a message that arrived after
       it.
     - high
     - Fixed. The ring record keeps a next-sequence counter that survives the ring emptying
       and a disable flush, and only a ``clk`` reset clears it (rule 11).
     - ``test=ordering``
   * - M1
     - Release under an issued request. A request takes the only message of a ring and the
       ring's last segment is released while a second request of the ring is in S2 to S4. The
       second request's S4 then applies a row of a segment that the ring no longer owns.
     - high
     - The release also waits until no request of the ring is at the queue head, admitted or
       in a slot, and a request reaching the queue head cancels a release already chosen
       (rule 6).
     - Message and pipeline models (patch ``release_under_issued_request``). No bench test
       reproduces this trace, so only the models cover it.
   * - M2
     - Sequence wrap. With the squeeze unlinking segments behind an old message at the head,
       the tail's number runs away from the head's, and a later request misses a message that
       is waiting. This is the case of S1 found by the models.
     - high
     - As for S1. The models renumber in the other direction, raising the segments from the
       head to the squeeze destination, which keeps the same consecutive numbering.
     - Message and pipeline models (patches ``no_renumber`` and
       ``wrap_without_renumber``), ``test=seqwrap``
   * - M3
     - Squeeze reading a pending hole. The last request of a ring takes a message in S4, and
       in the same cycle the squeeze starts on the ring. It reads the valid bit before the
       hit's clear has reached the valid map and moves the message, which would then be
       returned twice.
     - high
     - The squeeze starts a pass only after two cycles with no request of the ring admitted
       or in a slot, so every clear from S4 is in the valid map first. The models apply the
       S4 hole bypass to the squeeze instead.
     - Pipeline model (patch ``squeeze_without_hole_bypass``), with the bypass form of the
       fix. No bench test reproduces this trace, so only the model covers it.
   * - W1
     - Squeeze starved under full scan traffic. A pass that started before an arrival began
       waiting is not urgent and got only the read slots that scans leave. With misses of
       ten rows on six other rings offered back to back, the arrival waited over 30,000
       cycles and no segment came back.
     - high
     - Every pass takes every fourth read slot while an arrival waits, not only an urgent
       one. The same case now waits at most 41 cycles.
     - ``test=squeeze`` (the normal pass behind scans, at its end), which failed at 2,073
       cycles against its bound of 2,000 before the fix
   * - W2
     - Bounds raised after a retirement or a release were barely exercised. The runs reached
       these events zero to one times each.
     - medium
     - The rules are built. A directed case now holds three requests of a ring in the queue
       with ``res_ready`` low while the ring's head segment retires, the ring empties, or both,
       with new arrivals racing the event, over 48 rounds. The release raise is shown to
       matter (a copy with the raise one segment off fails). The retire raise is exercised
       but no port-visible result depends on it, because a waiting request's bound cannot lie
       inside a retiring head segment.
     - ``test=ordering`` (the rounds at its end)
   * - W3
     - The admission path predicts from a registered copy of the link entry (row C3). A link
       written at the edge where a wrapping claim sits on the old tail segment leaves the copy
       stale, and a request taken in that cycle would start in the wrong segment.
     - high
     - A link write and any renumber mark the copy stale for one cycle. The renumber part is
       kept though it is believed unreachable, because no request of a ring is admitted while
       the squeeze owns it and a stale tail link has no successor to claim.
     - ``test=ordering`` (the link rounds at its end). A copy of the RTL without the link-write
       term fails it, in 4 of its 96 rounds; a copy without the renumber part passes every
       run. The window is narrow and depends on the allocator's order after a reset.
   * - C1
     - The first whole sign-off run could not read the final netlist. The clock balance
       script names each inserted buffer and its output net alike, and 502 nets shared a name
       with an instance.
     - high
     - ``flow/final_report.tcl`` renames every such net before the netlist is written.
     - Whole ``signoff run`` of ``first_pass_route3`` (``runs/route_pin_access.rst``)
   * - C2
     - The clock tree was balanced on an M5 estimate, but its upper nets were routed on M4 to
       M7 with detours, and one leaf came 35 ps later than built. The latest register was
       390.6 ps after the pin at SS on extracted parasitics, with 132.4 ps of skew.
     - high
     - The upper nets are built on the RC of M6 and M7 and held there in global routing, and
       each clock gate is copied beside its registers so that no tree hangs behind it.
     - ``make check-clock-tree`` on extracted parasitics of the fourth pass: 291.1 ps and
       72.0 ps at SS, 166.7 ps and 44.6 ps at FF (``runs/clock_tree.rst``)
   * - C3
     - Setup missed by 51.4 ps at SS on ``scan/entry_mask``. The link-table read of the
       admission register's segment took a select of 95 loads across the block before the
       successor compare.
     - high
     - The link of the admission register's segment is copied into a register every cycle,
       and the next request predicts from that copy. A stale copy under a claim on a
       segment's last place holds the next request of the ring for one cycle.
     - Bench (34 holds over the twelve runs), the synthesized path (depth 25 to 11), and
       sign-off of the fourth pass, where no path through the link read is among the misses
   * - C4
     - 58 pins exceeded the 0.32 ns max transition at SS once routed, because every repair
       drove slew to the limit on estimated wires.
     - medium
     - Repairs keep 20% margin on slew and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``).
     - Sign-off ``electrical`` on the fourth pass: 22 pins over at SS, all on ``scan_en``
       buffers (58 before), so the margin alone did not close it
   * - C5
     - The scripted timing ECO rerouted the whole block and ran out of memory. Routing only
       the touched nets after an incremental global route still took as much memory (30 GB
       at 20% of the first pass), because the router loads the whole block.
     - medium
     - Unchanged cells are locked in legalization, so 937 nets are touched instead of 2,487.
       The router's memory is not solved, so the ECO runs alone on the machine. A pin left
       without access beside a new cell (DRT-1231) gets its net stripped and the routing is
       started again.
     - ``make -f flow.mk eco`` on the fourth pass (``runs/fourth_pass.rst``, Timing ECO):
       setup and hold met, 84 router shorts left among the untouched wires
   * - C6
     - Clock slew at TT reached 64.6 ps against 60 ps on 7 register clock pins of one squeeze
       write-buffer entry, behind an ICGx4 clock-gate copy that drove 18 registers over a
       group of up to 40 um.
     - medium
     - Clock-gate copies take at most 14 registers within a 32 um half-perimeter
       (``flow/clock_gates.tcl``): 1,015 copies instead of 576.
     - Sign-off ``clocks`` of ``fifth_pass`` passes at TT (``runs/fifth_pass.rst``); skew at
       SS 65.3 ps, 72.0 ps on the fourth pass
   * - C7
     - After the timing ECO, 15 pins missed the 0.32 ns max transition at FF (0.327 ns). They
       hang on a slot-map select line of 75 loads over 20 x 40 um, whose driver switched in
       17 ps: the wire set the slew, and no repair split the net, since nothing limited its
       fanout.
     - medium
     - The flow's constraints set a fanout limit of 30 for the repairs
       (``constraints/umq_flow.sdc``); sign-off sets none. Global placement repaired 748
       fanout violations with it.
     - Sign-off ``electrical`` of ``fifth_pass`` passes at SS, TT and FF
   * - C8
     - ``make signoff`` as first written could not have judged the delivered base: sign-off
       read the synthesized netlist from the timing ECO's folder, which has none, and
       ``make scan-sim`` looked for the chain list beside the ECO's netlist. Found by reading
       the target before its first run.
     - medium
     - The configurations take the flow's folder for synthesis (``flow`` in ``[vars]``), and
       ``make signoff`` gives the scan check the flow's chain list.
     - ``make signoff`` of ``fifth_pass``: both sign-off runs and ``make scan-sim`` on the
       timing ECO's netlist ran and passed
   * - E1
     - The I/O ECO's detailed route, with every untouched net held as special wiring to save
       memory, did not converge: 1,645 marks after two iterations, 1,549 of them only among
       held copies, supply and cell pins, which the router cannot repair.
     - high
     - The I/O ECO routes like the timing ECO (``flow/eco_route.tcl``): the whole block in
       memory under the routing lock, the nets without wires routed, the rest kept unless
       the router must move them, which the stage counts.
     - ``make io-eco`` in ``make signoff`` of ``fifth_pass``: 1,929 marks to 0 in six
       iterations, SIGNOFF PASS of ``signoff/umq_eco.toml`` (``runs/io_eco.rst``)
   * - E2
     - A fanout limit in the I/O ECO's implementation constraints stopped its repair with
       RSZ-3006: the limit asked for buffers ahead of loads that the ECO holds untouched.
     - low
     - The ECO's constraints set no fanout limit; the base's repairs already applied it.
     - ``make io-eco`` on the fourth pass's timing-ECO database: repair and global route
       finished (527 nets to route again)
   * - E3
     - The layout check expected every ``res_*`` pin on the east edge and would have failed
       the ECO revision, which moves them to the west half of the south edge.
     - low
     - ``scripts/check_floorplan.py --eco-pins`` (``make check-layout LAYOUT_EDGES=--eco-pins``)
       checks the ECO's edges and keeps the rest of the west half of the south edge free.
     - ``make test-check-layout``: the ECO's pin check fails on the base's database (97 pins
       off their edge)
   * - E4
     - The ECO's changed-cell goal in ``signoff/umq_eco.toml`` was 4% of the first pass's
       114,374 instances, not of the base that the ECO starts from.
     - low
     - The bound is taken from the base of the run that the ECO is judged on.
     - ``signoff run signoff/umq_eco.toml`` of ``fifth_pass``: 442 against 4,340, goal passed
   * - F1
     - After a DRT-1231 stop, the timing ECO called ``detailed_route`` again in the same
       session. The router keeps its copy of the design between calls, so each round started
       with the stopped round's wires and marks (335, 383, 431 and 484 after the first
       iteration of rounds 1 to 4), and 148 marks were left after 64 iterations.
     - high
     - Every try of an ECO's detailed route is a new session on the ECO's globally routed
       database (``flow/eco_route.tcl``), under ``make``'s loop of at most six tries.
     - Timing ECO of ``seventh_pass``, try ``eco_session``: a new session repeats round 1
       mark for mark and stops on the same pin (``runs/eco_route.rst``)
   * - F2
     - The route stopped with DRT-1231 on D pins of untouched flops whose M2 wire ends on the
       pin at a gcell line, with the pin's access point on the other side of that line. A
       routing box that ends on the line takes in the pin but none of its access points.
       The routed block has 1,935 such nets.
     - high
     - ``flow/eco_pin_points.py`` lists those nets, and they lose their wires ahead of the
       ECO's first try.
     - Timing ECO of ``seventh_pass``, try ``eco_pin_points``: 8,264 marks to 0 in five
       iterations, no stop; I/O ECO of ``seventh_pass``: 9,634 marks
       to 0 in seven iterations, no stop (``runs/eco_route.rst``)
   * - F3
     - The LEF abstracts of both revisions gave ``clk`` and ``ring_clk`` as ``USE SIGNAL``,
       while their Liberty views mark them as clocks, so a top-level tool would not treat
       them as clocks.
     - medium
     - The views session marks both ports as clocks before it writes the abstract, and
       ``make views`` checks the abstract with ``scripts/check_lef_clocks.py``.
     - ``make test-check-lef-clocks`` (fails on an abstract with ``clk`` as ``USE SIGNAL``);
       ``make views`` of ``seventh_pass``: both pins ``USE CLOCK``
       in the abstracts of both revisions
   * - G1
     - Ring 0 holds m0 to m3 after five taken messages, and four long misses of ring 1 delay
       its requests A to E in the admission register. D is guessed to start at m3's place
       and E one place later, on an empty row. E is sent back to ``scan`` and issues row 0 at
       once, because the first-row hold looked only at older requests that had started, and
       S4 counted D as through row 0 from its guessed start. E took m2, which D should take.
     - high
     - A first row also waits while an older request of the ring has a guessed first row not
       yet issued, and S4 counts an older request with an unconfirmed guess as through no
       row (rule 4, ``umq_scan``).
     - ``test=ordering``, phase ``requests_behind_misses`` with the requests one and two
       edges apart (fails on release 1.0 with E's hit on m2)
   * - G2
     - A squeeze pass on ring 1 asks for the read port every cycle, but the scans of rings 2
       to 15 take every slot and no request of ring 1 comes to make it yield. A flush is
       started only from idle, so disabling ring 0 left ``RING_CTRL`` at 2 for over 20,000
       cycles.
     - high
     - A pass also ends once a flush of any ring can start (``flush_waiting`` in
       ``umq_squeeze``).
     - ``test=flush``, phase ``flush_behind_pass`` (fails on release 1.0 after 3,000 cycles
       with ``RING_COUNT`` 200)
   * - G3
     - The squeeze's candidate rule counted the places of a consumed head segment that had
       not yet retired, and holes in the tail segment, where a pass frees nothing. Under one
       arrival and one oldest-first request a cycle over 16 rings, rings were taken at each
       segment crossing and rates fell to 0.99 appends and 0.985 requests per cycle, with
       first-row hits at L = 9 to 11.
     - high
     - A ring with two or more segments is a candidate when the places from ``scan`` to the
       end of its tail segment, less ``count``, reach 32 (``umq_ring_manager``).
     - ``test=squeeze``, phase ``rated_load`` (1.000 appends and requests per cycle and
       every hit at L = 8 at ``CONFIG`` = 32)
   * - G4
     - A ring emptied by oldest-first hits leaves ``scan`` at offset 8 of its head segment
       with 9 holes after it. It was never a candidate and no request moved ``scan``, so it
       kept two segments for good.
     - medium
     - An emptied ring is a candidate while ``scan`` lies ahead of its tail segment, so its
       pass moves ``scan`` on and the head retires.
     - ``test=squeeze``, phase ``emptied_ring`` (``STATUS`` reads 64 free segments and
       1,024 free slots)
   * - G5
     - ``arr_ready``, ``req_ready`` and ``res_valid`` were still high as sampled at the third
       ``clk`` edge after ``rst_n`` fell, while the logic behind them was already in reset,
       so transfers at that edge were lost.
     - medium
     - The three outputs are masked with the synchronized reset (``umq_append``,
       ``umq_result``, ``umq``).
     - ``test=reset_clk``, phase ``reset_under_load``, and the bench's reset monitor in every
       run (low from edge 3)
   * - G6
     - The ECO routes stopped only on DRT-1231, unrouted nets and antennas, and the block's
       route on none of the router's marks, so ``make signoff`` could pass with router marks
       in a delivered database.
     - high
     - Every detailed route of the build (the block's, the timing ECO's and the I/O ECO's)
       fails when its report holds a mark, or when the report does not agree with the
       router's final count in its log (``scripts/route_gate.py``).
     - ``make -f flow.mk test-route-gate`` (fails on a report with three marks, a cut line,
       a missing report and a count that disagrees with the log); run ``eighth_pass``: the
       block's route and the timing ECO's passed it with 0 marks
   * - G7
     - Two clock-gate copies of neighbouring buffer entries got the same group centre. The
       tree builder kept one of the two sinks on that point and left the other's ``CLK``
       unconnected (CTS-0179), so four registers had no clock and the balance script stopped
       with STA-2200.
     - high
     - A copy moves one site east while its point is held by another gate or register, and
       the balance script stops with FLW-0947 on a register that no clock reaches.
     - Run ``eighth_pass``, second attempt: 177 gates, 985 copies, no CTS-0179
   * - G8
     - The timing ECO's incremental global route stopped with GRT-0116 on an overflow of 3 on
       M3 after 267 hold buffers went in.
     - medium
     - The incremental global route may finish with overflow, and the detailed route and its
       gate judge the result.
     - Run ``eighth_pass``, trial from the timing ECO: one try to 0 router marks
   * - G9
     - The I/O ECO's repair stopped with ODB-0373 and, without pin swaps and clones, with
       RSZ-3006. ``res_valid`` now also feeds the credit return and ``res_ready`` a wide cone,
       so nets inside the repair scope reached held cells, and the resizer tried to connect
       held pins and nets.
     - high
     - A port buffer whose inner net reaches other cells gets a stub buffer at its old place,
       so the long wire to the moved pin is a net of its own. A net that reaches a held cell
       is held, and the repair sizes, swaps thresholds and buffers, with no pin swap, clone
       or buffer removal.
     - Trial on run ``eighth_pass``'s base: 11 stubs, every port path met after the repair
       (arrivals +25.0 ps, ``res_ready`` +20.3 ps, outputs +25.1 ps at SS); run
       ``ninth_pass``
   * - G10
     - Four long misses of ring 1 hold the scan slots while request B of ring 0 waits in the
       admission register, and ring 0 is disabled. Request C of ring 0, accepted after the
       write's response, is marked invalid and admitted with an empty first row, but its
       start was still guessed one place after B's claim. S4 found ``scan`` before that place
       and sent C back to ``scan``, where it read ring 0 like a valid request and took the
       message with tag 0 instead of missing.
     - high
     - A request marked invalid takes no guess, so S4 finishes it with a miss on its empty
       first row and never sends it back to ``scan`` (rule 4, ``umq_scan``).
     - ``test=flush``, phase ``request_after_disable`` (fails on release 1.1 with C's hit on
       tag 0; B takes tag 5, C and D miss, and the flush empties ring 0)
