# Clock gates beside their registers
#
# Synthesis gives one gate to each enable, and the largest gates clock up to 170 registers over
# 70 um. The tree builder then hangs a tree of three buffer levels behind each of them, which
# put the latest register ten levels from the pin. Here each gate's registers are split into
# groups of at most 14 within a 32 um half-perimeter, and every group gets a copy of the gate
# at its centre, on the same clock, enable and test enable. The gated nets then need no tree.
# With groups of 20 within 40 um (run fourth_pass), an ICGx4 copy that drove 18 registers gave
# 64.6 ps of clock slew at TT against 60 ps; 14 registers on a shorter net keep it under.

# The hook runs inside a procedure, so the settings that split_sinks reads are global.
set ::group_size 14
set ::group_span 32.0
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Recursive halving along the longer side until every group is small and close enough
proc split_sinks {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $::group_size && ($width + $height) <= $::group_span * $::dbu} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc group_center {points} {
    set count [llength $points]
    set x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}]]}]
    set y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]]}]
    return [list $x $y]
}

# The tree builder drops one of two sinks that stand on the same point, and then leaves its
# clock pin unconnected (CTS-0179). Gates of neighbouring buffer entries can share a group
# centre, so a point that a gate or register already holds moves the gate one site east.
set ::site_width [[lindex [$block getRows] 0] getSpacing]
set ::taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
        dict set ::taken [$inst getLocation] 1
    }
}

proc free_point {x y} {
    while {[dict exists $::taken "$x $y"]} {
        incr x $::site_width
    }
    dict set ::taken "$x $y" 1
    return [list $x $y]
}

set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]

set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend points [sink_point $iterm]
        }
    }
    if {[llength $points] == 0} {
        utl::error FLW 940 "Clock gate [$gate getName] drives nothing"
    }
    set groups [split_sinks $points]

    # The first group keeps the gate, each further one gets a copy
    lassign [free_point {*}[group_center [lindex $groups 0]]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $copy_net setSigType CLOCK
        foreach pin_name {CLK ENA SE} {
            set net [[$gate findITerm $pin_name] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 942 "[$gate getName]/$pin_name is not connected"
            }
            [$copy findITerm $pin_name] connect $net
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [free_point {*}[group_center $group]] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
utl::info FLW 941 "Clock gates: [llength $gates], copies beside their registers: $copies"
