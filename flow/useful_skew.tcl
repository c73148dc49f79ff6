# Useful skew for the settle pass of flow/repair.tcl: a setup miss that
# sizing cannot mend gets its capture clock later, by the next larger delay
# cell where the tree already has one on the way to that register

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Clock pins below a tree cell, through buffers, inverters and clock gates
proc clock_sinks {inst} {
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set passes 0
            foreach term [$load getITerms] {
                if {[$term isOutputSignal] && [[$term getMTerm] getName] in {X Y GCLK}} { set passes 1 }
            }
            if {$passes} {
                lappend sinks {*}[clock_sinks $load]
            } else {
                lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

proc endpoint_slack {pin corner side} {
    set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner -sort_by_slack]
    if {![llength $ends]} { return 1e9 }
    sta::time_sta_ui [[lindex $ends 0] slack]
}

# The last delay cell on the capture clock path of a path end
proc capture_delay_cell {end} {
    set found NULL
    foreach pin [[$end target_clk_path] pins] {
        set name [get_full_name $pin]
        set name [string range $name 0 [string last / $name]-1]
        if {$name eq ""} continue
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $::delay_cells} { set found $inst }
    }
    return $found
}

# A swap stands if the end's slack rises, the design's worst setup and hold
# are no worse (hold at least at the repair's margin), and no sink below the
# cell arrives after the latest sink of the whole tree, so that insertion
# delay and skew stay as built. Scan paths are timed for hold too.
proc delay_capture_clocks {margin hold_margin} {
    unset_case_analysis [get_ports scan_en]
    set latest [latest_arrival [all_registers -clock_pins]]
    set undone [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set tried [dict create]
        set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        # A path end lasts only until the next search, so its pin and cell are
        # read first
        set candidates {}
        foreach end $ends {
            lappend candidates [list [get_full_name [$end pin]] [capture_delay_cell $end]]
        }
        set swapped 0
        foreach candidate $candidates {
            lassign $candidate pin cell
            if {$cell eq "NULL" || [dict exists $tried [$cell getName]] || [dict exists $undone [$cell getName]]} continue
            dict set tried [$cell getName] 1
            set master [[$cell getMaster] getName]
            set step [lsearch $::delay_cells $master]
            if {$step == [llength $::delay_cells] - 1} continue

            set slack [endpoint_slack $pin slow max]
            set setup [worst_slack slow max]
            set hold [worst_slack fast min]
            $cell swapMaster [[ord::get_db] findMaster [lindex $::delay_cells $step+1]]
            set new_slack [endpoint_slack $pin slow max]
            set new_setup [worst_slack slow max]
            set new_hold [worst_slack fast min]
            set arrival [latest_arrival [clock_sinks $cell]]
            set keep [expr {$new_slack > $slack && $new_setup >= $setup && $arrival <= $latest \
                && $new_hold >= min($hold, $hold_margin)}]
            puts [format "skew: %s %s to %s for %s: slack %.3f to %.3f, worst setup %.3f to %.3f, hold %.3f to %.3f, latest sink %.3f of %.3f ns, %s" \
                [$cell getName] $master [lindex $::delay_cells $step+1] $pin $slack $new_slack \
                $setup $new_setup $hold $new_hold $arrival $latest [expr {$keep ? "kept" : "undone"}]]
            if {$keep} {
                incr swapped
            } else {
                $cell swapMaster [[ord::get_db] findMaster $master]
                dict set undone [$cell getName] 1
            }
        }
        if {!$swapped} break
    }
    set_case_analysis 0 [get_ports scan_en]
}
