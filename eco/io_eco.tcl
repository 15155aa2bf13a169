# I/O ECO of the umq block on the routed base database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(UMQ_IO_ECO_BASE)
log_cmd read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Base parasitics and the ECO's constraints
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $base/6_final.spef
}

# Port budgets count from the mean clock arrival on the built tree, measured on these parasitics.
set ::clock_tree_built 1
read_sdc $::env(UMQ_IO_ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_figures {when} {
    utl::info FLW 990 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
        $when [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    foreach {group from to} {
        arrivals arr_* {}
        results_ready res_ready {}
        outputs {} {arr_ready res_*}
    } {
        set options [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
        foreach corner $::env(CORNERS) {
            foreach side {max min} {
                set path [find_timing_paths {*}$options -path_delay $side -corner $corner]
                set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
                utl::info FLW 991 "$when: $group $corner $side slack $slack ps"
            }
        }
    }
}

# Connections, cells and places of every signal net
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend terms [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $terms]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before [$net getName] [net_signature $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
eco_figures "Base layout, ECO constraints"

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(UMQ_FLOW)/route_layers.tcl
global_route -start_incremental

# Result pins
# The results take the west half of the south edge in port order, on M5 like the other south
# pins, and end 5 um west of the middle to stay clear of the clock pin and its input buffer.
# They stand four tracks apart, twice the base's pitch, because all 97 nets come in from the
# east and their access on M5 is the tightest spot of the reroute.
set results {}
foreach bterm [$block getBTerms] {
    if {[string match res_* [$bterm getName]]} {
        lappend results [$bterm getName]
    }
}
set results [lsort -dictionary $results]
set middle [expr {[[$block getDieArea] dx] / 2}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set last [lsearch -sorted -integer -bisect $tracks [expr {$middle - 5 * $dbu}]]
set first [expr {$last - 4 * ([llength $results] - 1)}]
if {$first < 0} {
    utl::error FLW 992 "The result pins do not fit west of the middle"
}
set pin_height [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] dy] / double($dbu)}]
set index $first
foreach name $results {
    set x [expr {[lindex $tracks $index] / double($dbu)}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_height / 2}]] \
        -pin_size [list 0.024 $pin_height] -force_to_die_boundary -placed_status
    incr index 4
}
utl::info FLW 993 [format "Result pins from x = %.3f to %.3f um on the south edge" \
    [expr {[lindex $tracks $first] / double($dbu)}] [expr {[lindex $tracks $last] / double($dbu)}]]

# Stub buffers where a port buffer shares its net
# A port buffer whose inner net also reaches other cells (res_valid feeds the credit return,
# res_ready a wide cone) gets a buffer at its own place in front of it (output) or behind it
# (input). The long wire to the new pin is then a net of its own between two cells that the
# repair may change, and the cells that stay behind keep their net and its wires.
set stubs {}
foreach name $results {
    set bterm [$block findBTerm $name]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set inner {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ne [$bterm getNet]} {
                set inner $net
            }
        }
        if {$inner eq "" || [llength [$inner getITerms]] <= 2} {
            continue
        }
        set box [$inst getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set stub umq_io_eco_stub_[llength $stubs]
        if {$output} {
            set load [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -location $location \
                -buffer_name $stub -net_name ${stub}_net
        } else {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$inner getName]] \
                -location $location -buffer_name $stub -net_name ${stub}_net
        }
        lappend stubs $stub
    }
}
utl::info FLW 997 "Stub buffers in front of or behind shared port buffers: [llength $stubs]"

# Port buffers beside the new pins
# Each result port has its own buffer from the flow. It goes to the first row below its pin, so
# that the long wire from the east is inside the block, where the repair can buffer it.
set core_bottom [[$block getCoreArea] yMin]
set moved {}
foreach name $results {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] $core_bottom
        lappend moved [$inst getName]
    }
}
utl::info FLW 994 "Port buffers moved: [llength $moved]"

# Nets whose pins moved lose their wires now.
set rerouted {}
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted} {
            lappend rerouted [$net getName]
        }
    }
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Parasitics for the repair
# The resizer estimates every net that it changes, which works only after a placement estimate
# of all nets. That estimate replaces the base's extracted parasitics, so those are read again
# on top, and the nets whose pins moved are estimated once more. Every edit must come before
# the first estimate, or the repair stops with EST-0104.
log_cmd estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $base/6_final.spef
}
foreach name $rerouted {
    est::estimate_parasitic_net [get_nets $name]
}
# The timer keeps its delays over a new estimate, so they are all computed again.
sta::delays_invalid
eco_figures "Pins moved, before the repair"

# Repair scope
# Only the logic between the ECO's ports and their registers may change. Every other cell and
# net is held with dont_touch for the repair and released after it, and so is every cell with a
# pin on a clock net, which covers the tree, the registers and the register files.
set scope_cells {}
foreach cell [concat [get_fanout -from [get_ports {arr_* res_ready}] -flat -only_cells] \
        [get_fanin -to [get_ports {arr_ready res_*}] -flat -only_cells]] {
    dict set scope_cells [get_full_name $cell] 1
}
set scope_nets {}
foreach bterm [$block getBTerms] {
    if {[string match arr_* [$bterm getName]] || [string match res_* [$bterm getName]]} {
        dict set scope_nets [[$bterm getNet] getName] 1
    }
}
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
    set clocked [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked || ![dict exists $scope_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_cells
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set scope_nets [$net getName] 1
            }
        }
    }
}
# A net stays free only if every load on it may change: the resizer stops (RSZ-3006) when a
# buffer it places ahead of loads would take a held pin, so a net that reaches a held cell is
# held too, whichever cell drives it.
foreach net [$block getNets] {
    set held [expr {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $scope_nets [$net getName]]}]
    foreach iterm [$net getITerms] {
        if {!$held && [$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
            set held 1
        }
    }
    if {$held} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
utl::info FLW 995 "Held for the repair: $held_cells instances, $held_nets nets"

# Repair
# The setup margin covers the new wires, which are timed on Steiner estimates until they are
# routed and extracted. Hold is not repaired here, because the moved pins only lengthen their
# paths, and a hold buffer on a held register's output stops the repair (RSZ-3009).
# A free cell may still have a held input net, and pin swaps, gate clones and buffer removal
# each connect a pin to the cell's input nets (ODB-0373 on a held net), so the repair sizes,
# swaps thresholds and buffers only.
repair_design -verbose
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
eco_figures "After the repair"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Legalize
# Cells that kept their master and place are locked, so only the new, resized and moved ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName] && $name ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute
# Every net whose connections, cells, places or pins changed loses its wires. The global router
# routes only those, and the detailed router keeps every other wire.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        lappend touched $net
    }
}
utl::info FLW 996 "Nets to route again: [llength $touched]"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/io_eco_congestion.rpt

# The detailed route runs in a session of its own, under the machine's routing lock.
write_db $::env(RESULTS_DIR)/5_1_io_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
