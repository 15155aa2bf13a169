Madura-UMQ integration
======================

The NIC places one ``umq`` block for each network port. The block is a flat ASAP7 macro of
202.284 x 169.290 um with twelve register files inside, signal pins on M4 and M5 along its
edges and its supply pins on M8 and M9. It is delivered in two revisions of the same frozen
design. The base revision has the result interface on the east edge. The I/O ECO revision
moves every ``res_*`` pin to the west half of the south edge and gives the arrival and result
ports a larger budget in ``func``. Everything else is the same in both. The ports and their
protocols are specified in :doc:`Madura-UMQ interface <interface>`.

Pins
----

Each interface is one group of pins in port order, that is in dictionary order of the port
names with bus bits counted up (``arr_flags[0]``, ``arr_flags[1]``, ``arr_handle[0]`` and so
on). A group runs from south to north on the west and east edges and from west to east on the
north and south edges. Pins are 24 nm wide on M4 (west and east) and M5 (north and south).

.. list-table::
   :header-rows: 1
   :widths: 16 8 48 8 20

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Pins
     - Span (um)
   * - West
     - M4
     - ``arr_flags``, ``arr_handle``, ``arr_ready``, ``arr_ring``, ``arr_source``,
       ``arr_tag``, ``arr_valid``
     - 93
     - y 73.932 to 82.764
   * - North
     - M5
     - ``req_any_source``, ``req_id``, ``req_ready``, ``req_ring``, ``req_source``,
       ``req_tag``, ``req_tag_mask``, ``req_valid``
     - 100
     - x 95.916 to 105.420
   * - East (base only)
     - M4
     - ``res_flags``, ``res_handle``, ``res_hit``, ``res_id``, ``res_ready``,
       ``res_source``, ``res_tag``, ``res_valid``
     - 97
     - y 86.892 to 96.108
   * - South, middle
     - M5
     - ``clk``
     - 1
     - x 101.676
   * - South, east half
     - M5
     - ``ring_clk``, ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``, ``ring_rst_n``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 54
     - x 104.172 to 109.260
   * - South, west half (ECO only)
     - M5
     - ``res_*`` in the order of the east edge
     - 97
     - x 77.676 to 96.108

The flow fixes the edge, the layer and the order of each group, and the pin placer chooses
where on the edge the group sits. The base spans above are those that
``scripts/pin_spans.py`` reads from the flow's placed database, where the pins stand 96 nm
apart, and they can move with a new placement. The top must take the pin places from the LEF of the
revision that it integrates. The ECO script places the result pins itself, four M5 tracks
(192 nm) apart and ending 5 um west of the middle of the edge, to keep clear of the ``clk`` pin
and its input buffer. The west half of the south edge is empty in the base revision, and the
east edge is empty in the ECO revision.

VDD and VSS are pins on the block's own mesh, nine vertical stripes on M9 and eight horizontal
stripes on M8 for each net, 1.0 um wide at a 21.6 um pitch over the whole core. VSS stripes
start at 6.66 um from the die origin and each VDD stripe lies 2.0 um past its VSS stripe.
Signals inside the block are routed on M2 to M7. The abstract blocks M1 to M9 over the whole
outline, and no top-level signal may cross the block.

Port budgets
------------

Each data input goes straight into a port register and each output comes straight from one,
except that ``arr_ready``, ``req_ready`` and ``res_valid`` pass an AND gate with the
synchronized reset. Inside the block a budget therefore covers only the wire and setup, or
clock-to-output and wire. The maximum external delays below are in picoseconds, and the minimum is 0 ps on all
ports.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - ``func``, base
     - ``func``, ECO
     - ``shift``, both
   * - ``arr_*`` inputs, ``arr_ready`` output
     - ``clk``
     - 450
     - 580
     - 450
   * - ``req_*`` inputs, ``req_ready`` output
     - ``clk``
     - 500
     - 500
     - 500
   * - ``res_*`` outputs, ``res_ready`` input
     - ``clk``
     - 450
     - 580
     - 450
   * - ``ring_in_*`` inputs, ``ring_out_*`` outputs
     - ``ring_clk``
     - 2,000
     - 2,000
     - 2,000
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 450
     - 450
     - 450
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 450
     - 450
     - 450

A budget does not count from the clock pin. Each one refers to the clock edge at the mean
arrival of that clock's registers inside the block, because the constraints name as reference
pin the register clock pin nearest that mean at each corner. With 450 ps on ``arr_*``, for
example, the data must reach the pins 450 ps after the edge reaches the registers of the block
on average. The parser and DMA neighbours are balanced to the same mean arrival and the top
adds no delay between them. The port registers of the block must then stay within 56 ps (5%
of the period) of the mean. The SDC of each mode in the views carries the reference pin that
was chosen on the built tree.

All inputs are assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and all outputs to carry
5 fF. The top must check its own drivers and loads against these.

``rst_n`` and ``ring_rst_n`` are asynchronous. Each one is timed from its own clock with 0 ps
of external delay, must reach its synchronizer within 1,111 ps, and has no hold check. How
long a reset must be held is given in the Resets section of the interface page.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis, and its switching
is not signed off. Only the implementation constraints of the flow time it, at 450 ps against
both clocks at their functional periods.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns (100 MHz)
     - Queue, configuration registers and counters, scan chains 0 to 6
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns (100 MHz)
     - Register ring node and its half of the bridge, scan chain 7

The two clocks are asynchronous and meet only in the register bridge, whose crossings are
synchronized and constrained inside the block. The top should declare them asynchronous.
``clk`` enters through a ``BUFx16f`` beside its pin.

The top balances its neighbours against the ``clk`` tree of the block, which must stay within
350 ps of insertion delay and 80 ps of skew at SS and at FF. Both are measured by
``make check-clock-tree`` over the registers and the 24 register-file clock pins, taking the
latest arrival after the pin (derated late) at SS and the earliest (derated early) at FF, on
the extracted parasitics of release 1.2 (run ``tenth_pass``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - ``clk`` tree
     - Target
     - Base
     - I/O ECO
   * - Insertion delay at SS
     - 350 ps
     - 297.8 ps
     - 298.0 ps
   * - Skew at SS
     - 80 ps
     - 67.7 ps
     - 67.1 ps
   * - Insertion delay at FF
     - 350 ps
     - 169.9 ps
     - 169.9 ps
   * - Skew at FF
     - 80 ps
     - 38.4 ps
     - 37.9 ps

The Liberty models also carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk``, from which the top can read the insertion delay of the revision that it
integrates.

Power and IR drop
-----------------

The block draws 38.6 mW in the base revision and 38.8 mW in the I/O ECO revision, in the
sign-off runs of release 1.2 (run ``tenth_pass``). The figure is taken at the typical corner
in ``func``, with the activity of the sustained workload bench run (``test=workload``) on the
final netlist and its extracted parasitics, at 1.111 ns on ``clk`` and 5 ns on ``ring_clk``. Glitch power is not counted. Of
the total, 24.0 mW are the twelve register files at an assumed 2.0 mW each, because the kit's
view of the macro carries only placeholder power tables.

The static drop inside the block is limited to 2% of the supply on each rail, VDD and VSS, at
that power and with ideal supplies at the M9 pins. Sign-off reads 1.56% (10.9 mV) on VDD
in each revision of release 1.2, and 1.49% (10.4 mV) on VSS in each. The
top's own drop down to those pins adds to it.

Register-file estimates
-----------------------

The register file of the kit, ``fakeregfile_128x64``, has only one Liberty view, a typical
one, which the SS and FF corners read as well. The block times it with a 10% derate on each
side, but any figure whose path passes through a register file is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - From the register file
     - Figures that are estimates
   * - Setup and hold at its inputs
     - Setup slack of the paths into the register files and hold slack at their inputs, at
       SS and FF, and the hold buffers added for them
   * - Clock-to-output of the read data (218 ps, 240 ps with the derate)
     - Setup slack of the S3 compare, the squeeze read path and the handle read, at SS and
       FF
   * - Clock pin load
     - Insertion delay and skew of the ``clk`` tree at SS and FF
   * - Power, taken as 2.0 mW each
     - Block power and the IR drop

The port budgets and the port timing of the Liberty models are not affected, because no path
between a port and its port register passes through a register file.

Revisions
---------

The ECO starts from the final database of the base revision and changes only what the moved
pins and the new budgets need.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base
     - I/O ECO
   * - Result pins
     - East edge, M4
     - West half of the south edge, M5
   * - Budgets
     - Base column of the budget table
     - ECO column, where only ``arr_*`` and ``res_*`` in ``func`` differ
   * - RTL, logic, outline, clock tree, register files, power grid, other pins
     - Built by the flow
     - Frozen as in the base
   * - Cells changed
     -
     - Buffers and sizes on the paths between ``arr_*`` or ``res_*`` and their registers, at
       most 4% of the base instances without fill added, removed, resized or moved
       (4,315 of 107,894 in release 1.2)
   * - Constraints
     - ``constraints/umq_func.sdc``, ``umq_shift.sdc``
     - ``eco/umq_func.sdc``, ``umq_shift.sdc``
   * - Sign-off configuration
     - ``signoff/umq.toml``
     - ``signoff/umq_eco.toml``
   * - Flow results
     - ``build/flow/results/asap7/umq/timing_eco`` (the flow's ``base`` after the timing ECO)
     - ``build/flow/results/asap7/umq/io_eco``
   * - Views
     - ``build/views/umq``
     - ``build/views/umq_io_eco``

The base revision is built by the flow stages of ``flow.mk`` (``make -f flow.mk final`` runs
every stage from synthesis into the flow variant ``base``, and ``synth``, ``floorplan``,
``place``, ``cts``, ``grt`` and ``route`` stop earlier), followed by the scripted timing ECO on
the routed database (``make -f flow.mk eco``, flow variant ``timing_eco``), whose result is the
delivered base. ``make views-base`` writes its views.

The ECO revision is built by ``make io-eco`` from ``eco.mk``. It reads the final database and
SPEF of the base (``IO_ECO_BASE``, the timing ECO's results by default), runs
``eco/io_eco.tcl`` and then the ECO route that the timing ECO uses (``flow/eco_route.tcl``) in
the flow variant ``io_eco``, and writes a final database, SPEF and GDS of that variant. ``make views-io-eco`` writes its views. It is
judged by ``signoff run signoff/umq_eco.toml``, and ``make check-eco`` counts the changed cells
against the base.

Each of the three detailed routes (the block's own ``route`` stage, the timing ECO's and the
I/O ECO's) fails its make target when the router's report holds any violation. Right after
the route, ``scripts/route_gate.py`` prints the marks by type and layer, and it also fails when
the report is missing or holds a line that it cannot read, or when the router's last
``Number of violations`` in the route's log does not match the report. A clean route leaves an
empty report. A failed ECO route leaves no ``6_1_fill.odb``, and a failed block route keeps
its database, so a rerun of ``make -f flow.mk route`` fails again until the route is redone.

``make signoff`` does all of this in one go from the sources: the base's stages, its timing
ECO and the I/O ECO, each detailed route alone under the routing lock, then, side by side for
the two revisions, the views, the ``signoff run`` of each configuration with ``--record``, and
the project's own scan, reset, layout and clock-tree scripts (and the changed-cell count for
the ECO revision).

Views
-----

``make views`` writes the hand-off views of each revision into a folder of its own,
``build/views/umq`` for the base and ``build/views/umq_io_eco`` for the ECO revision, with the
same files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``umq.gds``
     - Layout, with the twelve register files as black boxes because the GDS of the kit's
       macro is an empty stub
   * - ``umq.lef``
     - Abstract with the pins above and M1 to M9 blocked over the outline. ``clk`` and
       ``ring_clk`` are ``USE CLOCK``, as in the timing models, and ``make views`` checks that
       with ``scripts/check_lef_clocks.py``.
   * - ``umq_slow.lib``, ``umq_fast.lib``
     - Timing models at SS and FF, with propagated clocks and without the assumed port driver
   * - ``umq.v``
     - Netlist without tap and fill cells
   * - ``umq.spef``
     - Extracted parasitics of the final database
   * - ``umq_func.sdc``, ``umq_shift.sdc``
     - Constraints of each mode, with the budgets referred to the chosen register on the
       built tree

Each timing model and each mode's constraints are written in a session of their own, so that
one corner's delays cannot reach another's model. The ECO revision's models and constraints
are written from ``eco/umq_func.sdc`` and ``eco/umq_shift.sdc``.
