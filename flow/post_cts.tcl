# Constraints again on the built tree, clock input buffer, register files on the tree, repair

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(UMQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# Clock input buffer
# The tree's root buffer sits at the centre of the registers, 80 um from the clk pin, and the
# port's weak driver took 110 ps at SS to charge that wire. A strong buffer at the pin drives it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
set clk_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.5}]
set clk_buffer [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list $clk_x $clk_y] -buffer_name clk_input_buffer -net_name clk_input]
set clk_buffer [sta::sta_to_db_inst $clk_buffer]
foreach pin_name {A Y} {
    [[$clk_buffer findITerm $pin_name] getNet] setSigType CLOCK
}
estimate_parasitics -placement

source $::env(UMQ_FLOW)/clock_balance.tcl
source $::env(UMQ_FLOW)/clock_macros.tcl
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
