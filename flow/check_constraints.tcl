# Constraint check on the placed design in one mode (MODE): every name in the
# SDC matches something, check_setup is clean and no path is unconstrained.

source flow/common.tcl
read_stage_db placed
set_layers
set mode $::env(MODE)
set failures {}

utl::teeStringBegin
read_sdc constraints/$mode.sdc
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING STA-\d+\]|^Warning} $log]
if {$warnings} { lappend failures "$warnings warnings while reading the SDC" }

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
if {[string trim $log] ne ""} { lappend failures "check_setup is not clean" }

utl::teeStringBegin
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set log [utl::teeStringEnd]
if {[string match *unconstrained* $log]} { lappend failures "unconstrained paths" }

foreach failure $failures { puts "FAIL: $mode: $failure" }
if {[llength $failures]} { error "constraints of mode $mode failed [llength $failures] checks" }
puts "Constraints of mode $mode clean"
