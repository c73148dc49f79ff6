# Synthesized cells by top-level instance, buffers and ties counted apart

read_db $::env(FLOW_DIR)/synth.odb
set counts [dict create]
set buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    dict incr counts $unit
    if {[regexp {__(buf|conb|clkbuf)_} [[$inst getMaster] getName]]} { dict incr buffers $unit }
}
set total 0
set total_buffers 0
puts [format "%-28s %8s %8s" unit cells buffers]
foreach unit [lsort [dict keys $counts]] {
    set extra [expr {[dict exists $buffers $unit] ? [dict get $buffers $unit] : 0}]
    puts [format "%-28s %8d %8d" $unit [dict get $counts $unit] $extra]
    incr total [dict get $counts $unit]
    incr total_buffers $extra
}
puts [format "%-28s %8d %8d" total $total $total_buffers]
