# Clock tree, first part: the register tree alone

# Clock wires are routed on M5, whose resistance is under half the platform's clock estimate.
set_wire_rc -clock -layer M5

# Clock gates
# The clock gate wrapper names the smallest gate, which took two buffer levels to drive its
# 16 registers. Each gate is sized up before the tree is built.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
utl::info FLW 923 "Clock gates sized to ICGx3: $gates"

# Register-file clock pins
# The tree builder would balance the 24 macro clock pins with the registers. They are taken
# off the clock net here and hung on the built tree ahead of the register leaves afterwards.
set macro_clock_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin_name {rclk wclk} {
        [$inst findITerm $pin_name] disconnect
        incr macro_clock_pins
    }
}
if {$macro_clock_pins != 24} {
    utl::error FLW 921 "Expected 24 register-file clock pins, found $macro_clock_pins"
}
utl::info FLW 922 "Register-file clock pins taken off the tree: $macro_clock_pins"
