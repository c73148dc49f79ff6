# Clock insertion delay, skew and clock slew at one corner (CLOCK_CORNER) and mode (CLOCK_MODE)

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set work_dir $::env(CLOCK_DIR)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set macro_clock_pins {clk0 clk1}
set expected_macro_pins 20
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $::corner $::mode: $message"
}

# Inputs
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $database $spef $cell_lib constraints/$mode.sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_db $database
set block [ord::get_db_block]
read_liberty $cell_lib

# The SRAMs have only the typical view, read at every corner
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} { dict set masters [$master getName] [$master isBlock] }
}
dict for {master is_macro} $masters {
    if {!$is_macro} continue
    set lib $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    if {![file readable $lib]} { error "cannot read $lib" }
    read_liberty $lib
}
dict for {master is_macro} $masters {
    if {[get_lib_cells -quiet $master] eq ""} { error "no Liberty for $master" }
}

read_sdc constraints/$mode.sdc

# The SPEF must match the database pin for pin
utl::redirectStringBegin
read_spef $spef
set log [utl::redirectStringEnd]
set spef_warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
if {[llength $spef_warnings]} {
    puts [join [lrange $spef_warnings 0 4] \n]
    fail "[llength $spef_warnings] warnings reading the SPEF, first: [lindex $spef_warnings 0]"
}
set_propagated_clock [all_clocks]

# Flop and macro clock pins
set flops {}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $masters $master] && [dict get $masters $master]} continue
    dict set flops [get_full_name $cell] 1
    lappend sinks $pin
}
set macro_pins 0
dict for {master is_macro} $masters {
    if {!$is_macro} continue
    foreach cell [get_cells -filter "ref_name==$master" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni $macro_clock_pins} continue
            lappend sinks $pin
            incr macro_pins
        }
    }
}
if {$macro_pins != $expected_macro_pins} { fail "$macro_pins macro clock pins, expected $expected_macro_pins" }
set expected [expr {[dict size $flops] + $expected_macro_pins}]

# Late rise arrival of each sink, by the clock that reaches it. The SDC's
# derates stay in, so the figures carry the late derate of setup timing.
set arrivals {}
set unclocked {}
set shared {}
set sink_cells {}
foreach pin $sinks {
    set name [get_full_name $pin]
    dict set sink_cells [get_full_name [get_cells -of_objects $pin]] 1
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
    } elseif {[llength $clocks] > 1} {
        lappend shared "$name ([join $clocks {, }])"
    } else {
        dict lappend arrivals [lindex $clocks 0] [list [get_property $pin arrival_max_rise] $name]
    }
}
if {[llength $unclocked]} { fail "[llength $unclocked] sinks reached by no clock, first [lindex $unclocked 0]" }
if {[llength $shared]} { fail "[llength $shared] sinks reached by several clocks, first [lindex $shared 0]" }
set counted [expr {[llength $sinks] - [llength $unclocked] - [llength $shared]}]
if {$counted != $expected} {
    fail "$counted clocked sinks, expected [dict size $flops] flops and $expected_macro_pins macro pins"
}

# Figures of each clock
set figures {}
dict for {clock entries} $arrivals {
    set timed {}
    foreach entry $entries {
        if {[string is double -strict [lindex $entry 0]]} { lappend timed $entry } else { fail "no arrival at [lindex $entry 1]" }
    }
    if {![llength $timed]} continue
    set timed [lsort -real -index 0 $timed]
    lassign [lindex $timed end] latest latest_pin
    lassign [lindex $timed 0] earliest earliest_pin
    dict set figures $clock [list $latest $earliest [expr {$latest - $earliest}] [llength $entries] $latest_pin $earliest_pin]
    puts [format "  %s: latest %.3f ns at %s, earliest %.3f ns at %s" $clock $latest $latest_pin $earliest $earliest_pin]
}

# Limits on clk's sinks. In func reg_clk is reported beside them, without limits.
if {![dict exists $figures clk]} {
    fail "no sink of clk"
    set clk_figures {0 0 0 0 - -}
} else {
    set clk_figures [dict get $figures clk]
    lassign $clk_figures latest earliest skew count latest_pin earliest_pin
    if {$latest > $max_insertion} {
        fail [format "insertion %.3f ns at %s, over %.1f ns" $latest $latest_pin $max_insertion]
    }
    if {$skew > $max_skew} {
        fail [format "skew %.3f ns from %s to %s, over %.1f ns" $skew $earliest_pin $latest_pin $max_skew]
    }
}

# Transition limits as the SDC left them, read back through write_sdc
write_sdc $work_dir/${corner}_$mode.sdc
set design_limit ""
set clock_limits {}
set file [open $work_dir/${corner}_$mode.sdc]
foreach line [split [read $file] \n] {
    if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} continue
    if {![regexp {\s(\d+(?:\.\d+)?)\s} " $arguments " -> value]} continue
    if {[string match *-clock_path* $arguments]} {
        foreach {match names} [regexp -all -inline {get_clocks \{([^\}]+)\}} $arguments] {
            foreach name $names {
                if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
                    dict set clock_limits $name $value
                }
            }
        }
    } elseif {[string match {*\[current_design\]*} $arguments] && ![string match *-data_path* $arguments]} {
        set design_limit $value
    }
}
close $file
if {$design_limit eq "" && ![dict size $clock_limits]} { fail "the SDC sets no max transition" }

# Clock network from the ports to the sinks
set visited {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock source [get_full_name $source] is no connected port" }
        lappend nets [get_nets [[$bterm getNet] getName]]
    }
}
set tree_pins {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[dict exists $sink_cells [get_full_name $cell]]} continue
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set output_name [get_full_name $output]
            if {[dict exists $visited $output_name]} continue
            dict set visited $output_name 1
            lappend tree_pins $output
            set next [$output net]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
}

# Clock net parasitics
set drivers {}
foreach pin $tree_pins {
    if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]]} { dict set drivers [get_full_name $pin] 1 }
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
set section ""
set missing {}
foreach line [split $log \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "without" : "with partial"}]
    } elseif {[regexp {^\s+(\S+)$} [string map {\\ ""} $line] -> name] && [dict exists $drivers $name]} {
        dict lappend missing $section $name
    }
}
dict for {section names} $missing {
    fail "[llength $names] clock nets $section parasitics, first driven by [lindex $names 0]"
}

# Clock slew
set worst_slew 0.0
set worst_pin -
set worst_limit ""
set over {}
set tree_count 0
foreach pin $tree_pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} continue
    incr tree_count
    set slew [get_property $pin slew_max]
    set limit $design_limit
    foreach clock $clocks {
        if {[dict exists $clock_limits $clock] && ($limit eq "" || [dict get $clock_limits $clock] < $limit)} {
            set limit [dict get $clock_limits $clock]
        }
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
        set worst_limit $limit
    }
    if {$limit ne "" && $slew > $limit} { lappend over [format "%s %.3f ns over %.3f ns" [get_full_name $pin] $slew $limit] }
}
puts [format "  clock slew: worst %.3f ns at %s over %d pins of the clock network" $worst_slew $worst_pin $tree_count]
if {[llength $over]} { fail "[llength $over] clock pins over their transition limit, first [lindex $over 0]" }
if {$tree_count == 0} { fail "no clock network found" }

# Result line
lassign $clk_figures latest earliest skew count
set limit_text -
if {$worst_limit ne ""} { set limit_text [format %.3f $worst_limit] }
set line [format "%-13s %-5s %8.3f %8.3f %6.3f  %5d/%-5d  %5.3f/%-5s  %s" $corner $mode $latest $earliest $skew \
    $counted $expected $worst_slew $limit_text [expr {[llength $failures] ? "FAIL" : "PASS"}]]
dict for {clock values} $figures {
    if {$clock eq "clk"} continue
    lassign $values latest earliest skew count
    append line [format "  %s %.3f %.3f %.3f, %d sinks, no limits" $clock $latest $earliest $skew $count]
}
puts $line
if {[llength $failures]} { exit 1 }
