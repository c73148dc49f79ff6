# Stage reports: slack by corner, utilization and the worst paths with their
# depth and cell delay

proc utilization_report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
        }
    }
    puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Start, end, slack, logic levels and data arrival of the worst paths
proc path_depth_report {corner count} {
    set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    puts [format "%8s %6s %8s  %s" slack levels arrival startpoint/endpoint]
    foreach end $ends {
        set path [$end path]
        set pins [lreverse [$path pins]]
        # Skip the ideal clock network up to the launching pin
        set first 0
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[regexp {/(Q|Q_N|dout\d\[\d+\])$} $name] || ([$pin is_top_level_port] && $name ni {clk reg_clk})} break
            incr first
        }
        set pins [lrange $pins $first end]
        set start [lindex $pins 0]
        set levels 0
        foreach pin [lrange $pins 1 end] {
            if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} { incr levels }
        }
        puts [format "%8.3f %6d %8.3f  %s -> %s" [sta::time_sta_ui [$end slack]] $levels \
            [sta::time_sta_ui [$path arrival]] [get_full_name $start] [get_full_name [$end pin]]]
    }
}

proc worst_slack {corner side} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "none" }
    format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc timing_report {} {
    puts "worst setup slack at slow: [worst_slack slow max] ns"
    puts "worst hold slack at fast: [worst_slack fast min] ns"
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3
    path_depth_report slow 20
}

# Insertion delay of clk at the slow and fast corners, from the pin to every
# register and macro clock pin
proc clock_report {} {
    foreach corner {slow fast} {
        report_clock_latency -clock clk -scenes $corner
    }
}
