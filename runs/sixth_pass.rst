Sixth pass: make signoff in one go
==================================

The sixth pass (``sixth_pass``) is one ``make signoff``, started once and left alone, on a
clean clone of commit d5a344b (tag ``v1.0``) with an empty build folder (``build/`` a link to a
new folder under ``/var/cache``). No file of the checkout changed while it ran, and nothing was
started by hand. It is the run that the closure and release goals ask for: the fifth pass
(``runs/fifth_pass.rst``) had reached the same verdicts, but its last part was started by hand
and its base sign-off was run a second time.

Commit d5a344b holds the same implementation sources as the fifth pass (RTL, constraints, flow
and ECO scripts), the ``signoff`` recipe of f597ea7, and the fifth pass's records. The run is
therefore also a test of whether the flow repeats at its pinned thread count (8).

How the run went
----------------

Started at 13:09 UTC; every stage ran in order without a stop:

======================  =================  ====================================================
Stage                   Time               Result
======================  =================  ====================================================
Synthesis               3 min              98,775 cells (sign-off's count)
Floorplan, placement    12 min             as in the fifth pass
Clock tree              6 min
Global routing          11 min             no overflow
Detailed routing        1 h 0 min          eight iterations to 0 violations; 815,232 um of
                                           wire, 1,285,254 vias; 35.2 GB at 8 threads
Final                   5 min              fill, extraction, netlist, GDS
Timing ECO              1 h 55 min         before: setup -1.8 ps, hold +3.9 ps; 377 nets
                                           rerouted; DRT-1231 three times on the same pins as
                                           in the fifth pass, each stripped and routed again;
                                           148 router marks kept after 64 iterations
Base sign-off           29 min             **SIGNOFF PASS umq** (28 checks), with the views
                                           written beside it
Base own scripts        8 min              scan shift 8 of 8 chains, reset, layout 10 of 10,
                                           clock tree at SS and FF: all pass
I/O ECO                 1 h 6 min          repair 5 min beside the base sign-off; waited for the
                                           routing lock until 17:15; 531 nets without wires;
                                           detailed route 1,929, 89, 51, 7, 7 and 0 marks over
                                           six iterations (32 min), no DRT-1231 stop; final 5 min
I/O ECO sign-off        33 min             **SIGNOFF PASS umq_eco** (29 checks), with the views
                                           written beside it
I/O ECO own scripts     7 min              changed share 0.38% (414 instances), scan shift 8
                                           of 8 chains, reset, layout with the result pins
                                           south-west, clock tree at SS and FF: all pass
======================  =================  ====================================================

``make signoff`` ended with exit status 0 at 18:32 UTC, 5 h 23 min after its start.

Repeatability
-------------

Every figure of the base came out as in the fifth pass: the detailed route's violation counts
by iteration, its wire and vias, the timing ECO's repair (6 resized cells, 178 hold buffers,
377 nets) and its three DRT-1231 stops, and the router's 148 marks. The timing ECO's final
database (``timing_eco/6_final.odb``) has the same SHA-256 as the fifth pass's, by the input
hashes of the two sign-off reports. The synthesized netlist differs only in the folder names
inside its source attributes (``umq-pass5`` against ``umq-rel``). The GDS hashes differ too;
the GDS files were not compared further.

Figures
-------

Base (``timing_eco``), from ``signoff run signoff/umq.toml --record`` inside the run and the
project's own scripts. runs/signoff.csv was recorded by that run and did not change.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Setup at SS, ``func``      +4.2 ps (``shift`` +809.2 ps)
Hold at FF                 +6.4 ps
clk at SS (own check)      insertion 293.5 ps, skew 65.3 ps
clk at FF (own check)      insertion 168.3 ps, skew 37.9 ps
Wire length, vias          815,368 um, 1,286,184
Standard-cell area         13,666 um2
Power at TT, IR drop       38.7 mW, 1.57% (11.0 mV)
Synthesized cells          98,775
=========================  ==============================================

I/O ECO revision (``io_eco``), from ``signoff run signoff/umq_eco.toml --record`` inside the run:

=======================================  ==========================  ==========================
Figure                                   Base (``timing_eco``)       ECO (``io_eco``)
=======================================  ==========================  ==========================
Setup at SS, ``func`` / ``shift``        +4.2 ps / +809.2 ps         +4.2 ps / +806.0 ps
Hold at FF, ``func`` and ``shift``       +6.4 ps                     +5.1 ps
Added, removed (sign-off)                n/a                         195, 0
Resized, moved (sign-off)                n/a                         123, 124 (442 in all,
                                                                     against at most 4,340)
Nets rerouted (sign-off)                 n/a                         558
Changed share (``make check-eco``)       n/a                         414 instances, 0.38%
clk insertion, skew at SS (own check)    293.5 ps, 65.3 ps           295.7 ps, 65.8 ps
clk insertion, skew at FF (own check)    168.3 ps, 37.9 ps           170.0 ps, 38.4 ps
Wire length, vias                        815,368 um, 1,286,184       832,610 um, 1,292,160
Standard-cell area                       13,666 um2                  13,718 um2
Power at TT, IR drop                     38.7 mW, 1.57% (11.0 mV)    38.8 mW, 1.57% (11.0 mV)
=======================================  ==========================  ==========================

These are the figures of the fifth pass's I/O ECO (runs/io_eco.rst, third try) to the last
digit, and its final database (``io_eco/6_final.odb``) has the same SHA-256, so the per-layer
wire and via table there holds for this run too.

The worst setup and hold paths of each mode are in ``runs/sixth_pass_paths.txt`` (base) and
``runs/sixth_pass_io_eco_paths.txt`` (I/O ECO). The layout picture drawn by
``scripts/gds_picture.py`` from the base's GDS of this run is byte for byte the fifth pass's
picture, so it is kept as ``runs/fifth_pass.png`` and not committed twice.

What stays open
---------------

- The timing ECO's detailed route still stops three times with DRT-1231 and strips one net a
  round (about 20 minutes each); stripping every net around the failing pin at the first stop
  has not been tried.
- Its router keeps 148 marks (99 between clock nets with the non-default rule and the supply)
  that sign-off's routing, DRC and LVS checks did not find.
- The RTL comparison is not a full proof: 29 of 38,604 compare points rest on 20,000 random
  cycles, and it holds ``scan_en`` at 0.
- Every figure through the register file rests on its typical-only view and is an estimate.
