# Worst setup and hold paths of one mode at one corner, on the hand-off views

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# Cells at the corner. Both of the flow's SRAM copies hold the typical view.
lassign [dict get {ss {ss_100C_1v60 slow} tt {tt_025C_1v80 typical} ff {ff_n40C_1v95 fast}} $corner] \
    corner_lib extraction
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib
set sram_copy [expr {$corner eq "ff" ? "fast" : "slow"}]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $flow_dir/lib/${master}_$sram_copy.lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final_$extraction.spef

# The SDC places port budgets against the clock tree only once it is marked as
# built, and measures the tree on the parasitics read above
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report $views_dir/timing_${mode}_$corner.txt
sta::redirect_file_begin $report
puts "sqm_array mode $mode, cells $corner_lib, SRAMs typical, parasitics $flow_dir/final_$extraction.spef"
foreach clock [all_clocks] {
    puts [format "%s: mean arrival at the registers %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts ""
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end

set fields {slew cap input fanout}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $fields -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields -digits 3 >> $report

# The SDC as one file: shared.sdc inlined, and the sign-off helper's reference
# pins for the port budgets written out, so that it reads without the helper.
# write_sdc would do this but leaves out the case analysis.
proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set replacements [list "source constraints/shared.sdc\n" [file_text constraints/shared.sdc] \
    "source /opt/signoff/sdc.tcl\n" ""]
set reference_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
        error "$name has no reference pin"
    }
    lset words 3 [get_full_name [lindex $words 3]]
    dict set reference_pins $name [lindex $words 3]
    lappend replacements "\[at_mean_arrival $name\]" [list $words]
}

# The pins must be those the paths above were timed against
write_sdc -no_timestamp $views_dir/log/timing_${mode}_$corner.sdc
set delays [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
    [file_text $views_dir/log/timing_${mode}_$corner.sdc]]
if {![llength $delays]} {
    error "no port delay with a reference pin in the session"
}
foreach {line name pin} $delays {
    if {$pin ne [dict get $reference_pins $name]} {
        error "$name: the session times against $pin, not [dict get $reference_pins $name]"
    }
}

set text [string map $replacements [file_text constraints/$mode.sdc]]
if {[regexp -line {^\s*source|at_mean_arrival} $text]} {
    error "constraints/$mode.sdc still sources a file or calls the helper"
}
set channel [open $views_dir/sqm_array_${mode}_$corner.sdc w]
puts -nonewline $channel $text
close $channel
