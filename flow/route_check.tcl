# Detailed route that fails its stage when the router ends with violations.
# The router's own marker report is the judge, so an old one goes first.
proc route_clean {route_args} {
    set report [dict get $route_args -output_drc]
    file delete -force $report
    detailed_route {*}$route_args
    check_route_report $report
}

proc check_route_report {report} {
    if {![file exists $report]} { error "detailed route wrote no marker report $report" }
    set markers [open $report]
    set count 0
    while {[gets $markers line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $markers
    if {$count} { error "detailed route ended with $count violations (markers in $report)" }
    puts "detailed route: no violations left ($report)"
}

# The router's pin access summary must be there, and give every macro pin an
# access point
proc check_macro_access {access_log} {
    if {![regexp {#macroGenAp\s*=\s*(\d+)} $access_log -> generated] || \
        ![regexp {#macroNoAp\s*=\s*(\d+)} $access_log -> missing]} {
        error "pin access: no macro access summary in the router's log"
    }
    if {$missing} { error "pin access: $missing macro pins without an access point" }
    puts "pin access: $generated access points on the macros, no macro pin without one"
}
