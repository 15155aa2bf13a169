Placement at 16 rings
=====================

This run took the RTL of commit d8c3619 (RINGS = 16) through ``make -f flow.mk place`` with
eight threads, on the floorplan of the first placement. It is the run that the README's
figures come from. The register file has only a typical view, so every slack through a macro
is an estimate.

Cause and fix
-------------

The first placement missed by 245 ps on paths that crossed three units in one cycle (scan
to a ring record, through the segment table and back). Between the two runs the queue RTL
was restructured. Effects of the squeeze (unlinks, link writes, segment returns, valid-bit
updates) now land one cycle after the step from registers. S4 starts from registers and gets
the scan and tail that it will see from a look-ahead read during S3. A hit clears its valid
bit one cycle later and S4 masks the two previous holes. Retirement and release are chosen a
cycle before they are carried out. Ring selects are one-hot from S0 on. The same commit also
renumbers sequences on unlink and holds requests for the squeeze while an arrival waits,
which added about 1,400 flops.

An intermediate state of the same work placed at -13 ps (92,796 cells), and the ring count
went from 24 to 16 to come nearer the planned size.

Results
-------

=============================================  ===============  ===============  ====================
Figure                                         first_placement  this run         Target
=============================================  ===============  ===============  ====================
RINGS                                          24               16               16 to 32
Cells after synthesis                          93,046           99,333
Standard cells after placement (no taps/fill)  102,165          94,493           about 50,000
Standard-cell area                             13,449 um2       12,758 um2
Flops (scan flops in 8 chains)                 11,942           12,113 (12,108)
Utilization (cells, taps and macros / core)    54.0%            51.8%            50% +- 5
SLVT share of the cells                        26.0%            20.7%            at most 28%
WNS at SS, func, placement parasitics          -245.4 ps        +8.2 ps          -55 ps or better
TNS                                            -321.4 ns        0                
=============================================  ===============  ===============  ====================

From ``build/flow/reports/asap7/umq/base/3_place_paths.rpt``:

.. code-block:: text

   Slow corner (SS, 0.63 V, 100 C), functional mode, placement parasitics
   WNS 8.2 ps, TNS 0.0 ps
   Violating endpoints: 0
   Standard cells (no taps or fill): 94493, 12758 um2, of which 12113 flops
   SLVT: 19601 cells, 20.7% (limit 28%)

Worst path into each unit, with placement parasitics (slack in ps):

.. code-block:: text

   scan                8.2  scan/claim_link_segment[1] -> scan/entry_mask[3]
   squeeze             9.9  squeeze/link_read_segment[1] -> squeeze/valid_select[92]
   ring_manager       14.0  scan/select_end[1] -> ring_manager/record[1].scan_segment_stored[0]
   segment_alloc      74.4  ring_manager/record[5].tail_offset_stored[3] -> segment_alloc/link_group[10].entry[3].link_sequence[3]
   result            109.9  scan/select_bits[1] -> result/pick_word[52]
   handle_bank[3]    113.2  scan/select_bits[1] -> handle_bank[3].sram/macro/raddr_in[1]
   valid_map         119.3  scan_en -> valid_map/segment_valid[36].gate.icg/SE

Scan, squeeze and the ring records have almost no margin, and the clock tree has not been
built yet, so the tree's skew and the move to extracted parasitics will decide them.

Checks
------

``make -f flow.mk check-place`` passed, and ``check-floorplan`` passed all twelve items (pin
sides, south-west free, macro orientation, keep-outs, utilization, 8 chains with 11,941 clk
and 167 ring_clk flops, routing and supply layers). ``signoff run --early`` on this database
passed placement (taps), exceptions, constrained and sdc.

Run times on eight threads, with other work on the machine: synthesis 4 m 11 s, floorplan
and grid 3 m 30 s, global placement 18 m 45 s, repair 5 m 5 s, detailed placement 4 m 46 s.

Not run
-------

Clock tree, hold at FF, the ``shift`` mode's timing, routing and everything after it.

.. figure:: placement_rings16.png
   :width: 600

   This run's detailed placement (``scripts/dump_placement.py`` and
   ``scripts/layout_picture.py``). Macros are dark grey. ring_manager (purple) is north-west,
   scan (cyan) north, segment_alloc (magenta) north-east, result (orange) east, slot_alloc
   (lime) south-east, csr (yellow) south, valid_map (brown) south-west, regring (blue) at the
   south edge, and squeeze (pink) in and around the macro band.
