# Pin sides of the umq block

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 901 "No port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# West, north and east
# Each interface is one group in port order along its edge.
foreach {side edge} {WEST left NORTH top EAST right} {
    set names [ports_matching $block $::env(UMQ_PINS_$side)]
    set_io_pin_constraint -pin_names $names -region $edge:*
    set_io_pin_constraint -group -order -pin_names $names
}

# South
# The clock enters at the middle of the south edge and the other south pins follow it to the
# east. The west half stays empty for the result pins, which a later revision moves there.
set south [ports_matching $block $::env(UMQ_PINS_SOUTH)]
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle + 0.5}]-[expr {$middle + 2.0}]
set others [lsearch -all -inline -not -exact $south clk]
set_io_pin_constraint -pin_names $others -region bottom:[expr {$middle + 3.0}]-[expr {$die_width - 2.0}]
set_io_pin_constraint -group -order -pin_names $others

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1.0
