Clock tree
==========

These runs built the clk tree on the placed block and decided the clock scripts of
``flow/clock_prepare.tcl``, ``flow/clock_balance.tcl``, ``flow/clock_macros.tcl`` and
``flow/post_cts.tcl``. All arrivals are with placement parasitics, the clock wires estimated on
M5, and the 5% OCV derate of the constraints. SS figures are the latest (derated late)
register arrival, FF figures the earliest (derated early) one. Runs 1 and 2 used the placement
of commit d8c3619 on the earlier outline, the others the placement on the frozen outline.

Runs
----

======  ==========================================================  ==============  ==============
Run     Tree                                                        Registers, SS   Earliest, FF
======  ==========================================================  ==============  ==============
1       Stock tree, LVT BUFx12, ICGx1 gates                         up to 452 ps    182 ps
2       SLVT BUFx12, ICGx3 SLVT gates                               323 to 380 ps   174 ps
3       Run 2 with a BUFx16f at the clk pin                         up to 353 ps    152 ps
4       Run 3 with a buffer for each register file                  262 to 360 ps   173 ps
5       Run 4 with delay buffers ahead of early clock gates         293 to 353 ps   169 ps
======  ==========================================================  ==============  ==============

Cause and fix
-------------

Run 1 put the latest register 452 ps after the pin at SS, against the limit of 350 ps. With
SLVT buffers and gates it came to 380 ps. A trace of the latest path in run 2 showed that the
tree's root buffer, at the centre of the registers, was reached only 111 ps after the clock
edge, because the port's BUFx2 driver charged the 80 um wire to it. A BUFx16f at the pin
brought the latest register to 353 ps (run 3).

In run 3 the register files' clock pins were joined straight to nets of the built tree. Each
macro loads 50 fF on its two clock pins, so a leaf net with three macros on it carried 176 fF,
and the leaf buffer behind it took 189 ps at FF. Hold repair then met scan paths 227 ps short
and gave up at 157 ps short after adding 5% of area:

.. code-block:: text

   0 | 0 | 0 | 0 | +0.0% | -227.688 | -83666.711 | scan/slot_next_segment[12]$_DFF_P_/SI
   final | 4 | 224 | 0 | +5.1% | -157.580 | -14269.101 | scan/slot_next_sequence[2]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Run 4 gave every register file a BUFx12 of its own beside its pins. Its registers then spread
over 97 ps at SS. The latest branch runs through two delay buffers that the tree builder added
to match the ungated registers, while gated branches without them (the counters of
``umq_csr``) arrive 90 ps earlier:

.. code-block:: text

   squeeze/write_buffer[3]... /CLK    359.5 ps (depth 10, behind delaynet_17 and delaynet_18)
   csr/ring_counters[10]... /CLK      262.2 ps (depth 8)

Run 5 adds ``clock_balance.tcl``. In each round every clock gate whose registers begin more
than 60 ps ahead of the latest register gets a BUFx2 ahead of its clock pin, as long as its own
latest register stays 10 ps under the tree's. Two rounds delayed 23 gates:

.. code-block:: text

   [INFO FLW-0950] Round 1: registers from 262.2 to 353.2 ps at SS
   [INFO FLW-0951] Round 1: delay buffers inserted ahead of 19 clock gates
   [INFO FLW-0950] Round 2: registers from 281.6 to 353.2 ps at SS
   [INFO FLW-0951] Round 2: delay buffers inserted ahead of 4 clock gates
   [INFO FLW-0950] Round 3: registers from 293.3 to 353.2 ps at SS

Register files
--------------

The plan hangs the register files at least 30 ps ahead of the registers at FF, for their
hold, with the offset plus the register spread within 80 ps at SS. With a register spread of
60 ps at SS that would need an offset of at most 20 ps at SS, which is about 11 ps at FF, so
both cannot be met on this tree. ``clock_macros.tcl`` weighs a skew miss ten times an offset
miss, and the register files land within 60 ps of the latest register at SS, about level with
the earliest register at FF (offsets from -4.6 to +2.2 ps). The hold of the register files'
inputs is left to the flow's hold repair, which added 5,390 hold buffers in the run on the
frozen outline (2.3% of the cell area), most of them on scan paths.

Routed estimate of the third pass
---------------------------------

Run 6 is the tree of ``first_pass_route3`` (``runs/route_pin_access.rst``): the scripts of
run 5 on the placement with the register files set on their tracks. ``make check-clock-tree``
on its clock-tree database and on its global-routing database:

.. code-block:: text

   4_cts.odb, placement estimate, clock wires at the RC of M5
   PASS  clk insertion      latest 338.1 ps, mean 296.8, earliest 268.2, at most 350.0 ps at SS
   PASS  clk skew           70.0 ps over 11967 sinks, at most 80.0 ps at SS
   5_1_grt.odb, global-routing estimate
   FAIL  clk insertion      latest 404.8 ps, mean 321.0, earliest 279.3, at most 350.0 ps at SS
   FAIL  clk skew           125.5 ps over 11967 sinks, at most 80.0 ps at SS
   FAIL  clk skew           89.0 ps over 11967 sinks, at most 80.0 ps at FF

The latest register, ``scan/entry_request[34]``, is ten buffers and one clock gate from the
pin on both databases. Its path differs in one wire: ``clknet_2_1_0_clk``, whose BUFx12
drives eleven leaf buffers spread over 67 x 117 um (184 um of half-perimeter):

.. code-block:: text

   placement estimate      92.7 ps slew  21.6 ps wire  176.0 ps  clkbuf_leaf_15_clk/A
   global-routing estimate 178.1 ps slew 56.5 ps wire  229.4 ps  clkbuf_leaf_15_clk/A

Global routing adds 14% to the net's wire capacitance (48.9 against 42.9 fF) but 2.6 times
the delay to this leaf, and the slower slew costs the leaf buffer another 7 ps. The balance of
``clock_balance.tcl`` is struck on the placement estimate, so the registers behind such wires
end up late against the others, and the spread grows from 70 to 122 ps.

Two tries on the side, each judged by the same clock check after a global routing of the
clock-tree database at four threads, did not help:

======  ==============================================================  ==============
Run     Change                                                          SS, routed est.
======  ==============================================================  ==============
6       as built (``first_pass_route3``)                                404.8 ps, skew 125.5
7       clock nets with a double-width, double-spacing rule on M4-M7    406.9 ps, skew 126.0
8       tree rebuilt with ``-distance_between_buffers 50``              444.1 ps, skew 159.7
======  ==============================================================  ==============

Run 7 changed nothing that the estimate can see: the global-routing estimate takes each
layer's RC per unit length whatever the rule's width, so the rule can only be judged on
extracted parasitics. Run 8 put buffers along the long branches and made the tree deeper and
later (347.2 ps at the placement estimate, 444.1 ps routed). What the routed estimate points
to is the balance itself: it should be struck on global-routing parasitics of the clock nets,
and the long upper-level nets split by placement of their buffers rather than by more levels.

A third try (run 9) struck the balance itself on global-routing parasitics: the block was
globally routed inside the clock-tree step before ``clock_balance.tcl``. Its first round read
the unbalanced tree at 258.0 to 453.6 ps at SS, and the run then stopped with EST-0104
(inconsistent parasitics state) at the first incremental routing around the inserted delay
buffers:

.. code-block:: text

   [INFO FLW-0950] Round 1: registers from 258.0 to 453.6 ps at SS
   [ERROR EST-0104] inconsistent parasitics state

The same tree read 404.8 ps after the hold repair and a later global routing (run 6), so the
clock nets' routes, and with them the latest arrival, move by tens of picoseconds with the
congestion that the signal nets around them meet. Balancing on routed parasitics alone
cannot bring the latest register under 350 ps; the long upper-level nets of the tree have to
become shorter or be routed ahead of the signal nets. Neither is done yet.

Gates beside their registers, upper nets on M6 and M7
---------------------------------------------------

Two causes stood out in run 6. The upper nets were built on an M5 estimate but routed on M4 to
M7 wherever global routing found room, and ``clknet_2_1_0_clk`` came out at 292 um of wire for
184 um of half-perimeter, with most of its path to the late leaf on M4 and M5. The tree was
also ten levels deep, three of them behind the clock gates: synthesis gives one gate to each
enable, and the largest gates clock up to 170 registers over 70 um, so the tree builder hung a
tree of its own behind each of them.

Runs 10 and 11 change the structure rather than a setting. Both start from the base placement
of ``first_pass_route3`` and are judged by ``make check-clock-tree`` on the clock-tree database
(placement estimate, the check's M5 clock RC) and on a global routing of it without repair:

- ``flow/clock_gates.tcl`` splits each gate's registers into groups of at most 20 within a
  40 um half-perimeter and puts a copy of the gate (SLVT ``ICGx4``) at the centre of each
  group, on the same clock, enable and test enable. 177 gates got 599 copies. The tree
  builder is given ``-clk_nets {clk ring_clk}``, so the gated nets get no tree of their own.
- The nets above the leaves are held to M6 and M7 in global routing
  (``set_routing_layers -clock M6-M7`` in ``flow/route_layers.tcl``) and the tree is built on
  their RC (``set_wire_rc -clock -layers {M6 M7}``), about 60% of M5's resistance.
- Run 11 also clusters the gates ten to a leaf buffer within 40 um
  (``-macro_clustering_size 10 -macro_clustering_max_diameter 40``, four before), balances
  branches within 50 ps instead of 60, and hangs the register files within the register
  spread instead of ahead of it.

======  =========================================  =====================  =====================
Run     Tree                                       Clock-tree database    Global routing
======  =========================================  =====================  =====================
6       as built in ``first_pass_route3``          338.1 ps, skew 70.0    404.8 ps, skew 125.5
10      gate copies, clock nets on M6 and M7       313.1 ps, skew 83.3    318.3 ps, skew 96.4
11      run 10, ten gates a leaf, macros balanced  296.4 ps, skew 78.1    296.1 ps, skew 70.1
======  =========================================  =====================  =====================

All figures are at SS. At FF run 11 reads 170.4 ps and 45.5 ps on the clock-tree database
and 171.0 ps and 41.2 ps routed. The routed estimate now agrees with the one that the tree was
built on (296.1 against 296.4 ps), where run 6 was 67 ps apart. In run 10 most of the skew
came from the register files, which the old rule still hung 20 to 30 ps ahead of the earliest
register. Run 11's register spread is 49.0 ps routed, and its register files reach from 225.9
to 296.1 ps, so they set its skew:

.. code-block:: text

   run 11, global routing, SS
   PASS  clk insertion      latest 296.1 ps, mean 269.0, earliest 225.9, at most 350.0 ps at SS
   PASS  clk skew           70.1 ps over 11967 sinks, at most 80.0 ps at SS
   INFO  register spread    49.0 ps, from 243.2 to 292.3 ps
   INFO  macro arrivals     225.9 to 296.1 ps, mean 259.2 ps

The flow keeps run 11's tree, with the register files held to at most 40 ps ahead of the
latest register (``flow/clock_macros.tcl``) so that they sit inside the register spread. The
fourth pass (``runs/index.rst``) builds it on the placement of the revised RTL.

Run 10's tree left 24 ps of setup at the clock-tree stage on ``scan_en`` into the
``ring_clk`` registers of ``regring`` (a port budget that follows the ``clk`` tree), where the
old tree had met setup. The flow's repair at global routing takes that path.

Routed result
-------------

The fourth pass (``runs/fourth_pass.rst``) builds this tree on the placement of the revised
RTL. ``make check-clock-tree`` on its final database with the extracted SPEF:

.. code-block:: text

   PASS  clk insertion      latest 291.1 ps, mean 253.2, earliest 219.1, at most 350.0 ps at SS
   PASS  clk skew           72.0 ps over 11981 sinks, at most 80.0 ps at SS
   PASS  clk insertion      latest 166.7 ps, mean 142.5, earliest 122.1, at most 350.0 ps at FF
   PASS  clk skew           44.6 ps over 11981 sinks, at most 80.0 ps at FF

On global routing the same tree read 303.8 ps and 73.1 ps at SS, so extraction and the
estimate the tree was built on now agree within 13 ps. Sign-off's clock slew at TT is 64.6 ps
on seven registers of one squeeze write buffer entry (121.8 ps before), behind a gate copy that
drives 18 registers. The fifth pass (``runs/fifth_pass.rst``) takes groups of at most 14
registers within 32 um (1,015 copies): sign-off's clock slew at TT passes, and the extracted
clock check reads 293.5 ps and 65.3 ps at SS, 168.3 ps and 37.9 ps at FF.

The register-file offset of at least 30 ps at FF is no longer a target. It cannot be had with
80 ps of skew on a tree of this size, so the register files are balanced with the registers
and their input hold is repaired like any other hold path. Hold is met at every corner in the
fourth pass.
