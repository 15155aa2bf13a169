# Scan flop swap: every plain flop takes its scan twin of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer first stages stay plain flops. A scan path into them would give the stage a
# second fan-out, which the crossing rules forbid.
set excluded_patterns {*first_stage*}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Shift inputs wait on one tie net until the chains are stitched after global placement.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net

set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* $master_name]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        dict lappend kept "$master_name (no scan twin)" [$inst getName]
        continue
    }
    set skip 0
    foreach pattern $excluded_patterns {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} {
        dict lappend kept "$master_name (synchronizer first stage)" [$inst getName]
        continue
    }
    # The scan twin has two more pins, so the flop is rebuilt under its own name.
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $tie_net
    dict incr swapped "$master_name -> [$scan_master getName]"
}

# Report
set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
set total 0
dict for {change count} $swapped {
    puts $report [format "%-45s %6d" $change $count]
    incr total $count
}
puts $report [format "%-45s %6d" "scan flops" $total]
dict for {reason names} $kept {
    puts $report [format "%-45s %6d" "kept $reason" [llength $names]]
    foreach name [lsort $names] {
        puts $report "    $name"
    }
}
close $report
utl::info FLW 921 "Swapped $total flops to scan flops, kept [llength [concat {*}[dict values $kept]]] plain"
