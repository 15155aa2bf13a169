# Clock tree, balance of the gated branches
#
# The tree builder balances gated branches against free ones in whole delay buffers, and at SS
# the registers spread over 97 ps. Every clock gate whose registers arrive more than the window
# ahead of the latest register gets buffers ahead of its clock pin, one round at a time, as long
# as its own latest register stays under the latest of the tree.

set window 60.0
set delay_master BUFx2_ASAP7_75t_SL

set block [ord::get_db_block]

proc clock_gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Registers of each gate
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
        continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    dict lappend registers [clock_gate_of $pin] $pin
}

for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set latest 0.0
    set earliest 1e9
    dict for {gate pins} $registers {
        set late [lmap pin $pins {get_property $pin arrival_max_rise}]
        dict set branch $gate [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$late])}]
        set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$late])}]
    }
    utl::info FLW 950 [format "Round %d: registers from %.1f to %.1f ps at SS" $round $earliest $latest]

    set inserted 0
    dict for {gate span} $branch {
        lassign $span first last
        if {$gate eq "" || $first >= $latest - $window || $last >= $latest - 10.0} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell $delay_master -load_pins \
            [get_pins [$gate getName]/CLK] -location [list [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]] -buffer_name clock_delay -net_name clock_delay]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        incr inserted
    }
    utl::info FLW 951 "Round $round: delay buffers inserted ahead of $inserted clock gates"
    if {$inserted == 0} {
        break
    }
}
