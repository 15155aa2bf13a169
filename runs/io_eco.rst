I/O ECO: result interface on the south edge
============================================

The next revision of the umq block takes its result interface (the 97 ``res_*`` ports) on the
west half of the south edge instead of the east edge, and in ``func`` the arrival inputs and the
result outputs get 580 ps of outside delay instead of 450 ps. The RTL, the flow and the base
constraints stay as they are. The change is made as an ECO on the base's routed database by
``make io-eco`` (``eco/io_eco.tcl``, then its detailed route under the routing lock), and
its results are the flow variant ``io_eco``. Sign-off reads them through
``signoff/umq_eco.toml``, whose modes use ``eco/umq_func.sdc`` and ``eco/umq_shift.sdc``.

The first try, described in the sections Cause to What failed below, started from the base
database of 19:16 on 22 December (the routed first pass, the
``first_pass_route3`` row of ``index.rst``). The base was rebuilt from a newer RTL while the ECO
ran, so the old one was copied to ``build/ioeco/base`` and the ECO was run with
``IO_ECO_BASE=build/ioeco/base``.

Cause
-----

On the base layout with the ECO's constraints and the base's extracted parasitics, the eco
script's own timing (scan enable free, both corners in one session) gave these worst slacks
before anything was changed, and after the pins and their port buffers were moved:

=======================  ===========  ==============  ================
Paths                    Corner       Base layout     Pins moved
=======================  ===========  ==============  ================
from ``arr_*``, setup    SS           -40.8 ps        -40.8 ps
from ``res_ready``       SS           -7.9 ps         -178.8 ps
to ``arr_ready, res_*``  SS           +276.0 ps       -23.8 ps
from ``arr_*``, hold     FF           +12.0 ps        +12.0 ps
=======================  ===========  ==============  ================

The 130 ps of extra arrival budget alone broke the arrival paths into ``append``
(``append/arr_ready``, ``append/arrival[*]``). Moving the pins put about 180 um of wire
between the result logic, which sits at the east edge, and the new pins. The output paths have
room for it once it is buffered, but ``res_ready`` feeds registers in ``scan`` and ``result``
(``scan/credits[3]``, ``result/res_tag[*]``) that had little slack left.

Fix
---

``eco/io_eco.tcl`` places the result pins on M5 in port order, four tracks apart, from
x = 77.676 um to 96.108 um on the south edge, which ends 5 um west of the middle and so keeps
clear of ``clk`` (101.664 um) and the other south pins east of it. Each result port's buffer
from the flow is moved to the row below its pin, so that the long wire runs inside the block.

The repair may change only the cells between the ECO's ports and their registers (1,332 cells
found by ``get_fanout`` and ``get_fanin``). Every other cell and net, and every cell with a pin
on a clock net (the tree, the registers and the register files), is held with dont_touch during
the repair. Unchanged nets keep the base's extracted parasitics, and the changed ones are
estimated on their Steiner trees. ``repair_design`` found 98 slew violations on the new long
nets and inserted 188 buffers and resized 96 cells. ``repair_timing -setup`` with a 20 ps
margin inserted 13 buffers, resized 75 cells (32 up, 43 to a faster Vt), swapped pins on 4 and
cloned 4. Hold was not repaired, because the moved pins only lengthen their paths. The script's
own figures after the repair, on those mixed parasitics:

=======================  ===========  ==============
Paths                    Corner       After repair
=======================  ===========  ==============
from ``arr_*``, setup    SS           +22.7 ps
from ``res_ready``       SS           +22.8 ps
to ``arr_ready, res_*``  SS           +159.7 ps
from ``arr_*``, hold     FF           +12.0 ps
to ``arr_ready, res_*``  FF, hold     +91.8 ps
=======================  ===========  ==============

The worst setup slack of the whole block stays at -51.4 ps, on the ``scan/entry_mask`` paths
that the base already missed and that lie outside the repair scope.

Legalization ran with every unchanged cell locked and moved the new and resized cells by at
most 8.1 um. Every net whose connections, cells, places or pins changed, 553 in all, lost its
wires and was routed again by incremental global routing.

The detailed router holds every routed net of the block in its workers. On the ECO's first try
it passed 30 GB a fifth of the way through its first iteration and was stopped. The route
script therefore copies the wires of each untouched net (107,516 nets, all but those with a
non-default rule) into special wiring for the route, which the router takes as fixed shapes,
and removes the copies afterwards.

Results
-------

The ECO is not finished. Detailed routing of the held layout ran within the memory limit (26.8
GB at four threads), but it did not converge, and it was stopped after its second iteration,
at 1 h 21 min. No ``6_final`` database, GDS or SPEF of ``io_eco`` exists, so sign-off and the
final wire statistics could not be run on it.

=======================================  ==========================  ==========================
Figure                                   Base                        ECO
=======================================  ==========================  ==========================
Instances without filler                 114,374                     114,579
Added, removed                           n/a                         205, 0
Resized, moved                           n/a                         123, 130 (0.37% changed)
Clock, register or macro cells changed   n/a                         none
Nets routed again                        n/a                         553
Router marks after iterations 0 and 1    0 (base route)              2,584 and 1,645
=======================================  ==========================  ==========================

The instance counts are from ``scripts/eco_changes.py``, run by hand on the ECO's globally
routed database (``5_1_io_eco_grt.odb``), because ``make check-eco`` reads the ECO's
``6_final.odb``. Both checks passed there. The script failed, as it must, on the two bad inputs
of ``make test-check-eco`` (one clock buffer moved, and 8.08% of the cells moved).

Wire length by layer and vias by cut layer of the base, from ``eco/route_stats.py``, agree
with the detailed router's own summary of the base route to the micron and the via. The ECO's
columns hold only what the router reported for the 553 rerouted nets after its first
iteration, with violations still open. No via of either route has more than one cut.

=======  ==================  ==============  =========  ==============
Layer    Base wire (um)      ECO nets (um)   Cut        Base vias
=======  ==================  ==============  =========  ==============
M2       149,243             2,071           V1         365,568
M3       279,316             4,364           V2         677,709
M4       212,359             8,148           V3         210,743
M5       96,191              7,531           V4         48,708
M6       86,328              4,924           V5         17,749
M7       13,327              450             V6         2,164
Total    836,764             27,491          all        1,322,641
=======  ==================  ==============  =========  ==============

The rerouted nets had 20,132 vias after the first iteration.

Of the 1,645 marks left after the second iteration, 96 involve a rerouted net (mostly shorts
and end-of-line keep-outs on M2 and M3). The other 1,549 lie only between held copies, the
supply nets and cell pins, although the same wires were clean in the base route. They come
from the way the nets are held, and the router cannot repair them, because every shape
involved is fixed.

What failed or went unchecked
-----------------------------

- The detailed route did not converge (see above), so the ECO has no routed database. The
  figures after the repair are the script's own, on the base's extracted parasitics with
  Steiner estimates for the 553 changed nets, not sign-off's.
- ``signoff run signoff/umq_eco.toml --only timing`` was not run, because its database does
  not exist. Timing at SS and FF in ``func`` and ``shift`` on extracted parasitics is therefore
  unchecked. ``signoff validate signoff/umq_eco.toml`` passed.
- The held copies of the untouched nets need either matching router rules or a scratch route
  from the DEF, as ``signoff help closing`` describes, before the route can converge. That is open.
- The first route of the whole layout, with no nets held, was stopped by the memory watch at
  30 GB, 20% into its first iteration. Three later tries were ended from outside by SIGTERM,
  two while waiting for the routing lock and one 30 minutes into its route, and had to be
  started again.
- Hold was not repaired. The arrival hold slack at FF stays at +12.0 ps on the script's
  figures, and the pre-existing hold miss of the ``scan_in`` paths (-12.7 ps) is outside the
  repair scope, as is the base's setup miss on ``scan/entry_mask`` (-51.4 ps).
- ``make check-layout`` (``scripts/check_floorplan.py``) still expects ``res_*`` on the east
  edge and will fail on the ECO's pins. It was not run on the ECO.
- The base has since been rebuilt from a newer RTL, so ``make io-eco`` with the default
  ``IO_ECO_BASE`` now starts from a different database, and ``signoff/umq_eco.toml`` points its
  netlist and its ``[frozen]`` start at that new base unless ``-D base=build/ioeco/base`` is
  given.

Second try: the route of the timing ECO
---------------------------------------

The held copies were dropped. The ECO's route script (``eco/io_eco_route.tcl`` at the time, now
merged into ``flow/eco_route.tcl``) now calls the detailed route stage that
the timing ECO uses (``flow/eco_route.tcl``): the whole block in memory under the routing
lock, the nets without wires routed, every other net kept unless the router must move it, a
DRT-1231 retry, and a count of the nets whose wires the router changed. The second try ran on
the fourth pass's timing-ECO database (``timing_eco (4th)`` in ``index.rst``), the base that
``make signoff`` now hands to the I/O ECO.

- Its first start stopped in the repair with RSZ-3006 (a buffer ahead of loads of
  ``net12917`` could not be inserted). The ECO's implementation constraints had been given the
  base flow's new fanout limit of 30, and the limit asked for buffers ahead of loads that the
  ECO holds untouched. The limit was taken out of ``eco/umq_flow.sdc`` (review row E2).
- Started again, the script's own figures at SS before and after the repair, on the base's
  extracted parasitics with Steiner estimates for the changed nets:

  =======================  ==============  ================
  Paths                    Pins moved      After repair
  =======================  ==============  ================
  from ``arr_*``, setup    +32.5 ps        +32.5 ps
  from ``res_ready``       -194.2 ps       +31.9 ps
  to ``arr_ready, res_*``  -29.6 ps        +147.1 ps
  from ``arr_*``, hold FF  +7.7 ps         +7.7 ps
  =======================  ==============  ================

  527 nets lost their wires and were routed again by incremental global routing.
- The detailed route's first iteration took 20 minutes at six threads, up to 31 GB, and left
  1,882 marks (the timing ECO's first iteration left 752 to 836). The run was stopped there, so
  that the fifth pass could take the routing lock; whether this route converges is shown by the
  I/O ECO inside ``make signoff`` of the fifth pass (``runs/fifth_pass.rst``).

Third try: inside ``make signoff`` of the fifth pass
----------------------------------------------------

The delivered ECO revision. ``make io-eco`` ran inside the fifth pass's ``make signoff``
(``runs/fifth_pass.rst``) on the base of that run, the timing ECO's final database, with the
scripts of commit f597ea7 (the route stage's log line of e4e1a8f aside). Its detailed route
waited for the routing lock until the base's sign-off run had ended.

- Repair and global routing: the script's figures after the repair at SS were all met (the
  outputs +304.8 ps at FF); 531 nets lost their wires.
- Detailed routing converged: 1,929, 89, 51, 7, 7 and 0 marks over six iterations, with no
  DRT-1231 stop.
- ``signoff run signoff/umq_eco.toml``: **SIGNOFF PASS**, 29 checks passed (antenna, rebuilt,
  levels, faults and record not applicable). Its ``frozen`` check kept the clock tree, the
  logic and the outline of the base.

=======================================  ==========================  ==========================
Figure                                   Base (``timing_eco``)       ECO (``io_eco``)
=======================================  ==========================  ==========================
Setup at SS, ``func`` / ``shift``        +4.2 ps / met               +4.2 ps / +806.0 ps
Hold at FF, ``func`` and ``shift``       +6.4 ps                     +5.1 ps
Added, removed (sign-off)                n/a                         195, 0
Resized, moved (sign-off)                n/a                         123, 124 (442 in all,
                                                                     against at most 4,340)
Nets rerouted (sign-off)                 n/a                         558
Changed share (``make check-eco``)       n/a                         414 instances, 0.38%
clk insertion, skew at SS (own check)    293.5 ps, 65.3 ps           295.7 ps, 65.8 ps
clk insertion, skew at FF (own check)    168.3 ps, 37.9 ps           170.0 ps, 38.4 ps
Power at TT, IR drop                     38.7 mW                     38.8 mW, 1.57% (11.0 mV)
Standard-cell area                       13,666 um2                  13,718 um2
=======================================  ==========================  ==========================

``make check-eco`` counts instances without filler by name, master, place and orientation;
sign-off's ``frozen`` figures count differently and give 442. Both are under 4%.

Wire length by layer and vias by cut layer before and after, from ``eco/route_stats.py`` on
both final databases (``make io-eco-route-stats``), as the reference chapter "Cleaning Up
Routed Nets & Analyzing Results" describes in its sections on wire-length and via statistics.
No via of either route has more than one cut.

=======  ==============  ==============  =====  ==============  ==============
Layer    Base wire (um)  ECO wire (um)   Cut    Base vias       ECO vias
=======  ==============  ==============  =====  ==============  ==============
M2       147,131.6       148,867.5       V1     354,584         354,974
M3       278,977.7       281,694.5       V2     663,570         665,575
M4       208,184.0       212,615.6       V3     203,271         205,014
M5       84,643.1        89,880.7        V4     43,594          44,801
M6       83,424.4        86,396.0        V5     17,715          18,283
M7       13,007.0        13,155.5        V6     3,450           3,513
Total    815,367.7       832,609.7       all    1,286,184       1,292,160
=======  ==============  ==============  =====  ==============  ==============

The ECO adds 17,242 um of wire (2.1%), most of it on M4 and M5, where the 97 result nets run
from the east side to the new pins, and 5,976 vias (0.5%).

The project's own scripts on the ECO revision, in the same run: ``make check-eco`` (above),
``make scan-sim`` (8 of 8 chains), ``make reset-sim`` (pass), ``make check-layout
LAYOUT_EDGES=--eco-pins`` (result pins on the west half of the south edge, nothing else there)
and ``make check-clock-tree`` with the ECO's SPEF (above) all passed. The worst setup and hold
paths of each mode are in ``runs/io_eco_paths.txt``.

What went unchecked: the ECO's hold at FF was not repaired by the ECO (it needed none: +5.1 ps);
the base's rows of this table come from the base's sign-off run of the same ``make signoff``.
