# Free spare cells of a database, by group and type. A spare is free while
# every data input sits on its group's tie net, and a spare antenna diode
# while its pin is open.
read_db $::env(SPARE_DB)

set free [dict create]
set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([a-z]+\d*(?:_\d+)?)_(\w+?)_\d+$} [$inst getName] -> group type]} continue
    if {$type eq "tie"} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" && $group eq "antenna"} continue
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { set tied 0 }
    }
    if {$tied} {
        dict incr free "$group $type"
    } else {
        dict incr used "$group $type"
    }
}
if {![dict size $free] && ![dict size $used]} { error "no spare cells in $::env(SPARE_DB)" }

set groups [lsort -unique [lmap key [concat [dict keys $free] [dict keys $used]] { lindex $key 0 }]]
set total_free 0
set total_used 0
foreach group $groups {
    set line {}
    foreach key [lsort [dict keys $free "$group *"]] {
        lappend line "[lindex $key 1] [dict get $free $key]"
        incr total_free [dict get $free $key]
    }
    set taken {}
    foreach key [lsort [dict keys $used "$group *"]] {
        lappend taken "[lindex $key 1] [dict get $used $key]"
        incr total_used [dict get $used $key]
    }
    puts [format "%-12s free: %s" $group [join $line {, }]]
    if {[llength $taken]} { puts [format "%-12s used: %s" "" [join $taken {, }]] }
}

# Free cells by type over all groups
set by_type [dict create]
dict for {key count} $free { dict incr by_type [lindex $key 1] $count }
puts "free by type: [join [lmap type [lsort [dict keys $by_type]] { list $type [dict get $by_type $type] }] {, }]"
puts "spare cells: $total_free free, $total_used used, in [llength $groups] groups"
