Ninth pass: release 1.1
=======================

The ninth pass (``ninth_pass``) is one ``make signoff``, started once and left alone, on a
clean clone of commit b622305 (tag ``v1.1``) with an empty build folder (``build/`` a link to a
new folder under ``/var/cache``). No file of the checkout changed while it ran, and nothing was
started by hand. It is the release run of the mended RTL (review rows G1 to G5), with the route
gate of row G6, the flow fixes of rows G7 and G8 that run ``eighth_pass`` found, and the I/O
ECO's closed repair scope of row G9.

Commit b622305 holds the implementation sources of the eighth pass's trial (commit ce29ff9)
and, besides, the I/O ECO's new scope and the changed-cell bound of 4,318. The base stages read
the same sources as that trial, so the run also shows whether the flow repeats at its pinned
thread count (8).

How the run went
----------------

Started at 23:32 UTC; every stage ran in order without a stop:

======================  =================  ====================================================
Stage                   Time               Result
======================  =================  ====================================================
Synthesis               4 min              97,936 cells (sign-off's count)
Floorplan, placement    16 min
Clock tree              7 min              FLW-0941: 177 gates, 985 copies
Global routing          14 min             no overflow
Detailed routing        1 h 13 min         43,479, 8,923, 7,602, 234, 9 and 0 marks;
                                           34.7 GB at 8 threads; gate PASS
Final                   6 min              fill, extraction, netlist, GDS
Timing ECO              44 min             before: setup -28.3 ps, hold +4.0 ps; after the
                                           repair +11.2 ps and +10.0 ps; 599 nets touched,
                                           1,977 listed without wires; one try, 9,190, 690,
                                           371, 3, 1, 1 and 0 marks; gate PASS; final 5 min
Base sign-off           33 min             **SIGNOFF PASS umq** (28 checks), with the views
                                           written beside it
Base own scripts        8 min              scan shift 8 of 8 chains, reset, layout 10 of 10,
                                           clock tree at SS and FF: all pass
I/O ECO                 1 h 10 min         repair 6 min beside the base sign-off (11 stubs,
                                           186 buffers on the 97 moved nets, every port path
                                           met); waited for the routing lock while the base
                                           sign-off ran; 568 nets touched, 1,927 listed
                                           without wires; one try, 9,855, 635, 323, 2, 2 and 0
                                           marks (32 min); gate PASS; final 6 min
I/O ECO sign-off        41 min             **SIGNOFF PASS umq_eco** (29 checks), with the views
                                           written beside it; own scripts: changed share 0.41% (445
                                           instances), scan shift 8 of 8 chains, reset, layout
                                           10 of 10 with the result pins south-west, clock
                                           tree at SS and FF: all pass
======================  =================  ====================================================

``make signoff`` ended with exit status 0 at 04:07 UTC, 4 h 35 min after its start. The route
gates and sign-off printed:

.. code-block:: text

   PASS  no router marks in .../reports/asap7/umq/base/5_route_drc.rpt
   PASS  no router marks in .../reports/asap7/umq/timing_eco/6_0_eco_route_drc.rpt
   PASS  no router marks in .../reports/asap7/umq/io_eco/io_eco_route_drc.rpt
   SIGNOFF PASS umq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS umq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Repeatability
-------------

Every figure of the base came out as in the eighth pass's trial: the block route's violation
counts by iteration, the timing ECO's repair and route, and the sign-off figures in the table
below (setup, hold, clock tree, wire and vias, cell area, power and drop). The I/O ECO's repair
gave the same figures as its trial on that base (``runs/eighth_pass.rst``), whose route ran at
7 threads.

Figures
-------

From ``signoff run signoff/umq.toml --record`` and ``signoff run signoff/umq_eco.toml
--record`` inside the run and the project's own scripts, against release 1.0 (``sixth_pass``).
runs/signoff.csv is the one that this run recorded.

=============================  ==========================  ==========================  ==========================
Figure                         Base, ``sixth_pass``        Base, ``ninth_pass``        I/O ECO, ``ninth_pass``
=============================  ==========================  ==========================  ==========================
Router marks                   0 block, 148 timing ECO     0, 0                        0
Setup at SS, ``func``          +4.2 ps                     +10.8 ps                    +6.5 ps
Setup at SS, ``shift``         +809.2 ps                   +812.8 ps                   +811.8 ps
Hold at FF                     +6.4 ps                     +8.7 ps                     +8.7 ps
clk at SS (own check)          293.5 ps, 65.3 ps           291.1 ps, 59.2 ps           291.8 ps, 59.1 ps
clk at FF (own check)          168.3 ps, 37.9 ps           167.2 ps, 34.4 ps           167.6 ps, 34.3 ps
Wire length, vias              815,368 um, 1,286,184       802,221 um, 1,272,886       819,336 um, 1,279,429
Standard-cell area             13,666 um2                  13,570 um2                  13,623 um2
Instances without filler       108,519                     107,969                     108,176; 473 changed
SLVT share                     19.9%                       20.4%                       20.4%
Power at TT, IR drop           38.7 mW, 1.57% (11.0 mV)    38.6 mW, 1.64% (11.5 mV)    38.7 mW, 1.65% (11.5 mV)
Synthesized cells              98,775                      97,936                      same netlist
Bench                          1.000 appends, 8 entries    1.000 appends, 8 entries    same RTL
                               a cycle, L = 8, step 1      a cycle, L = 8, step 1
=============================  ==========================  ==========================  ==========================

The drop is the VDD rail's. VSS reads 1.48% (10.4 mV) in each revision. The changed-cell
count is sign-off's (its bound is 4,318), and ``make check-eco`` counts 445, 0.41% of the base. ``scripts/gds_picture.py``
draws the base's GDS exactly as ``runs/eighth_pass.png`` (the same SHA-256), so that picture
stands for this run, and ``runs/ninth_pass_io_eco.png`` is the I/O ECO revision. The worst
paths of each mode are in ``runs/ninth_pass_paths.txt`` (base) and
``runs/ninth_pass_io_eco_paths.txt`` (I/O ECO).

What was not run or stays open
------------------------------

- Release 1.0's 148 marks remain classed by the router's own count only
  (``runs/eco_route.rst``). Release 1.1's routes have none.
- The weaknesses of the mends' tests that the README lists were not answered in this run.
