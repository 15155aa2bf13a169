Runs
====

One row per run that decided something. WNS and TNS are setup figures at SS, in the ``func``
mode at placement and with the flow's own constraints (``scan_en`` free) from the clock tree
on, with placement parasitics until global routing and global-routing parasitics after it.
Hold is after the flow's repair with its 10 ps margin. DRC is the detailed router's count.
Area is the standard-cell area without taps and fill.

=====================  =================  ========  ========  =======  ========  =======  ==========  ======================
Run                    Stage              WNS (ps)  TNS (ns)  Hold     Overflow  DRC      Area (um2)  Record
=====================  =================  ========  ========  =======  ========  =======  ==========  ======================
first_placement        placement          -245.4    -321.4    n/a      n/a       n/a      13,449      first_placement.rst
placement_rings16      placement          +8.2      0         n/a      n/a       n/a      12,758      placement_rings16.rst
frozen_placement       placement          +1.0      0         n/a      n/a       n/a      12,782      clock_tree.rst
clock_tree 1 to 5      clock tree         record    record    record   n/a       n/a      record      clock_tree.rst
first_pass_route1      detailed route     -29.1     -1.6      met      0         stopped  n/a         route_pin_access.rst
first_pass_route2      detailed route     -7.5      -0.15     met      0         8,709    13,867      route_pin_access.rst
first_pass_route3      sign-off           -51.4     -1.15     -12.7    0         0        14,077      route_pin_access.rst
clock_tree 10, 11      global route       record    record    n/a      0         n/a      n/a         clock_tree.rst
timing_eco             detailed route     +5.1      0         +10.0    0         stopped  n/a         route_pin_access.rst
fourth_pass            sign-off           -11.3     -0.02     +0.4     0         0        13,380      fourth_pass.rst
timing_eco (4th)       sign-off, partial  +13.7     0         +7.6     n/a       84       n/a         fourth_pass.rst
io_eco (1st)           global route       n/a       n/a       n/a      0         stopped  n/a         io_eco.rst
io_eco (2nd)           detailed route     n/a       n/a       n/a      0         stopped  n/a         io_eco.rst
fifth_pass             detailed route     -1.8      -0.003    +3.9     0         0        n/a         fifth_pass.rst
timing_eco (5th)       sign-off           +4.2      0         +6.4     n/a       148      13,666      fifth_pass.rst
io_eco (5th)           sign-off           +4.2      0         +5.1     n/a       0        13,718      io_eco.rst
sixth_pass             detailed route     -1.8      -0.003    +3.9     0         0        n/a         sixth_pass.rst
timing_eco (6th)       sign-off           +4.2      0         +6.4     n/a       148      13,666      sixth_pass.rst
io_eco (6th)           sign-off           +4.2      0         +5.1     n/a       0        13,718      sixth_pass.rst
seventh_pass           detailed route     -1.8      -0.003    +3.9     0         0        n/a         eco_route.rst
eco_session (7th)      detailed route     n/a       n/a       n/a      n/a       stopped  n/a         eco_route.rst
timing_eco (7th)       sign-off, partial  +3.6      0         +6.1     n/a       0        13,666      eco_route.rst
io_eco (7th)           sign-off, partial  +3.8      0         +5.8     n/a       0        13,718      eco_route.rst
eco_release_1_0 (7th)  detailed route     n/a       n/a       n/a      n/a       stopped  n/a         eco_route.rst
eighth_pass (1st)      clock tree         n/a       n/a       n/a      n/a       n/a      n/a         eighth_pass.rst
eighth_pass            detailed route     -3.0      -0.026    +10.0    0         0        n/a         eighth_pass.rst
timing_eco (8th)       sign-off           +10.8     0         +8.7     n/a       0        13,570      eighth_pass.rst
io_eco (8th)           repair             n/a       n/a       n/a      n/a       n/a      n/a         eighth_pass.rst
io_eco (8th, fixed)    partial sign-off   +6.5      0         +8.7     n/a       0        n/a         eighth_pass.rst
ninth_pass             detailed route     -3.0      -0.026    +10.0    0         0        n/a         ninth_pass.rst
timing_eco (9th)       sign-off           +10.8     0         +8.7     n/a       0        13,570      ninth_pass.rst
io_eco (9th)           sign-off           +6.5      0         +8.7     n/a       0        13,623      ninth_pass.rst
tenth_pass             detailed route     -0.8      -0.002    +10.0    0         0        n/a         tenth_pass.rst
timing_eco (10th)      sign-off           +4.3      0         +6.7     n/a       0        13,564      tenth_pass.rst
io_eco (10th)          sign-off           +4.2      0         +7.4     n/a       0        13,618      tenth_pass.rst
=====================  =================  ========  ========  =======  ========  =======  ==========  ======================

``frozen_placement`` is the placement on the frozen outline (50.0% utilization).
``first_pass_route1`` stopped in the first iteration of detailed routing with DRT-0255 at four
macros. ``first_pass_route2`` is the same flow with the macros set off the M5 tracks; its
detailed routing stopped after the fourth iteration with DRT-0206 (the count shown), and the figures of
that row are from its global-routing database. ``first_pass_route3`` is the third
pass, with the register files set on their tracks: it routed clean, and its row gives the
figures of the whole ``signoff run`` on extracted parasitics (setup at SS in ``func``, hold at
FF). The README's figures once came from it, made from the RTL of commit d8c3619. The
``clock_tree`` runs 10 and 11 rebuild the tree on its placement and are judged by the clock
check, without timing repair. ``timing_eco`` is the scripted ECO on its routed database: its
figures are the repair's reading on extracted parasitics in memory, and its detailed routing
was stopped at the memory limit. ``fourth_pass`` carries the closure fixes; its row gives
the figures of a ``signoff run`` of every check but ``rtl`` and ``record`` on extracted
parasitics. ``timing_eco (4th)`` is the timing ECO on it, judged by sign-off's slack,
electrical, clocks, routing, parasitics, drc, lvs and placement checks; its DRC column is the
router's count, which the kit's deck did not confirm. ``io_eco (1st)`` is the I/O ECO tried
on the routed database of ``first_pass_route3``; its detailed routing was stopped.
``io_eco (2nd)`` is the I/O ECO on the fourth pass's timing-ECO database with the timing ECO's
route; it was stopped after the first iteration of detailed routing to free the routing lock.
``fifth_pass`` is ``make signoff`` from a clean checkout; its row gives the flow's figures on
the routed database before the timing ECO. ``timing_eco (5th)`` is the delivered base, judged
by a whole ``signoff run``; its DRC column is the router's count after the ECO, which the kit's
deck did not confirm. ``io_eco (5th)`` is the delivered ECO revision, judged by a whole
``signoff run`` of ``signoff/umq_eco.toml`` (SIGNOFF PASS).
``sixth_pass`` is one ``make signoff`` of commit d5a344b from a clean clone, started once and
left alone; its three rows give the same kinds of figures as the fifth pass's rows, and equal
them. The README's figures for release 1.0 come from it.
``seventh_pass`` rebuilt the base from the release 1.0 flow up to its final database and
repeated ``sixth_pass``. ``eco_session`` is its timing ECO routed in one new session without
the rerouted net list; it stopped with DRT-1231 in the third iteration, as the first round of
release 1.0 had. ``timing_eco (7th)`` and ``io_eco (7th)`` are both ECOs with the new route,
judged by sign-off's slack, clocks, electrical, parasitics, corners, placement and routing
checks only; their DRC column is the ECO router's own count. ``eco_release_1_0`` is the release
1.0 ECO stage run again on the same base; it repeated that stage's first three rounds and was
stopped in the fourth.
``eighth_pass`` is the first layout of the RTL with the mends of review rows G1 to G5. Its first
attempt stopped in the clock-tree stage, and its row gives the second attempt's figures at
global routing (WNS, TNS and hold) and after detailed routing. That attempt stopped in the
timing ECO's global route, and ``timing_eco (8th)`` is the same build taken on from there by
hand with the fix, judged by a whole ``signoff run`` (SIGNOFF PASS). ``io_eco (8th)`` stopped in
its repair, and ``io_eco (8th, fixed)`` is the same ECO with the scope of review row G9, on the
same base, judged by sign-off's slack, clocks, electrical, frozen and structure checks only.
``ninth_pass`` is one ``make signoff`` of commit b622305 (tag ``v1.1``) from a clean clone,
started once and left alone. Its base rows equal the eighth pass's, ``timing_eco (9th)`` and
``io_eco (9th)`` are each judged by a whole ``signoff run`` (SIGNOFF PASS).
``tenth_pass`` is one ``make signoff`` of commit 3474a1d (tag ``v1.2``) from a clean clone,
started once and left alone, on the RTL with the mend of review row G10. Its first row gives
the figures at global routing after repair and after detailed routing, ``timing_eco (10th)``
and ``io_eco (10th)`` are each judged by a whole ``signoff run`` (SIGNOFF PASS), and the
README's figures and runs/signoff.csv come from it.
