# Bad input for scripts/check_clock_tree.tcl: one register file's write clock behind ten more buffers

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set macro $inst
        break
    }
}
set pin [$macro findITerm wclk]
set net [$pin getNet]
set box [$pin getBBox]

# Chain
# The buffers sit on the pin, so the added delay is that of the cells alone.
for {set index 0} {$index < 10} {incr index} {
    set inst [odb::dbInst_create $block $buffer late_clock_buffer_$index]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$inst findITerm Y] connect $net
}
$pin disconnect
$pin connect $net
puts "[$macro getName]/wclk behind 10 more buffers"
