# Register-file band: two rows of six macros, three facing pairs per row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Bank to slot
# Entry bank b sits in column b / 2 and handle bank h in column 4 + h / 2, with even banks in
# row 0.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_128x64"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {entry_bank\W*([0-9]+)\W} $name -> bank]} {
        set column [expr {$bank / 2}]
    } elseif {[regexp {handle_bank\W*([0-9]+)\W} $name -> bank]} {
        set column [expr {4 + $bank / 2}]
    } else {
        utl::error FLW 910 "Register file $name belongs to no known bank"
    }
    dict set macros $name [list $column [expr {$bank % 2}]]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
}
if {[dict size $macros] != 12} {
    utl::error FLW 911 "Expected 12 register files, found [dict size $macros]"
}

# Columns
# Each pair is a mirrored macro and a plain one whose pin edges face a 12 um channel. Pairs
# 0 and 1 hold the entry store and pair 2 the handle store. The 14 um gaps between pairs take
# the select and squeeze logic.
set channel 12.0
set pair_gap 14.0
set band_width [expr {3 * (2 * $macro_width + $channel) + 2 * $pair_gap}]
set columns {}
set x [expr {($core_width - $band_width) / 2.0}]
for {set pair 0} {$pair < 3} {incr pair} {
    lappend columns $x
    lappend columns [expr {$x + $macro_width + $channel}]
    set x [expr {$x + 2 * $macro_width + $channel + $pair_gap}]
}

# Rows
# The band is centred in the core. Row 0 is flipped so that its read-data pins, at the low end
# of the pin edge, face the centre like those of row 1. The 4.2 um gap between the rows is less
# than two halos plus one row, so no standard-cell row is left between them.
set row_pitch [expr {$macro_height + 4.2}]
set first_row [expr {$core_height / 2.0 - $row_pitch / 2.0 - $macro_height / 2.0}]
set rows [list $first_row [expr {$first_row + $row_pitch}]]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Placement
dict for {name slot} $macros {
    lassign $slot column row
    set x [snap [expr {$core_x + [lindex $columns $column]}] $site_width]
    set y [snap [expr {$core_y + [lindex $rows $row]}] $row_height]
    set mirrored [expr {$column % 2 == 0}]
    if {$row == 0} {
        set orientation [expr {$mirrored ? "R180" : "MX"}]
    } else {
        set orientation [expr {$mirrored ? "MY" : "R0"}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
