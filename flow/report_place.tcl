# Placed design at the slow corner in functional mode: slack, worst paths by unit, cell mix

source $::env(SCRIPTS_DIR)/util.tcl
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(UMQ_CHECK_ODB)
read_sdc constraints/umq_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set out [open $::env(UMQ_REPORT) w]

# Slack
puts $out "Slow corner (SS, 0.63 V, 100 C), functional mode, placement parasitics"
puts $out [format "WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Worst paths by unit
# The unit is the first level of the endpoint's hierarchical name.
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
puts $out "Violating endpoints: [llength $ends]"
set units {}
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    regexp {^([^/.\\\[]+)} $endpoint -> unit
    if {![dict exists $units $unit]} {
        set startpoint [get_full_name [get_property $end startpoint]]
        dict set units $unit [list 0 [get_property $end slack] $startpoint $endpoint]
    }
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
}
puts $out ""
puts $out [format "%-16s %9s %10s  %s" unit endpoints "worst ps" "worst path"]
dict for {unit row} $units {
    lassign $row count slack startpoint endpoint
    puts $out [format "%-16s %9d %10.1f  %s -> %s" $unit $count $slack $startpoint $endpoint]
}

puts $out ""
puts $out "Worst 15 paths"
foreach end [lrange $ends 0 14] {
    puts $out [format "%8.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out

# Cell mix
set cells 0
set slvt 0
set flops 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        incr flops
    }
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(UMQ_REPORT) a]
puts $out ""
puts $out [format "Standard cells (no taps or fill): %d, %.0f um2, of which %d flops" $cells [expr {$area / double($dbu * $dbu)}] $flops]
puts $out [format "SLVT: %d cells, %.1f%% (limit 28%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $out
puts [exec cat $::env(UMQ_REPORT)]
