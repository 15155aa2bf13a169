# Scan chains by location: seven on clk, chain 7 on ring_clk

set block [ord::get_db_block]
set db [ord::get_db]
set chains_on_clk 7
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Clock source of a flop, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A]
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            return ""
        }
        set net [$clock_pin getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order in a strip: up its west half and down its east half, so both ends lie near the
# south edge where the scan pins are.
proc chain_order {flops} {
    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[center $inst] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 2}]
}

# A buffer next to a scan pin, since every switching port has one
proc port_buffer {block master bterm name} {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc input_net {block master bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            return [$load findITerm Y]
        }
    }
    set buffer [port_buffer $block $master $bterm "scan_buffer_[regsub -all {\W} [$bterm getName] _]"]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $output
    return [$buffer findITerm Y]
}

proc output_pin {block master bterm} {
    set net [$bterm getNet]
    set old_driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$old_driver ne "NULL" && [string match BUF* [[[$old_driver getInst] getMaster] getName]]} {
        set input [[$old_driver getInst] findITerm A]
        $input disconnect
        return $input
    }
    if {$net ne "NULL"} {
        $bterm disconnect
    }
    set buffer [port_buffer $block $master $bterm "scan_buffer_[regsub -all {\W} [$bterm getName] _]"]
    set output [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $output
    $bterm connect $output
    return [$buffer findITerm A]
}

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk ring_clk}} {
        utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
}

# Strips
# The clk flops are cut into seven strips of equal count from west to east, one chain each.
set chains {}
set by_x [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [center $inst] 0] $inst}]]
set total [llength $by_x]
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
    set first [expr {$chain * $total / $chains_on_clk}]
    set last [expr {($chain + 1) * $total / $chains_on_clk - 1}]
    lappend chains [chain_order [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]]
}
lappend chains [chain_order [dict get $domains ring_clk]]

# Stitching
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [input_net $block $buffer_master [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $flops {
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect [net_of $block $previous]
        set previous [$flop findITerm QN]
        puts $order "$chain [$flop getName]"
    }
    [output_pin $block $buffer_master [$block findBTerm "scan_out\[$chain\]"]] connect [net_of $block $previous]
    puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $chain \
        [expr {$chain < $chains_on_clk ? "clk" : "ring_clk"}] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $order
close $report

# Constants left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm getIoType}] OUTPUT]]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
utl::info FLW 931 "Stitched [llength $chains] scan chains"

# Supplies of the new buffers
global_connect
