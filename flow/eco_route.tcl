# Route of the eco revision's changed nets, its antenna, slew and cell
# checks, and its views. flow/eco.tcl runs it after the edit.
#
# Each route runs in a session of its own (flow/eco_hold_route.tcl) on the
# DEF of this database, with every net that has wires held as it stands, and
# the wires of the nets that it routes come back here. This session never
# runs the router itself.

# Wires of the nets in a DEF's NETS section that have none here. The DEF
# wiring statements map one to one onto the wire encoder: a layer starts a
# path, a point extends it, a via name changes layer, and RECT adds a patch
# at the last point.
proc import_wires {def_file} {
    set block $::block
    set tech [$block getTech]
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[string match "NETS *" $line]} break
    }
    set imported 0
    set entry ""
    while {[gets $file line] >= 0} {
        if {[string match "END NETS*" $line]} break
        append entry " " $line
        if {![regexp {;\s*$} $line]} continue
        set tokens [regexp -all -inline {\S+} $entry]
        set entry ""
        set net [$block findNet [lindex $tokens 1]]
        if {$net eq "NULL"} { error "eco: net [lindex $tokens 1] of $def_file is not in the database" }
        if {[$net getWire] ne "NULL"} continue
        set at [lsearch -exact $tokens ROUTED]
        if {$at < 0} continue
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set i [expr {$at + 1}]
        set x 0
        set y 0
        set count [llength $tokens]
        while {$i < $count} {
            set token [lindex $tokens $i]
            if {$token eq "+" || $token eq ";"} break
            if {$token eq "NEW"} {
                incr i
                continue
            }
            set layer [$tech findLayer $token]
            if {$layer ne "NULL" && [lindex $tokens [expr {$i + 1}]] eq "("} {
                $encoder newPath $layer ROUTED
                incr i
                continue
            }
            if {$token eq "("} {
                set close [lsearch -exact -start $i $tokens ")"]
                set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
                if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
                # The binding takes a third number as the extension, and
                # rejects the form with an extension and a property
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
                set i [expr {$close + 1}]
                continue
            }
            if {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                set i [expr {$i + 7}]
                continue
            }
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia $token]
                if {$via eq "NULL"} { error "eco: via $token of $def_file is not in the database" }
                $encoder addVia $via
            }
            incr i
        }
        $encoder end
        incr imported
    }
    close $file
    return $imported
}

# One route in its own session. Returns 0 when the route is clean, 3 when a
# pin had no access point (the pins in $no_access_file), 4 when held nets
# stood in the way of a clean route (their names in $release_file), and 5
# when changed nets were left against frozen ones (in $stuck_file).
set release_file $eco_dir/hold_release.txt
set stuck_file $eco_dir/hold_stuck.txt
proc hold_route {attempt} {
    set in $::eco_dir/hold_in.def
    set out $::eco_dir/hold_out.def
    file delete -force $out $::no_access_file $::release_file $::stuck_file
    write_def $in
    set status [catch {exec env ECO_FLOW_DIR=$::eco_dir HOLD_IN=$in HOLD_OUT=$out \
        HOLD_DRC=$::eco_dir/eco_drc_$attempt.rpt HOLD_NO_ACCESS=$::no_access_file HOLD_RELEASE=$::release_file \
        HOLD_STUCK=$::stuck_file \
        openroad -no_init -no_splash -threads [thread_count] -exit flow/eco_hold_route.tcl \
        >& $::eco_dir/hold_route_$attempt.log} message options]
    set code 0
    if {$status} {
        set error_code [dict get $options -errorcode]
        if {[lindex $error_code 0] ne "CHILDSTATUS"} { error "eco: hold route: $message" }
        set code [lindex $error_code 2]
    }
    puts "eco: route $attempt ended with code $code ([file tail $::eco_dir/hold_route_$attempt.log])"
    if {$code == 0} {
        puts "eco: [import_wires $out] nets routed"
        file delete $in $out [file rootname $out]_in.def
    }
    return $code
}

# A spare that the edit took and whose pin the route cannot reach hands its
# connections to the next free spare of its type and is tied off again,
# since no cell may move, and it is not taken again. Any other cell's nets
# are only routed again.
proc leave_pins {pins} {
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no cell for $pin" }
        if {[dict exists $::used_spares [$inst getName]] && ![string match *df* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            set other [take_spare [[$inst getMaster] getName] $x $y]
            set tie [nearest_tie $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                move_pin [$other findITerm [[$iterm getMTerm] getName]] $net
                move_pin $iterm [expr {[$iterm isInputSignal] ? $tie : "NULL"}]
            }
            dict unset ::used_spares [$inst getName]
            dict set ::refused_spares [$inst getName] 1
            puts "eco: [$inst getName] left for [$other getName], since the route cannot reach $pin"
            set inst $other
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set ::changed_nets [$net getName] $net
        }
    }
}

proc unrouted_changed_nets {} {
    dict for {name net} $::changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Routes until one is clean, each after the change that the last one asked for
proc route_changed_nets {} {
    for {set attempt 0} {$attempt < 10} {incr attempt} {
        unrouted_changed_nets
        set code [hold_route $::route_attempt]
        incr ::route_attempt
        if {$code == 0} return
        if {$code == 3} {
            set file [open $::no_access_file]
            set pins [split [string trim [read $file]] "\n"]
            close $file
            leave_pins $pins
        } elseif {$code == 4} {
            set file [open $::release_file]
            set names [split [string trim [read $file]] "\n"]
            close $file
            foreach name $names {
                set net [$::block findNet $name]
                if {$net eq "NULL"} { error "eco: no net $name to release" }
                unlock $net
                dict set ::changed_nets $name $net
            }
            puts "eco: [llength $names] held nets released: [join $names {, }]"
        } elseif {$code == 5} {
            # The pin of each stuck net nearest its marker. On rel14a's base
            # the output of spare_arbiter0_buf_8_0 stood at met1 spacing from
            # clknet_leaf_128, which no route may move.
            set file [open $::stuck_file]
            set entries [split [string trim [read $file]] "\n"]
            close $file
            set pins {}
            foreach entry $entries {
                lassign $entry name x y
                set net [$::block findNet $name]
                if {$net eq "NULL"} { error "eco: no net $name" }
                set nearest ""
                foreach iterm [$net getITerms] {
                    lassign [$iterm getAvgXY] found pin_x pin_y
                    set gap [expr {abs($pin_x - $x * $::dbu) + abs($pin_y - $y * $::dbu)}]
                    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $iterm] }
                }
                set iterm [lindex $nearest 1]
                set inst [$iterm getInst]
                if {![dict exists $::used_spares [$inst getName]] || [string match *df* [[$inst getMaster] getName]]} {
                    error "eco: $name is left against a frozen net at [pin_name $iterm], which is no spare that the edit can give up"
                }
                lappend pins [pin_name $iterm]
            }
            puts "eco: changed nets against frozen ones at [join $pins {, }]"
            leave_pins [lsort -unique $pins]
        } else {
            error "eco: route ended with code $code"
        }
    }
    error "eco: no clean route of the changed nets in $attempt attempts"
}
set route_attempt 0
route_changed_nets

# Antenna rule on the changed nets. The route's own session gives jumpers
# first. A diode would be a new cell, so a net that still breaks the rule
# where the base did not takes a free spare diode within two gcells of the
# gate, and is routed again.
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
proc fix_antennas {} {
    for {set round 0} {1} {incr round} {
        set new_violators [dict filter [antenna_violators $::eco_dir/antenna_eco.rpt] script {net pins} {
            expr {![dict exists $::base_violators $net]}
        }]
        puts "antenna round $round: [dict size $new_violators] nets break the rule where the base did not"
        if {![dict size $new_violators]} return
        if {$round == 2} { error "eco: nets still break the antenna rule: [dict keys $new_violators]" }
        dict for {name pins} $new_violators {
            set net [$::block findNet $name]
            set pin [lindex $pins 0]
            set slash [string last / $pin]
            set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
            set gate [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            lassign [$gate getAvgXY] found x y
            # A diode protects the gate only on the gate's own piece of wire
            if {![catch {take_spare sky130_fd_sc_hd__diode_2 $x $y 14} diode]} {
                move_pin [$diode findITerm DIODE] $net
                puts "antenna: [$diode getName] on $name for $pin"
                continue
            }

            # With no spare diode near, a slew buffer's output hands the
            # gate, and the diodes within reach of it, back to the buffer's
            # input net, which drove them in the base
            if {![dict exists $::slew_sources $name]} { error "eco: $diode" }
            set source [$::block findNet [dict get $::slew_sources $name]]
            foreach iterm [$net getITerms] {
                if {$iterm ne $gate} {
                    if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
                    lassign [$iterm getAvgXY] found diode_x diode_y
                    if {abs($diode_x - $x) + abs($diode_y - $y) > 14 * $::dbu} continue
                }
                move_pin $iterm $source
                puts "antenna: [pin_name $iterm] back on [$source getName], no spare diode within 14 um"
            }
        }
        route_changed_nets
    }
}
fix_antennas

# Slew of the changed nets on the routed layout, extracted at the slow corner
# in a session of its own by flow/extract.tcl and judged by flow/eco_slew.tcl.
# Returns the worst pin over the limit on each changed net.
proc changed_net_slews {limit} {
    write_db $::eco_dir/eco_route.odb
    exec env FLOW_DIR=$::eco_dir STAGE=eco_route CORNER=slow \
        openroad -no_init -no_splash -exit flow/extract.tcl >& $::eco_dir/extract_eco_route.log
    exec env FLOW_DIR=$::eco_dir STAGE=eco_route LIMIT=$limit OUT=$::eco_dir/eco_slew.txt \
        openroad -no_init -no_splash -exit flow/eco_slew.tcl >& $::eco_dir/eco_slew.log
    file delete $::eco_dir/eco_route.odb
    set over [dict create]
    set file [open $::eco_dir/eco_slew.txt]
    while {[gets $file line] >= 0} {
        lassign $line pin slew
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $::changed_nets [$net getName]]} continue
        if {[dict exists $over [$net getName]] && [lindex [dict get $over [$net getName]] 1] >= $slew} continue
        dict set over [$net getName] [list $iterm $slew]
    }
    close $file
    return $over
}

# A changed net that the router took the long way reads over the limit
# although its buffer stands at the driver: on rel13a's base bank 2's
# buffered grant[0] ran from the arbiter through the crossbar channel to the
# lane queues and read 0.846 ns at ss. Such a net gets a second spare buffer,
# the free buf_8 (or else buf_4) nearest its routed wire to the worst pin
# between 30% and 70% of the wire's length, and at most 100 um from it,
# ahead of the loads beyond that point on the wire. The middle of that wire
# lay in the channel beside the state macro, 117 um from the nearest free
# spare buffer. Only nets over the constraints' 0.75 ns get one, since a
# buffer in a reserve group, where no spare diode stands, can break the
# antenna rule at its own input: on rel14a's base one hung on a net at
# 0.714 ns did so, 1.2 mm from dump_valid[2]'s driver. The last round only
# judges.
source flow/route_slew.tcl
set eco_max_slew 0.75   ;# set_max_transition of constraints/shared.sdc
proc spare_midpoint_buffer {net iterm} {
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { error "eco: [$net getName] has no cell driver" }
    set graph [wire_graph $net]
    set source [nearest_point $graph $driver]
    lassign [route_distances $graph $source] distance parent
    set target [nearest_point $graph $iterm]
    if {![dict exists $distance $target]} { error "eco: the wire of [$net getName] does not reach [pin_name $iterm]" }
    set length [dict get $distance $target]

    # Points every 10 um along the wire to the pin, between 30% and 70% of
    # its length, each with the graph point that ends its segment
    set samples {}
    set point $target
    while {[dict get $parent $point] ne ""} {
        set before [dict get $parent $point]
        set d0 [dict get $distance $before]
        set d1 [dict get $distance $point]
        for {set d $d0} {$d < $d1} {set d [expr {$d + 10 * $::dbu}]} {
            if {$d < 0.3 * $length || $d > 0.7 * $length} continue
            set fraction [expr {($d - $d0) / double($d1 - $d0)}]
            set x [expr {round([lindex $before 0] + $fraction * ([lindex $point 0] - [lindex $before 0]))}]
            set y [expr {round([lindex $before 1] + $fraction * ([lindex $point 1] - [lindex $before 1]))}]
            lappend samples [list $x $y $point $d]
        }
        set point $before
    }

    # The free spare buffer nearest the wire there, a buf_8 before a buf_4
    set best ""
    foreach master {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4} {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne $master || ![is_free_spare $inst]} continue
            lassign [$inst getLocation] ix iy
            foreach sample $samples {
                set gap [expr {abs($ix - [lindex $sample 0]) + abs($iy - [lindex $sample 1])}]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst $sample] }
            }
        }
        if {$best ne "" && [lindex $best 0] <= 100 * $::dbu} break
    }
    if {$best eq "" || [lindex $best 0] > 100 * $::dbu} {
        puts "slew: [$net getName] left, no free spare buf_8 or buf_4 within 100 um of the middle of its wire"
        return 0
    }
    lassign $best gap buffer sample
    lassign $sample x y beyond along
    dict set ::used_spares [$buffer getName] $buffer

    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set point [nearest_point $graph $term]
        while {$point ne "" && $point ne $beyond && [dict exists $parent $point]} {
            set point [dict get $parent $point]
        }
        if {$point eq $beyond} { lappend loads $term }
    }
    set output [new_net [$buffer getName]_out]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm X] $output
    foreach term $loads { move_pin $term $output }
    lappend ::eco_cells $buffer
    dict set ::slew_sources [$output getName] [$net getName]
    puts [format "slew: %s buffered by %s, %.1f um from its wire %.0f of %.0f um along it, ahead of %d loads" \
        [$net getName] [$buffer getName] [expr {$gap / double($::dbu)}] [expr {$along / $::dbu}] \
        [expr {$length / double($::dbu)}] [llength $loads]]
    return 1
}

for {set round 0} {1} {incr round} {
    set last [expr {$round == 2}]
    set over [changed_net_slews $eco_max_slew]
    puts "eco slew round $round: [dict size $over] changed nets over $eco_max_slew ns at slow"
    dict for {name entry} $over {
        puts [format "    %s %.4f ns" [pin_name [lindex $entry 0]] [lindex $entry 1]]
    }
    if {![dict size $over]} break
    if {$last} { error "eco: changed nets over the slew limit: [dict keys $over]" }
    set buffered 0
    dict for {name entry} $over {
        lassign $entry iterm slew
        if {[spare_midpoint_buffer [$block findNet $name] $iterm]} {
            incr buffered
        } elseif {$slew > $eco_max_slew} {
            error "eco: $name over the slew limit with no spare buffer near its wire's midpoint"
        }
    }
    if {!$buffered} break
    route_changed_nets
    fix_antennas
}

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

