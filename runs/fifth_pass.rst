Fifth pass
==========

The fifth pass (``fifth_pass``) is ``make signoff`` on a clean checkout of commit e49d6d8 with
an empty build folder (``build/`` a link to a new folder under ``/var/cache``). It carries a fix
for each class that the fourth pass and its timing ECO left open:

=====================  ==============================================================
Class                  Fix
=====================  ==============================================================
Clock slew at TT       Clock-gate copies of at most 14 registers within 32 um
                       (review row C6): 1,015 copies instead of 576
Max transition at FF   Fanout limit of 30 in the flow's constraints (review row C7)
make signoff           Synthesis read from the flow's folder, chain list for the scan
                       check, both revisions built and checked (review row C8)
I/O ECO route          Routed like the timing ECO (review row E1)
=====================  ==============================================================

How the run went
----------------

``make signoff`` ran the base's stages, its detailed route and its timing ECO in one go from
commit e49d6d8. Four later commits were pulled into the checkout while it ran. None of them
touched a file that the flow mirrors (``design.json``, ``rtl/``, ``constraints/``, ``flow/``)
before the stage that reads it had run, so the base's stages ran on the sources of e49d6d8:

- 471d354 (``eco/umq_flow.sdc`` without the fanout limit, review row E2; ``FLOW_CORES``,
  still 8) before the detailed route;
- c6b2d04 and f597ea7 (``Makefile``: views beside the checks, then the base's checks right after
  the timing ECO, under the routing lock) during the detailed route and the timing ECO;
- e4e1a8f (the ECO's changed-cell bound, review row E4, and a log line less in
  ``flow/eco_route.tcl``) after the timing ECO.

The recipe of the ``signoff`` target had already been read by the running make when f597ea7
changed it. So, once the timing ECO had finished, the running make was stopped and the rest of
the target, ``make -k -j2 signoff-base signoff-io-eco JOBS=7``, was started by hand in the same
checkout with the recipe of f597ea7. The run is therefore not one ``make signoff`` in one go
in the strict sense: its last part was started by hand.

Stages
------

======================  =============================================================
Stage                   Result
======================  =============================================================
Synthesis               98,787 cells, 4 min
Placement               748 fanout and 845 slew violations repaired at global
                        placement (3,742 buffers); at global placement 95,122 standard
                        cells, 19.2% SLVT, 50.0% utilization; about 16 min in all
Clock tree              177 gates and 1,015 copies; registers 239.3 to 288.1 ps at SS on
                        the placement estimate after two balance rounds; 4,222 hold
                        buffers; 8 min
Global routing          no overflow (M2 53.7%, total 31.3%); setup repair from -329.9 ps
                        (clock-gate enables, on ``scan_en`` branches that carry the
                        copies' test enables) to -12.0 ps against its 15 ps margin;
                        243 hold buffers; 15 min, 3.7 GB
Detailed routing        43,045, 8,775, 7,551, 276, 15, 4, 4 and 0 violations over eight
                        iterations; 817,609 um of wire and 1,285,254 vias; 1 h 5 min at
                        8 threads, 34.9 GB
Final                   fill, extraction, netlist and GDS, 4 min
Timing ECO              see below
======================  =============================================================

The project's clock check on the flow's routed database (``base/6_final.odb``) with its
extracted parasitics, before the timing ECO:

.. code-block:: text

   PASS  clk insertion      latest 292.3 ps, mean 263.9, earliest 228.3, at most 350.0 ps at SS
   PASS  clk skew           63.9 ps over 11981 sinks, at most 80.0 ps at SS
   PASS  clk insertion      latest 167.2 ps, mean 149.4, earliest 130.3, at most 350.0 ps at FF
   PASS  clk skew           36.9 ps over 11981 sinks, at most 80.0 ps at FF

against 291.1 / 72.0 ps and 166.7 / 44.6 ps on the fourth pass: the smaller gate groups took
8 ps off the skew at SS.

Timing ECO
----------

``make -f flow.mk eco`` on the routed database, with the extracted parasitics:

- Before: setup -1.8 ps (TNS -2.9 ps), hold +3.9 ps, no slew violation in the flow's view
  (``scan_en`` free).
- Repair: 6 cells resized, 178 hold buffers; setup +10.7 ps and hold +10.0 ps on the kept
  parasitics. 377 nets lost their wires.
- Detailed routing stopped three times with DRT-1231 in the router's second iteration, each
  time on one pin of a kept net in the squeeze unit's write buffers (``buffer_count[15]/D``,
  ``entry_data[3]/D``, ``entry_data[6]/D``). Each time the stage removed that net's wires and
  routed again (about 12 minutes a round). The fourth round ran all 64 iterations and kept 148
  router marks: 99 between clock nets with the non-default rule and the supply, 29 shorts, and
  end-of-line marks among signal nets. The ECO took 1 h 35 min, all told.

Stripping every net around a failing pin at the first DRT-1231 might save the later rounds. It
has not been run, so the flow still strips one net a round.

Sign-off
--------

The base's ``signoff run signoff/umq.toml`` inside the run judged every check. Each check
passed on its own items: setup +4.2 ps at SS and hold +6.4 ps at FF on extracted parasitics,
max transition, clock slew at TT, routing, DRC, LVS, and the RTL comparison of the final
netlist (7 of 8 items; 29 of 38,604 compare points rest on 20,000 random cycles, not a full
proof, and the comparison holds ``scan_en`` at 0). Its verdict was SIGNOFF FAIL all the same,
because the pending list still held the four rows of the fourth pass (``umq:slack``,
``umq:electrical``, ``umq:clocks``, ``umq:rtl``), and a row under which nothing fails fails.
The rows were removed (commit e27b61a) and ``signoff run`` was run again by hand on the same
databases with ``--record``; that second run is the one that runs/signoff.csv records:

.. code-block:: text

   SIGNOFF PASS umq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 19 minutes on the idle machine at 14 cores. IR drop: 1.57% (11.0 mV) of each rail.

Figures of the base (the timing ECO's database), from the sign-off run:

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Setup at SS, ``func``      +4.2 ps (``shift`` +809.2 ps)
Hold at FF                 +6.4 ps
Wire length                815,370 um
Standard-cell area         13,666 um2
Power at TT                38.7 mW
Synthesized cells          98,775 (sign-off's count)
=========================  ==============================================

The project's own scripts on the base in the same run: ``make scan-sim`` (8 of 8 chains),
``make reset-sim`` (pass), ``make check-layout`` (10 of 10) and ``make check-clock-tree`` with
the base's SPEF (SS 293.5 ps and 65.3 ps skew, FF 168.3 ps and 37.9 ps) all passed. The worst
setup and hold paths of each mode are in ``runs/fifth_pass_paths.txt``, and the layout picture,
from the base's GDS, is ``runs/fifth_pass.png``.

The I/O ECO revision, built and judged in the same run, is recorded in ``runs/io_eco.rst``
(third try): SIGNOFF PASS of ``signoff/umq_eco.toml``.
