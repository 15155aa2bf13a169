# Bad input for scripts/check_floorplan.py --final: one register file turned from R0 to MY in place

read_db $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "R0"} {
        set status [$inst getPlacementStatus]
        set before [$inst getBBox]
        set x_before [$before xMin]
        set y_before [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        set after [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $x_before - [$after xMin]}] [expr {$y + $y_before - [$after yMin]}]
        $inst setPlacementStatus $status
        puts "[$inst getName] turned to MY"
        break
    }
}
write_db $::env(CASE_OUT)
