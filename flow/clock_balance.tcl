# Clock tree, balance of the branches
#
# The tree builder matches gated against free branches in whole delay buffers of about 33 ps at
# SS. With them the registers spread over 97 ps and the latest came 353 ps after the pin. Its
# delay buffers are taken out here. Then every leaf driver (a clock buffer or a clock gate)
# whose registers begin more than the window ahead of the latest register gets a BUFx2 ahead of
# its clock input, one round at a time, as long as its own latest register stays 10 ps under
# the latest of the tree.

set window 50.0
set delay_master BUFx2_ASAP7_75t_SL

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree builder's delay buffers
set removed 0
foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[[$iterm getInst] getName] ne [$inst getName]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
}
utl::info FLW 949 "Delay buffers of the tree builder removed: $removed"

# Registers of each leaf driver, with the driver's clock input
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin clocks] eq ""} {
        utl::error FLW 947 "No clock reaches [get_full_name $pin]"
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
        continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 948 "No clock driver for [get_full_name $pin]"
    }
    dict lappend registers [$driver getName] $pin
}

for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set latest 0.0
    set earliest 1e9
    set branch [dict create]
    dict for {driver pins} $registers {
        set late [lmap pin $pins {get_property $pin arrival_max_rise}]
        set first [tcl::mathfunc::min {*}$late]
        set last [tcl::mathfunc::max {*}$late]
        dict set branch $driver [list $first $last]
        set latest [expr {max($latest, $last)}]
        set earliest [expr {min($earliest, $first)}]
    }
    utl::info FLW 950 [format "Round %d: registers from %.1f to %.1f ps at SS" $round $earliest $latest]

    set inserted 0
    dict for {driver span} $branch {
        lassign $span first last
        if {$first >= $latest - $window || $last >= $latest - 10.0} {
            continue
        }
        set inst [$block findInst $driver]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $driver/$input] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay -net_name clock_delay]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        incr inserted
    }
    utl::info FLW 951 "Round $round: delay buffers inserted ahead of $inserted leaf drivers"
    if {$inserted == 0} {
        break
    }
}
