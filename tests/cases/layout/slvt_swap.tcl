# Bad input for scripts/check_floorplan.py --final: cells swapped to their SLVT twins until 30% are SLVT

read_db $::env(CASE_IN)
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lappend cells $inst
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set target [expr {int(ceil(0.30 * [llength $cells]))}]
foreach inst $cells {
    if {$slvt >= $target} {
        break
    }
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr slvt
        }
    }
}
puts "$slvt of [llength $cells] cells are SLVT"
write_db $::env(CASE_OUT)
