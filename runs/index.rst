Runs
====

One row per run that decided something. WNS and TNS are setup figures at SS in the ``func``
mode, with placement parasitics until the design is routed. Hold, overflow and DRC come with
the clock tree and routing, which have not been run yet. Area is the standard-cell area without
taps and fill.

=====================  ============  ===========  ==========  ====  ========  ===  ==========  ======================
Run                    Stage         WNS (ps)     TNS (ns)    Hold  Overflow  DRC  Area (um2)  Record
=====================  ============  ===========  ==========  ====  ========  ===  ==========  ======================
first_placement        placement     -245.4       -321.4      n/a   n/a       n/a  13,449      first_placement.rst
placement_rings16      placement     +8.2         0           n/a   n/a       n/a  12,758      placement_rings16.rst
=====================  ============  ===========  ==========  ====  ========  ===  ==========  ======================

The README's figures come from ``placement_rings16``, made from the RTL and scripts of commit
d8c3619 (the flow's settings have not changed since).
