# Detailed route of an ECO on a routed block, one session a try
#
# The nets that the ECO touched have no wires and new global routes. The router routes them and
# keeps every other wire unless it has to move it to clear a violation. Used by the timing ECO
# (flow/eco.tcl) and the I/O ECO (eco/io_eco.tcl). The router holds the whole block (about 36 GB
# at 8 threads), so make runs each session under the routing lock.
#
# A pin that has no access point inside a worker stops the router (DRT-1231), on a net that was
# not touched as well. A second detailed_route in the same session starts from the stopped
# route's wires and keeps its violations, so each try is a new session from the ECO's globally
# routed database (UMQ_ROUTE_ODB). The listed nets lose their wires first: those of
# flow/eco_pin_points.py and those named by earlier stops. A stop adds its net to the list for
# the next try. Make then reads the router's report of the finished try (scripts/route_gate.py)
# and removes 6_1_fill.odb if the report holds any mark.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(UMQ_ROUTE_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Listed nets
set stem $::env(UMQ_ROUTE_STEM)
set strip_file $::env(RESULTS_DIR)/${stem}_strip.txt
set stripped {}
if {[file exists $strip_file]} {
    set channel [open $strip_file]
    set stripped [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach name $stripped {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 985 "Net $name of $strip_file is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 986 "Listed nets without wires: [llength $stripped]"

# The router writes its report only when it finishes, so an earlier try's report is removed
# first. The error carries only its number, so the pin is read from the router's log.
set report $::env(REPORTS_DIR)/${stem}_drc.rpt
file delete $report
utl::teeStringBegin
set failed [catch {log_cmd detailed_route -output_drc $report -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
        error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error $message
    }
    set name [[$iterm getNet] getName]
    if {$name in $stripped} {
        utl::error FLW 987 "DRT-1231 again on $pin, whose net $name had no wires"
    }
    set channel [open $strip_file a]
    puts $channel $name
    close $channel
    utl::warn FLW 988 "DRT-1231 on $pin; its net $name loses its wires in the next try"
    exit 3
}
if {![design_is_routed]} {
    utl::error FLW 989 "Design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
