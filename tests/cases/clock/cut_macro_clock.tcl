# Bad input for scripts/check_clock_tree.tcl: one register file's write clock cut off the tree

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        [$inst findITerm wclk] disconnect
        puts "[$inst getName]/wclk cut off"
        break
    }
}
