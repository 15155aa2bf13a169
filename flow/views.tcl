# Hand-off views of the routed block, one corner or one mode a session
# With several corners loaded, the fast timing model took the slow clock-to-output, and a
# second SDC read on top of the first would inherit its case analysis.

set corner $::env(UMQ_VIEW_CORNER)
set views $::env(UMQ_VIEWS)
file mkdir $views

# Each revision has its own constraints folder, the base's by default
set constraints [expr {[info exists ::env(UMQ_VIEW_CONSTRAINTS)] ? $::env(UMQ_VIEW_CONSTRAINTS) : "constraints"}]

switch $corner {
    slow {set libraries $::env(SLOW_LIB_FILES)}
    fast {set libraries $::env(FAST_LIB_FILES)}
    default {error "Unknown corner $corner"}
}
foreach library $libraries {
    read_liberty $library
}
# The final database by default; UMQ_VIEW_STAGE names an earlier one, without parasitics, to
# try the script before routing has finished.
set stage [expr {[info exists ::env(UMQ_VIEW_STAGE)] ? $::env(UMQ_VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1

# Constraints of one mode, with the port budgets resolved against the built tree
if {[info exists ::env(UMQ_VIEW_MODE)]} {
    set mode $::env(UMQ_VIEW_MODE)
    read_sdc $constraints/umq_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/umq_$mode.sdc
    exit
}

# Timing model
# write_timing_model counts the ports' driving cell into every arc, clock arrivals included,
# so the functional constraints are read with set_driving_cell turned into a no-op.
rename set_driving_cell umq_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints/umq_func.sdc
rename set_driving_cell {}
rename umq_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name umq_$corner $views/umq_$corner.lib

# Abstract and netlist, written once
if {$corner eq "slow"} {
    # The ports are placed as plain signals, and the abstract takes USE from the port.
    foreach name {clk ring_clk} {
        [[ord::get_db_block] findBTerm $name] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $views/umq.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $views/umq.v
}
