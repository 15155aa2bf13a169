Tenth pass: release 1.2
=======================

The tenth pass (``tenth_pass``) is one ``make signoff``, started once and left alone, on a
clean clone of commit 3474a1d (tag ``v1.2``) with an empty build folder (``build/`` a link to a
new folder under ``/var/cache``). No file of the checkout changed while it ran, and nothing was
started by hand. It is the release run of the RTL with the mend of review row G10: a request
marked invalid takes no guessed start. The flow, constraints and ECO scripts are those of
release 1.1.

A first start of the same run on the commit before (0563122) was stopped in its placement
stage, because the function check of ``make check`` on that commit showed a newly
drawn mutant that survived every bench run. Commit 3474a1d adds the bench phase that kills it
and changes nothing else.

How the run went
----------------

Started at 06:29 UTC; every stage ran in order without a stop:

======================  =================  ====================================================
Stage                   Time               Result
======================  =================  ====================================================
Synthesis               4 min              97,843 cells (sign-off's count)
Floorplan, placement    14 min
Clock tree              5 min              FLW-0941: 177 gates, 972 copies
Global routing          16 min             no overflow; setup after its repair -0.8 ps with
                                           the flow's constraints (``scan_en`` free)
Detailed routing        1 h 1 min          43,254, 9,335, 8,101, 481, 32, 8, 8 and 0 marks;
                                           34.8 GB at 8 threads; gate PASS
Final                   5 min              fill, extraction, netlist, GDS
Timing ECO              34 min             before: setup -17.8 ps, hold +3.2 ps; after the
                                           repair +10.4 ps and +10.0 ps; 601 nets touched,
                                           1,978 listed without wires; one try, 8,549, 728,
                                           318, 16, 2, 2 and 0 marks (27 min); gate PASS;
                                           final 5 min
Base sign-off           30 min             **SIGNOFF PASS umq** (28 checks), with the views
                                           written beside it
Base own scripts        6 min              scan shift 8 of 8 chains, reset, layout 10 of 10,
                                           clock tree at SS and FF: all pass
I/O ECO                 1 h 6 min          repair 5 min beside the base sign-off (11 stubs,
                                           190 buffers on the 97 moved nets, every port path
                                           met); waited for the routing lock while the base
                                           sign-off ran; 577 nets touched, 1,931 listed
                                           without wires; one try, 9,496, 719, 309, 4, 2 and 0
                                           marks (28 min); gate PASS; final 6 min
I/O ECO sign-off        41 min             **SIGNOFF PASS umq_eco** (29 checks), with the views
                                           written beside it; own scripts: changed share 0.42%
                                           (449 instances), scan shift 8 of 8 chains, reset,
                                           layout 10 of 10 with the result pins south-west,
                                           clock tree at SS and FF: all pass
======================  =================  ====================================================

``make signoff`` ended with exit status 0 at 10:34 UTC, 4 h 5 min after its start. The route
gates and sign-off printed:

.. code-block:: text

   PASS  no router marks in .../reports/asap7/umq/base/5_route_drc.rpt
   PASS  no router marks in .../reports/asap7/umq/timing_eco/6_0_eco_route_drc.rpt
   PASS  no router marks in .../reports/asap7/umq/io_eco/io_eco_route_drc.rpt
   SIGNOFF PASS umq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS umq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The changed-cell bound
----------------------

The commit that the run built holds the bound of release 1.1, 4,318, which is 4% of that
release's base of 107,969 instances. This run's base has 107,894 instances without filler
(``make check-eco`` reads it), so the bound was taken again afterwards as 4,315, 4% of it
(commit 68d5f45). ``signoff run signoff/umq_eco.toml`` with that bound, run again on this
run's build from the main checkout with its own ``--out`` folder, gave **SIGNOFF PASS umq_eco** (30 checks: those of the release run and its
``record`` check against runs/signoff.csv). The
changed count is 483 by sign-off and 449 by ``make check-eco`` in both readings.

Figures
-------

From ``signoff run signoff/umq.toml --record`` and ``signoff run signoff/umq_eco.toml
--record`` inside the run and the project's own scripts, against release 1.1 (``ninth_pass``).
runs/signoff.csv is the one that this run recorded.

=============================  ==========================  ==========================  ==========================
Figure                         Base, ``ninth_pass``        Base, ``tenth_pass``        I/O ECO, ``tenth_pass``
=============================  ==========================  ==========================  ==========================
Router marks                   0, 0                        0, 0                        0
Setup at SS, ``func``          +10.8 ps                    +4.3 ps                     +4.2 ps
Setup at SS, ``shift``         +812.8 ps                   +753.5 ps                   +747.0 ps
Hold at FF                     +8.7 ps                     +6.7 ps                     +7.4 ps
clk at SS (own check)          291.1 ps, 59.2 ps           297.8 ps, 67.7 ps           298.0 ps, 67.1 ps
clk at FF (own check)          167.2 ps, 34.4 ps           169.9 ps, 38.4 ps           169.9 ps, 37.9 ps
Wire length, vias              802,221 um, 1,272,886       817,591 um, 1,286,427       834,825 um, 1,292,251
Standard-cell area             13,570 um2                  13,564 um2                  13,618 um2
Instances without filler       107,969                     107,894                     108,101; 483 changed
SLVT share                     20.4%                       20.3%                       20.3%
Power at TT, IR drop           38.6 mW, 1.64% (11.5 mV)    38.6 mW, 1.56% (10.9 mV)    38.8 mW, 1.56% (10.9 mV)
Synthesized cells              97,936                      97,843                      same netlist
Bench                          1.000 appends, 8 entries    1.000 appends, 8 entries    same RTL
                               a cycle, L = 8, step 1      a cycle, L = 8, step 1
=============================  ==========================  ==========================  ==========================

The drop is the VDD rail's. VSS reads 1.49% (10.4 mV) in each revision. The changed-cell
count is sign-off's, and ``make check-eco`` counts 449, 0.42% of the base. The power figure
takes the activity of the workload run on this RTL's final netlist. ``runs/tenth_pass.png``
(base) and ``runs/tenth_pass_io_eco.png`` (I/O ECO) are drawn from the run's GDS by
``scripts/gds_picture.py``. The worst paths of each mode are in ``runs/tenth_pass_paths.txt``
(base) and ``runs/tenth_pass_io_eco_paths.txt`` (I/O ECO).

The mended netlist placed and routed differently from release 1.1 from global placement on,
as any change of the synthesized netlist does. The base's setup margin after the timing ECO is
+4.3 ps against +10.8 ps in release 1.1, within the same flow and without any exception added.

What was not run or stays open
------------------------------

- Release 1.0's 148 marks remain classed by the router's own count only
  (``runs/eco_route.rst``). The routes of releases 1.1 and 1.2 have none.
- The weaknesses of the tests that the README lists were not answered in this run.
- ``scripts/pin_spans.py`` was not run on this build.
