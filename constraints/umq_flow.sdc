# Madura-UMQ implementation constraints: functional clocks with scan enable free
set umq_mode flow
source constraints/umq_common.sdc

# Fanout limit for the flow's repairs only; sign-off sets none. In run fourth_pass a slot-map
# select line of 75 loads spread over 20 x 40 um (valid_map/net10997) reached 0.327 ns at its
# far pins at FF on extracted parasitics while its driver switched in 17 ps: the wire set the
# slew, and no repair split the net, since nothing limited its fanout.
set_max_fanout 30 [current_design]
