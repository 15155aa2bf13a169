# Register files set off the M5 tracks, before global routing
#
# The macro's pins are 24 nm squares on M4 in one column at its pin edge, and the router reaches
# them only by a via up to M5. Where an M5 track ran through that column, every pin's via sat
# on the one track, and detailed routing found no path out of four entry macros (DRT-0255). The
# macros that routed have their pin column 20 nm past a track, so each macro is moved right by
# a few nm until it lies so as well. Cells keep at least the 2 um halo from every macro.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_offset [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_offset}]
set pin_gap [expr {round(0.020 * $dbu)}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set pin_x [[[$inst findITerm {wdata_in[0]}] getBBox] xMin]
    set shift [expr {($pin_gap - ($pin_x - $m5_offset)) % $m5_pitch}]
    if {$shift == 0} {
        continue
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    utl::info FLW 960 "[$inst getName] moved $shift nm right, off the M5 tracks"
}
