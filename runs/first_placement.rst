First placement of the full RTL
===============================

This is the first run of ``make -f flow.mk place`` on the complete RTL (RINGS = 24), with
eight threads. It decided the outline and showed which paths the RTL must shorten. The
register file has only a typical view, so every slack here that passes through a macro is an
estimate.

Size and outline
----------------

Synthesis gave 93,000 cells and 11,100 um2 of logic, about 1.6 times the plan's 7,100 um2.
At the planned 159 x 132 um core the cells, scan flops and macros would fill about 75% of it,
so we sized the core for 50% instead: 194.4 x 162.0 um, still 1.2:1. The band of twelve
macros is centred in it, which puts the rows at y = 45.4 to 116.8 um.

============================================  ==========  ====================
Figure                                        Placed      Target
============================================  ==========  ====================
Standard cells, without taps and fill         102,165     about 50,000
Cell area                                     13,449 um2
Flops (all but 5 are scan flops)              11,942      about 10,000
Utilization (cells, taps and macros / core)   54.0%       50% +- 5
SLVT share of the cells                       26.0%       at most 28%
WNS at SS, functional mode                    -245.4 ps   -55 ps or better
TNS at SS, functional mode                    -321.4 ns
Violating endpoints                           3,174
============================================  ==========  ====================

The placed count is twice the plan's, so the ring count or the per-ring counters need
another look before the outline is frozen.

Run time
--------

=============================  ========
Stage                          Time
=============================  ========
Synthesis                      3 m 40 s
Floorplan, macros, taps, grid  2 m 30 s
Global placement               14 m 29 s
Repair design and setup        8 m 19 s
Detailed placement             3 m 8 s
=============================  ========

Timing by unit
--------------

The unit is the first level of the endpoint's name. Clocks are ideal, with 33 ps of setup
uncertainty and 5% derates (10% on the register file).

================  =========  ==========  =========================================================================
Unit              Endpoints  Worst (ps)  Worst path
================  =========  ==========  =========================================================================
ring_manager      913        -245.4      scan/slot_ring[1] to ring_manager/record[0].head_stored[4]
scan              136        -214.7      scan/head_ring[0] to scan/entry_segment[4]
segment_alloc     931        -214.1      scan/head_ring[4] to segment_alloc/free_map[54]
squeeze           29         -211.2      squeeze/owner_ring[4] to squeeze/turn_ring[2]
valid_map         1,088      -150.1      squeeze/owner_ring[0] to the enable of valid_map/segment_valid[4].gate.icg
append            3          -109.1      append/arrival_ring[1] to append/segment_short
result            73         -86.3       scan/hit_ring[4] to result/pick_word[41]
slot_alloc        1          -3.7        squeeze/flush_mask[5] to the enable of slot_alloc/map_group[3].gate.icg
================  =========  ==========  =========================================================================

The worst path crosses three units in one cycle. It leaves scan/slot_ring, selects a ring
record in ring_manager (a RINGS:1 read of about 20 gates), goes through segment_alloc and
comes back to write ring_manager's head:

.. code-block:: text

     60.0   60.0 v scan/slot_ring[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     69.0  751.7 ^ segment_alloc/place19325/Y (BUFx12f_ASAP7_75t_SL)
     28.4 1103.4 v ring_manager/place18437/Y (BUFx10_ASAP7_75t_SL)
    179.1 1282.5 v ring_manager/_26646_/Y (AO32x1_ASAP7_75t_SL)
          1305.8   data arrival time
          1060.3   data required time
          -245.4   slack (VIOLATED)

The segment_alloc path has the same shape from scan/head_ring, and the valid_map and
slot_alloc misses end on clock-gate enables, which must also settle before the gate's clock
edge. These paths belong to the RTL: repair at placement took WNS from -453 ps to -247 ps in
600 iterations and then stopped, so the flow caps the effort there.

What was checked and what was not
---------------------------------

``make -f flow.mk check-place`` passed: every endpoint is constrained, no constraint of the
flow, ``func`` or ``shift`` file matches nothing, the macros are fixed, on the grid and apart,
placement is legal and every supply pin reaches the grid. The same check failed on the first
scratch placement, where cells added after the grid had no supply, and on a constraint file
naming ``arr_tags*``, and ``global_connect`` after each placement step followed from the first.
``make -f flow.mk check-floorplan`` passed all twelve items.

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions,
constrained and sdc once ``[[timing.port]]`` entries for the scan ports and for the shift mode
were added to the configuration. Without them the sdc check fails on those ports.

Hold, clock tree, routing and the IR drop were not run. The SS slack above does not meet the
target.

Picture
-------

.. figure:: first_placement.png
   :width: 600

   Detailed placement of this run, drawn by ``scripts/dump_placement.py`` and
   ``scripts/layout_picture.py``. Macros are dark grey. The units are valid_map (brown, north-west),
   scan (cyan, north), ring_manager (purple, north-east), slot_alloc (lime, east), result
   (orange, east), squeeze (pink, in the macro band), segment_alloc (magenta, south), csr (yellow,
   south-west and south-east) and regring (blue, south).

The picture shows why the worst path is long. scan sits north of the band, ring_manager
north-east and segment_alloc south of it, so a path from scan through a ring record and the
segment table and back crosses the band twice.
