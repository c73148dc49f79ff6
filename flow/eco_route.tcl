# Route of the eco revision's changed nets, its antenna, slew and cell
# checks, and its views. flow/eco.tcl runs it after the edit. With
# ROUTE_RESUME=1 it starts on its own from the database written before a
# route that stopped on a pin without an access point.

if {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)} {
    source flow/eco_netlist.tcl
    read_db $snapshot
    open_layout

    # Resumed: the nets on pins without an access point are routed again
    # too, as are those of the edit
    set file [open $state_file]
    set state [read $file]
    close $file
    foreach name [dict get $state nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set changed_nets $name $net }
    }
    foreach name [dict get $state spares] {
        dict set used_spares $name [$block findInst $name]
    }
    set file [open $no_access_file]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    global_route -start_incremental
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no cell for $pin" }

        # A spare that the edit took is no cell to move, so its connections
        # go to the next free spare of its type, and it is tied off again
        if {[dict exists $used_spares [$inst getName]] && ![string match *df* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            set other [take_spare [[$inst getMaster] getName] $x $y]
            set tie [nearest_tie $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                move_pin [$other findITerm [[$iterm getMTerm] getName]] $net
                move_pin $iterm [expr {[$iterm isInputSignal] ? $tie : "NULL"}]
            }
            dict unset used_spares [$inst getName]
            puts "eco: [$inst getName] left for [$other getName], since $pin has no access point"
            set inst $other
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set changed_nets [$net getName] $net
        }
    }
    dict for {name net} $changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: resumed with the nets of [llength $pins] pins without an access point routed again"
    global_route -end_incremental
    record_state
}

# Route of the changed nets. On DRT-1231 the script ends with exit code 3 and
# the pins in a file, for the make recipe to run it again from the database
# written here (a second detailed_route in one session starts from what the
# stopped one left).
set route_args [list -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
write_db $snapshot
utl::redirectStringBegin
set failed [catch {route_clean $route_args} message]
set log [utl::redirectStringEnd]
puts $log
if {$failed} {
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set pin
    }]]
    if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
    set file [open $no_access_file a]
    puts $file [join $pins "\n"]
    close $file
    puts "eco: no access point at [join $pins {, }], the route runs again from $snapshot"
    exit 3
}
file delete $snapshot

# Antenna rule on the changed nets. A diode would be a new cell, so a net
# that breaks the rule where the base did not takes a spare diode of the
# arbiter groups, nearest its violating pin, and is routed again.
proc antenna_violators {report} {
    check_antennas -report_file $report
    set violators [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        regexp {^Net: (\S+)} $line -> net
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line]} {
            if {![dict exists $violators $net] || $pin ni [dict get $violators $net]} {
                dict lappend violators $net $pin
            }
        }
    }
    close $file
    return $violators
}
set base_violators [dict create]
set file [open $eco_dir/antenna_base.rpt]
while {[gets $file line] >= 0} {
    regexp {^Net: (\S+)} $line -> net
    if {[string match *VIOLATED* $line]} { dict set base_violators $net 1 }
}
close $file
for {set round 0} {1} {incr round} {
    set new_violators [dict filter [antenna_violators $eco_dir/antenna_eco.rpt] script {net pins} {
        expr {![dict exists $base_violators $net]}
    }]
    puts "antenna round $round: [dict size $new_violators] nets break the rule where the base did not"
    if {![dict size $new_violators]} break
    if {$round == 2} { error "eco: nets still break the antenna rule: [dict keys $new_violators]" }
    global_route -start_incremental
    dict for {name pins} $new_violators {
        set net [$block findNet $name]
        set pin [lindex $pins 0]
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        lassign [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getAvgXY] found x y
        set diode [take_spare sky130_fd_sc_hd__diode_2 $x $y 300]
        move_pin [$diode findITerm DIODE] $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "antenna: [$diode getName] on $name for $pin"
    }
    global_route -end_incremental
    route_clean $route_args
}

# Slew of the changed nets on the routed layout, extracted at the slow corner
# in a session of its own by flow/extract.tcl and judged by flow/eco_slew.tcl
set eco_max_slew 0.75   ;# set_max_transition of constraints/shared.sdc
write_db $eco_dir/eco_route.odb
exec env FLOW_DIR=$eco_dir STAGE=eco_route CORNER=slow \
    openroad -no_init -no_splash -exit flow/extract.tcl >& $eco_dir/extract_eco_route.log
exec env FLOW_DIR=$eco_dir STAGE=eco_route LIMIT=$eco_max_slew OUT=$eco_dir/eco_slew.txt \
    openroad -no_init -no_splash -exit flow/eco_slew.tcl >& $eco_dir/eco_slew.log
file delete $eco_dir/eco_route.odb
set over {}
set file [open $eco_dir/eco_slew.txt]
while {[gets $file line] >= 0} {
    lassign $line pin slew
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [dict exists $changed_nets [$net getName]]} { lappend over "$pin $slew" }
}
close $file
puts "eco slew: [llength $over] pins of changed nets over $eco_max_slew ns at slow"
if {[llength $over]} { error "eco: changed nets over the slew limit: [join $over {, }]" }

# Every cell as in the base: no cell added, removed, resized or moved
proc check_cells {} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::flow_dir/final.odb
    set base_block [[$base_db getChip] getBlock]
    set added 0
    set changed 0
    foreach inst [$::block getInsts] {
        set base [$base_block findInst [$inst getName]]
        if {$base eq "NULL"} {
            incr added
            continue
        }
        if {[[$base getMaster] getName] ne [[$inst getMaster] getName] || [$base getLocation] ne [$inst getLocation]} {
            incr changed
        }
    }
    set removed [expr {[llength [$base_block getInsts]] - ([llength [$::block getInsts]] - $added)}]
    odb::dbDatabase_destroy $base_db
    puts "eco: $added cells added, $removed removed, $changed resized or moved"
    if {$added || $removed || $changed} { error "eco: the change is not in metal and vias alone" }
}
check_cells

global_connect
check_placement -verbose
foreach inst [dict values $used_spares] {
    puts [format "eco cell %s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

# Views
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v

# Estimated timing
timing_report
utilization_report

