# -----------------------------------------------------------------------------
# eco_route.tcl : detailed route of a changed block, with retries
# -----------------------------------------------------------------------------

# A detailed route on a routed block can stop on a pin without an access
# point (DRT-1231) on a net that the change did not touch. That net loses
# its wires too, and the route runs again, at most twice. The error's text
# reaches only the log, not the Tcl result, so the pins are read from a copy
# of the log. Each caller's touch proc marks a net as changed. Returns the
# number of retries and the nets that they routed again.
proc route_with_retries {tag log_stem command} {
    set block    [ord::get_db_block]
    set attempts 0
    set rerouted {}
    while {1} {
        set route_log ${log_stem}_$attempts.log
        if {![catch {tee -file $route_log $command} message]} {
            return [list $attempts $rerouted]
        }
        incr attempts
        if {![string match *DRT-1231* $message] || $attempts > 2} {
            error "$tag: detailed route stopped with $message"
        }

        # Pins without access, read from the log
        set stream [open $route_log r]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
        close $stream
        set nets {}
        foreach {match pin} $pins {
            if {![regexp {^(.*)/([^/]+)$} $pin -> name term]} {
                error "$tag: cannot read pin $pin of DRT-1231"
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $name]]
            }
            if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
                error "$tag: DRT-1231 names $pin, which is on no net"
            }
            lappend nets [[$inst findITerm $term] getNet]
        }
        if {[llength $nets] == 0} {
            error "$tag: DRT-1231 without a pin in $route_log"
        }

        # Their wires removed and routed again
        global_route -start_incremental
        foreach net $nets {
            touch $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend rerouted $net
        }
        global_route -end_incremental
        puts "$tag: DRT-1231, [llength $nets] more nets routed again: [lmap net $nets {$net getName}]"
    }
}
