# ------------------------------------------------------------------
# route_messages.tcl    Overflow read from the router's messages
# ------------------------------------------------------------------

# The place-and-route tool reports global-route overflow only in its
# log (GRT-9010) and otherwise ends global_route with LPN-0001. A log
# with neither line is an error, never a clean route.
proc route_overflow {log} {
    if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $log -> edges tracks]} {
        return "$tracks tracks over on $edges gcell edges"
    }
    if {[regexp {LPN-0001\] global_route:} $log]} {
        return "none"
    }
    error "global route overflow not reported"
}
