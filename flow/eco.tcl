# Timing ECO on the routed block, rerouting only the nets it touches

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl

# Routed block of the source variant
# load_design names its files relative to this variant's results, so the source variant's
# folder is reached from there.
set source ../$::env(UMQ_ECO_SOURCE)
load_design $source/6_final.odb $source/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$source/6_final.spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_figures {when} {
    utl::info FLW 980 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; slew violations %d" \
        $when [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
        [sta::max_slew_violation_count]]
}

proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

# Netlist and placement before the repair
set block [ord::get_db_block]
remove_fillers
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set nets_before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
eco_figures "Before the ECO"

# Incremental global routing
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(UMQ_FLOW)/route_layers.tcl
log_cmd global_route -start_incremental

# Repair on extracted parasitics
log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin 10 -verbose
eco_figures "After the repair, on the parasitics of the unchanged nets"

set changed [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}

# Nothing to change
# The routed block then goes through as a copy of its file, and the route session is skipped.
file delete $::env(RESULTS_DIR)/6_0_eco_grt.odb
if {$changed == 0} {
    utl::info FLW 984 "The repair changed nothing; the routed block is written through"
    file copy -force $::env(RESULTS_DIR)/$source/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}
file delete $::env(RESULTS_DIR)/6_1_fill.odb

# Legalize new and resized cells only
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
utl::info FLW 982 "Cells held in place for legalization: [llength $held]"
log_cmd detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} {
        continue
    }
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 981 "Touched nets to route again: $touched"
# A few gcells can stay over capacity where the hold buffers went in (3 on M3 in the
# first ECO of run eighth_pass). The detailed route clears such spots, and its gate fails
# the stage on any mark that is left, so the global route is allowed to finish with them.
log_cmd global_route -end_incremental -allow_congestion -verbose

# The detailed route runs in sessions of its own (eco_route.tcl), under the routing lock.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
