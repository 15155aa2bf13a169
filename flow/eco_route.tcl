# Detailed routing of an ECO on a routed block: the nets that lost their wires are routed, and
# every other net keeps its wires unless the router has to move them to clear a violation.
# Sign-off's frozen check counts the nets rerouted against the base (nets_rerouted).
# Used by the timing ECO (flow/eco.tcl) and the I/O ECO (eco/io_eco_route.tcl).
#
# The router's memory follows the block and not the threads or the nets to route (36 GB at 8
# threads for the whole block, past 30 GB at 4 within an ECO's first pass), so the stage needs
# the machine to itself: make runs it under the routing lock.

proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    while {1} {
        utl::teeStringBegin
        set failed [catch {log_cmd detailed_route -output_drc $drc_report -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }

        # A pin left without an access point next to a new cell stops the router (DRT-1231),
        # even on a net that wasn't touched. The wires of such nets are removed and the routing
        # is started again, until a round names no net that still has wires.
        set cleared 0
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} {
                utl::info FLW 983 "Wires removed from [$net getName], whose pin $pin has no access point"
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        if {$cleared == 0} {
            error $message
        }
    }
    if {![design_is_routed]} {
        error "Design has unrouted nets."
    }
}
