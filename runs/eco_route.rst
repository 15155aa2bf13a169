Timing ECO route: why the router kept 148 marks, and the fix
==============================================================

Release 1.0 delivered the timing ECO's final database as the base, although the ECO's own
detailed router reported 148 marks in it (``6_0_eco_drc.rpt`` of runs ``fifth_pass`` and
``sixth_pass``). Sign-off's routing, DRC and LVS checks passed that database, but a database
whose router calls it dirty is not handed on. The same route stopped three times with DRT-1231
and took 1 h 55 min of the 5 h 23 min of ``make signoff``. This record gives the cause, the
fix and the runs that show it.

Runs
----

``seventh_pass`` rebuilt the base from the sources of commit 054c466 (the release 1.0 flow) at
8 threads, up to its final database, on an empty build folder. It repeated ``sixth_pass``
step for step: the detailed route went from 43,045 to 0 violations in eight iterations (1 h
0 min, 33.7 GB), and the timing ECO's repair found setup -1.8 ps and hold +3.9 ps, resized 6
cells, inserted 178 hold buffers and took the wires off 377 nets. The tries of the timing ECO
below all start from that database.

======================  ================================================  ===================
Try                     Route                                             Result
======================  ================================================  ===================
``eco_session``         one new session on the ECO's globally routed      335 and 49 marks,
                        database, the 377 nets without wires              then DRT-1231 in
                                                                          iteration 2
``eco_pin_points``      the same, with the 1,935 nets of                  8,264, 677, 283, 4
                        ``flow/eco_pin_points.py`` also without wires     and 0 marks; no stop
======================  ================================================  ===================

Release 1.0's marks
-------------------

A rebuild of commit 054c466 (one ``make signoff`` from a clean clone) repeated ``sixth_pass``
and kept the same 148 marks in ``6_0_eco_drc.rpt``:

=========================================================  =====  ======  ==========================
Class                                                      Count  Layers  Objects
=========================================================  =====  ======  ==========================
Metal spacing, clock net with the non-default rule to      93     M1, M2  51 on M2, 42 on M1
supply
Short                                                      29     M2      26 signal to signal, 3
                                                                          clock to signal; 27 on a
                                                                          net that the repair made
End of line                                                13     M2      signal nets
Other spacing                                              13             9 signal to supply, 4
                                                                          signal to signal
=========================================================  =====  ======  ==========================

Cause 1: a second route in the same session
-------------------------------------------

The release 1.0 stage caught DRT-1231, took the wires off the named net and called
``detailed_route`` again in the same OpenROAD session. The router keeps its own copy of the
design between calls. On the second call it only applies the database's changes to that copy
(``TritonRoute::initDesign`` calls ``updateDesign`` when the design exists), so the wires and
violations of the stopped round are still in it. The counts of ``sixth_pass`` show this. Each
round began about 48 marks above the one before, which is the 49 that each stopped round left:

=====  =====================  =====================  ===========================================
Round  After iteration 0      After iteration 1      End
=====  =====================  =====================  ===========================================
1      335                    49                     DRT-1231 on ``buffer_count[15]$_SDFF_PP0_/D``
2      383                    97                     DRT-1231 on ``...buffer_entry[1].entry_data[3]/D``
3      431                    149                    DRT-1231 on ``...buffer_entry[0].entry_data[6]/D``
4      484                    n/a                    148 after 64 iterations, flat at the end
=====  =====================  =====================  ===========================================

The try ``eco_session`` ran the route in a new session on the database that the repair wrote.
It gave round 1 again, mark for mark, which shows that a new session starts clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 335.
   [INFO DRT-0199]   Number of violations = 49.
   [ERROR DRT-1231] Pin squeeze/buffer_count\[15\]$_SDFF_PP0_/D does not have access point

Cause 2: DRT-1231 on nets that the ECO did not touch
----------------------------------------------------

The three pins that stopped the router belong to three ``SDFHx1_ASAP7_75t_L`` flops of the
squeeze unit's write buffers, at the same place in three rows (x = 100.602 um, mirrored, beside
the tap column at 101.952 um). Two of the three have no new or moved cell beside them, so the
placement of the hold buffers is not the cause. Their D pins have an M2 shape from x = 100.886
to 101.038 um, and the router's access point for it is at x = 100.917 um. In the routed block,
each of the three nets has an M2 wire that ends on the pin at x = 100.890 um, which is a gcell
line (the gcells are 0.570 um wide):

.. code-block:: text

   squeeze/_02062_ (buffer_count[15]/D): pin M2 100.886 to 101.038, access point 100.917
     M2 wire 100.692 to 100.890, M2 wire 100.881 to 100.917, path point at 100.890
   gcell lines: 100.320, 100.890, 101.460

The detailed router works in boxes of whole gcells, and each box takes in every pin that a wire
of its net reaches inside the box. A box that ends on the line at 100.890 um takes in the pin
through the wire's end, but not its access point, and the router then stops with DRT-1231
(``FlexDRWorker::initNet_term_helper``). Such a point is where an earlier route split an M2 wire
at a box's edge. No box with work in it ended on such a line in the block's own route, but one
did in the ECO's iteration 2.

``flow/eco_pin_points.py`` lists every net whose wire has a point on one of its pins with a
gcell line between that point and the pin's access point. The routed block has 1,935 such nets
(7,589 pins), and the list holds each of the three.

Why the ECO changes anything
----------------------------

The ECO repairs to 10 ps of setup and hold margin on the extracted parasitics, the same hold
margin as the flow (``HOLD_SLACK_MARGIN``). The flow met that margin at global routing (hold
+10.0 ps, setup +15.0 ps on global-routing parasitics), and extraction reads about 6 ps less
hold and 17 ps less setup. Hold at +3.9 ps therefore leaves 178 endpoints under the margin. The
margin stays, because the top level reads hold inside the block a few picoseconds worse than
the block alone.

Fix
---

- The ECO's route is a stage of its own (``flow/eco_route.tcl``). Every try is a new session on
  the ECO's globally routed database (``6_0_eco_grt.odb``), and a stop adds its net to the list
  for the next try, at most six tries (``ECO_ROUTE_TRIES``).
- Before the first try, the nets of ``flow/eco_pin_points.py`` lose their wires too, so that no
  kept wire can bring a box a pin without its access point. A wire that the route itself makes
  still can, and a stop then goes to the next try.
- When the repair changes nothing, the ECO copies the routed block through and skips the route.
- The I/O ECO uses the same route stage.

The clock's non-default rule stays as it is: no mark between a clock net and the supply is
left to judge.

Results
-------

The timing ECO of ``seventh_pass`` with the fix (try ``eco_pin_points``) routed in one try:

.. code-block:: text

   [INFO FLW-0986] Listed nets without wires: 1935
   [INFO DRT-0199]   Number of violations = 8264.
   [INFO DRT-0199]   Number of violations = 677.
   [INFO DRT-0199]   Number of violations = 283.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Took 1655 seconds: detailed_route ...

The I/O ECO, rebuilt on that base with the same route stage, also routed in one try: its repair
changed the same 442 cells as in release 1.0 and took the wires off 531 nets, and
``flow/eco_pin_points.py`` listed 1,856 more.

.. code-block:: text

   [INFO FLW-0986] Listed nets without wires: 1856
   [INFO DRT-0199]   Number of violations = 9634.
   [INFO DRT-0199]   Number of violations = 685.
   [INFO DRT-0199]   Number of violations = 280.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Took 1750 seconds: detailed_route ...

Both route reports (``6_0_eco_route_drc.rpt`` and ``io_eco_route_drc.rpt``) are empty, and
``make -f flow.mk route-marks`` counts 0 marks in each.

The base's instance count is the same as in release 1.0 (108,519 without filler), so the I/O
ECO's changed-cell bound in ``signoff/umq_eco.toml`` stays 4,340 (review row E4).

Figures are from ``signoff run signoff/umq.toml --only slack,clocks,electrical,parasitics,
corners,placement,routing,antenna`` on the ECO's final database (SIGNOFF PARTIAL, all 7 run
checks passed) and the project's own scripts (``make scan-sim``, ``make reset-sim``,
``make check-layout`` and ``make check-clock-tree``, all passed). The I/O ECO's sign-off run
added ``frozen`` and ``goals``: ``frozen`` passed, and ``goals`` stopped on the bench figures,
which a run without ``bench`` does not measure. Release 1.0's figures are from ``sixth_pass``.

=============================  ==================  ==================  ==================  ==================
Figure                         Base, 1.0           Base, fix           I/O ECO, 1.0        I/O ECO, fix
=============================  ==================  ==================  ==================  ==================
Router marks                   148                 0                   0                   0
DRT-1231 stops                 3                   0                   0                   0
Nets without wires at route    377, then 1 a stop  377 and 1,935       531                 531 and 1,856
Route iterations               2, 2, 2 and 64      5                   6                   7
Setup at SS, ``func``          +4.2 ps             +3.6 ps             +4.2 ps             +3.8 ps
Setup at SS, ``shift``         +809.2 ps           +809.3 ps           +806.0 ps           +808.1 ps
Hold at FF                     +6.4 ps             +6.1 ps             +5.1 ps             +5.8 ps
clk insertion, skew at SS      293.5 ps, 65.3 ps   293.7 ps, 65.5 ps   295.7 ps, 65.8 ps   294.0 ps, 65.6 ps
clk insertion, skew at FF      168.3 ps, 37.9 ps   168.4 ps, 38.1 ps   170.0 ps, 38.4 ps   168.6 ps, 38.2 ps
Wire length                    815,368 um          815,354 um          832,610 um          832,596 um
Vias                           1,286,184           1,285,522           1,292,160           1,291,418
Instances without filler       108,519             108,519             108,714             108,714
Changed cells (sign-off)       n/a                 n/a                 442                 442
Changed share (check-eco)      n/a                 n/a                 0.38%               0.38%
Nets rerouted (sign-off)       n/a                 n/a                 558                 1,202
Standard-cell area             13,666 um2          13,666 um2          13,718 um2          13,718 um2
=============================  ==================  ==================  ==================  ==================

Setup in ``func`` is 0.6 ps lower on the base and hold 0.3 ps lower, with the 1,935 rerouted
nets. Both stay above zero, and the ECO's margins are unchanged. The worst setup and hold paths of
each mode are in ``runs/seventh_pass_paths.txt`` and ``runs/seventh_pass_io_eco_paths.txt``.

Stage times
-----------

At the pinned 8 threads. ``seventh_pass`` ran its stages by hand, one ``make`` target after
another, so the times of sign-off and the own scripts are not those of ``make signoff``.

=======================  ===============  ===================  ==========================================
Stage                    ``sixth_pass``   ``seventh_pass``     Note
=======================  ===============  ===================  ==========================================
Synthesis                3 min            4 min                repeated ``sixth_pass``
Floorplan, placement     12 min           14 min
Clock tree               6 min            7 min
Global routing           11 min           12 min
Detailed routing         1 h 0 min        1 h 1 min            33.7 GB
Final                    5 min            5 min
Timing ECO               1 h 55 min       36 min               repair 4 min, net list 0.5 min, route
                                                               session 29 min (33.0 GB), final 4.5 min
I/O ECO                  1 h 6 min        40 min               repair 6 min, route session 31 min
                                                               (33.4 GB), final 3 min; 1.0 waited for
                                                               the routing lock
=======================  ===============  ===================  ==========================================

From these stage times, one ``make signoff`` at this commit would take about 4 h instead of
5 h 23 min. That is an estimate, not a run.

What was not run
----------------

- The run that releases 1.1, one ``make signoff`` of the release commit from a clean clone,
  was not made. ``seventh_pass`` had no whole ``signoff run`` of either revision: DRC, LVS,
  power, IR drop, the RTL comparison, the function checks and ``record`` were not run on it.
- After the stop of ``eco_session``, the stage ended instead of starting a second try,
  because it read the pin from the error's own text, which carries only ``DRT-1231``. The stage
  now reads the router's log, as the release 1.0 stage did. No run since has stopped, so the
  second-try path has not run.
- The release 1.0 stage was run again on ``seventh_pass``'s base (run ``eco_release_1_0``),
  to class each of its marks against the database and the GDS with
  ``make -f flow.mk route-marks``. It repeated rounds 1 to 3 and the start of round 4 to the
  mark (335 and 49, 383 and 97, 431 and 149, then 484, with DRT-1231 on the same three pins),
  and was stopped in round 4's second iteration to free the machine. The 148 marks
  were therefore not classed against the database or the GDS, and the table of release 1.0's
  marks above is the rebuild's count, without the shapes behind each short.
