# Slew at the slow corner of a database and its extraction, in a session of
# its own, for flow/eco.tcl and the settle pass of flow/repair.tcl: every
# pin over LIMIT, one "pin slew" line each

source flow/common.tcl
read_stage_db $::env(STAGE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layers
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/$::env(STAGE)_slow.spef
set_max_transition $::env(LIMIT) [current_design]

utl::redirectStringBegin
report_check_types -max_slew -violators -corner slow -digits 4
set report [utl::redirectStringEnd]
set out [open $::env(OUT) w]
set count 0
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
        puts $out "$pin $slew"
        incr count
    }
}
close $out
puts "eco slew check: $count pins over $::env(LIMIT) ns"
