Eighth pass: release 1.1
========================

The eighth pass (``eighth_pass``) is one ``make signoff``, started once and left alone, on a
clean clone of commit 2262168 with an empty build folder (``build/`` a link to a new folder
under ``/var/cache``). It is the first layout of the RTL that mends the five port-visible
faults of release 1.0 (review rows G1 to G5), and the first in which every detailed route fails
its make target on any router mark (row G6). The timing ECO and the I/O ECO route with the new
ECO route of ``runs/eco_route.rst``.

What changed since release 1.0
------------------------------

- ``umq_scan``: a first row also waits while an older request of its ring has a guessed first
  row that is not yet issued, and S4 counts an older request with an unconfirmed guess as
  through no row (G1).
- ``umq_squeeze``: a pass ends once a flush of any ring can start (G2).
- ``umq_ring_manager``: a ring with two or more segments is a squeeze candidate when the
  places from ``scan`` to the end of its tail segment, less ``count``, reach 32, or when it is
  empty and ``scan`` lies ahead of its tail segment (G3, G4).
- ``arr_ready``, ``req_ready`` and ``res_valid`` are masked with the synchronized reset (G5).
- ``scripts/route_gate.py`` after each of the three detailed routes (G6).
- ``flow/clock_gates.tcl``: no clock-gate copy stands on the point of another clock sink
  (below).

The first attempt
-----------------

The same recipe on commit 58f1151, at 17:40 UTC, stopped after 23 minutes in the clock-tree
stage:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin squeeze/write_buffer\[7\].buffer_entry\[1\].entry_data\[10\]$_DFF_P_/CLK.
   ...
   [ERROR STA-2200] get_property object is null.
   Error: cts.tcl, 90 STA-2200

The new RTL moved the placement, and two copies of clock gates, ``icg_copy1`` of
``write_buffer[7].buffer_entry[0]`` and of ``buffer_entry[1]``, got the same group centre
(123.930, 63.180 um), because their registers sit side by side. The tree builder kept one of
the two sinks on that point and left the other's ``CLK`` unconnected, so four registers had no
clock, and the balance script stopped on the first of them. ``flow/clock_gates.tcl`` now moves
a copy one site east while its point is held by another gate or register, and
``flow/clock_balance.tcl`` stops with FLW-0947 naming a register that no clock reaches. The
clock-tree stage was then run alone on the same placement and passed (FLW-0941: 177 gates,
985 copies), and the release run was started again from a new clean clone.

How the run went
----------------

The second attempt started at 18:45 UTC on a new clean clone of commit 2262168. Its stages:

======================  =================  ====================================================
Stage                   Time               Result
======================  =================  ====================================================
Synthesis               4 min              97,936 cells (sign-off's count; 98,775 in 1.0)
Floorplan, placement    16 min
Clock tree              7 min              FLW-0941: 177 gates, 985 copies; no CTS-0179
Global routing          13 min             no overflow; setup -3.0 ps after its repair
Detailed routing        1 h 9 min          43,479, 8,923, 7,602, 234, 9 and 0 marks;
                                           802,221 um, 1,272,190 vias; 34.9 GB at 8 threads;
                                           ``scripts/route_gate.py``: PASS, no router marks
Final                   6 min              fill, extraction, netlist, GDS
Timing ECO              4 min, stopped     before: setup -28.3 ps, hold +4.0 ps; 267 hold
                                           buffers, 599 nets; incremental global route
                                           stopped with GRT-0116 (overflow 3 on M3)
======================  =================  ====================================================

``make signoff`` stopped there at 20:44 UTC. The ECO's global route ends with an overflow that
the detailed route is there to clear, so ``flow/eco.tcl`` now passes ``-allow_congestion`` and
leaves the judgement to the detailed route and its gate. With that fix, the rest of the recipe
was run by hand in the same build, from the timing ECO on (``make -f flow.mk eco`` and then
``make -k -j2 signoff-base signoff-io-eco JOBS=7``, the last two steps of ``make signoff``).
This is a trial, not a release run:

======================  =================  ====================================================
Stage                   Time               Result
======================  =================  ====================================================
Timing ECO              43 min             repair 4 min (setup -28.3 to +11.2 ps, hold +4.0 to
                                           +10.0 ps on the parasitics of unchanged nets);
                                           1,977 nets listed without wires; one try, 9,190,
                                           690, 371, 3, 1, 1 and 0 marks (34 min); gate PASS;
                                           final 5 min
Base sign-off           34 min             **SIGNOFF PASS umq** (28 checks), with the views
                                           (``clk`` and ``ring_clk`` ``USE CLOCK``)
Base own scripts        8 min              scan shift 8 of 8 chains, reset, layout 10 of 10,
                                           clock tree at SS and FF: all pass
I/O ECO                 stopped            repair stopped with ODB-0373 (below)
======================  =================  ====================================================

The I/O ECO's repair stopped in ``repair_timing``:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan/_10169_
   Error: io_eco.tcl, 206 ODB-0373

The repair holds every cell and net outside the paths between the ECO's ports and their
registers. ``res_valid`` now passes an AND with the synchronized reset, and the fanout of
``res_ready`` reaches the scan unit's credit logic through ``res_valid``, so the repair works on
nets beside held ones. After moving the pins, the result outputs read -122.9 ps at SS. A
repair without pin swaps and gate clones was tried once on the same base and stopped too
(RSZ-3006, failed to insert a buffer before the loads of ``scan/net11570``), and is not kept.

The I/O ECO with the scope fix
------------------------------

The repair scope was then closed (review row G9). A port buffer whose inner net reaches other
cells gets a stub buffer at its old place, so that the long wire to the moved pin is a net of
its own, a net that reaches a held cell is held, and ``repair_timing`` runs without pin swaps,
gate clones and buffer removal. The ECO was run again on the same trial base, at commit
b622305 with 7 threads for its route, by hand (``eco/io_eco.tcl``, then the route, report and
GDS steps of ``make io-eco``). Its own figures at SS, on the base's parasitics with Steiner
estimates for the changed nets:

=======================  ==============  ================
Paths                    Pins moved      After repair
=======================  ==============  ================
from ``arr_*``, setup    -38.0 ps        +25.0 ps
from ``res_ready``       -227.5 ps       +20.3 ps
to ``arr_ready, res_*``  -100.7 ps       +25.1 ps
from ``arr_*``, hold FF  +10.6 ps        +10.6 ps
=======================  ==============  ================

Eleven stubs went in, ``repair_design`` inserted 186 buffers on the 97 moved nets, and 568
nets were routed again. The detailed route took one try, 9,855, 635, 323, 2, 2 and 0 marks in
38 minutes, and ``scripts/route_gate.py`` passed. ``make check-eco`` passed (445 instances
changed, 0.41% of the base, and no register, clock gate, macro or clock-tree cell changed).
``signoff run signoff/umq_eco.toml --only slack,clocks,electrical,frozen,goals,antenna,structure``
passed slack (setup +6.5 ps, hold +8.7 ps), clocks, electrical, frozen and structure, and
counted 473 changed cells against the bound. Its goals check failed only because a partial run
measures neither the bench's figures nor the die area. This is no sign-off of the revision.

Figures
-------

Base (``timing_eco``), from ``signoff run signoff/umq.toml --record`` of the trial and the
project's own scripts, against release 1.0 (``sixth_pass``):

=============================  ==========================  ==========================
Figure                         ``sixth_pass``              ``eighth_pass`` (trial)
=============================  ==========================  ==========================
Router marks, all routes       0, 148 (ECO), 0 (I/O ECO)   0, 0, I/O ECO not routed
Setup at SS, ``func``          +4.2 ps                     +10.8 ps
Setup at SS, ``shift``         +809.2 ps                   +812.8 ps
Hold at FF                     +6.4 ps                     +8.7 ps
clk at SS (own check)          293.5 ps, 65.3 ps           291.1 ps, 59.2 ps
clk at FF (own check)          168.3 ps, 37.9 ps           167.2 ps, 34.4 ps
Wire length, vias              815,368 um, 1,286,184       802,221 um, 1,272,886
Standard-cell area             13,666 um2                  13,570 um2
Instances without filler       108,519                     107,969
Synthesized cells              98,775                      97,936
Power at TT, IR drop           38.7 mW, 1.57% (11.0 mV)    38.6 mW, 1.64% (11.5 mV)
Bench                          1.000 appends, 8 entries    1.000 appends, 8 entries
                               a cycle, L = 8, step 1      a cycle, L = 8, step 1
Timing ECO                     1 h 55 min                  43 min
=============================  ==========================  ==========================

The I/O ECO's changed-cell bound in ``signoff/umq_eco.toml`` is now 4,318, which is 4% of this
base's 107,969 instances. The base's layout picture is ``runs/eighth_pass.png``, drawn by
``scripts/gds_picture.py`` from its GDS. The reset check's failing case, which now leaves the flop behind
``ring_out_valid`` open, was run on the trial's netlist (``make test-reset-sim``) and failed as
it must (``UNKNOWN ring_out_valid = x``, ``RESET FAIL 132 unknown samples``).

What was not run or stays open
------------------------------

- No release run has passed. Release 1.1 needs one ``make signoff`` of a commit with the
  fixes above and a working I/O ECO, from a clean clone, started once and left alone.
- The I/O ECO with the scope fix was judged on the trial base by a partial sign-off run only.
- The trial's sign-off is of a build taken on by hand, and its runs/signoff.csv was not kept.
