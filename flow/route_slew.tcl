# Slew repair along the routed wire, for the settle pass of flow/repair.tcl

# The rounds aim under the constraints' 0.75 ns so that the last reroute of
# the other changed nets leaves room
set route_slew_limit 0.70
set route_slew_buffers {}

# Input pins over the limit at one corner, from the timer's own check
proc slew_violators {corner limit} {
    set_max_transition $limit [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -corner $corner -digits 4
    set report [utl::redirectStringEnd]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc find_iterm {pin} {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

# The routed wire as a graph of points joined by segments, in database units.
# Vias join the same point on two layers, so layers are not kept apart. A
# segment is split where another one starts along it.
proc wire_graph {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $previous ne $point} { lappend segments [list $previous $point] }
            set previous $point
        }
    }
    set points [dict create]
    foreach segment $segments {
        foreach point $segment { dict set points $point 1 }
    }
    set graph [dict create]
    foreach point [dict keys $points] { dict set graph $point {} }
    foreach segment $segments {
        lassign $segment from to
        lassign $from x1 y1
        lassign $to x2 y2
        set along [list $from $to]
        foreach point [dict keys $points] {
            lassign $point x y
            if {$point eq $from || $point eq $to} continue
            if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} { lappend along $point }
            if {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} { lappend along $point }
        }
        set along [lsort -command [list compare_along $from] $along]
        foreach a [lrange $along 0 end-1] b [lrange $along 1 end] {
            set length [manhattan $a $b]
            dict lappend graph $a [list $b $length]
            dict lappend graph $b [list $a $length]
        }
    }

    # The router also joins two wires through a pin's own shapes, a diode's
    # most often, so the points on one pin are joined as well
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set inside {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= [$box xMin] - 100 && $x <= [$box xMax] + 100 && $y >= [$box yMin] - 100 && $y <= [$box yMax] + 100} {
                lappend inside $point
            }
        }
        foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
            dict lappend graph $a [list $b [manhattan $a $b]]
            dict lappend graph $b [list $a [manhattan $a $b]]
        }
    }
    return $graph
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc compare_along {origin a b} {
    expr {[manhattan $origin $a] - [manhattan $origin $b]}
}

proc nearest_point {graph iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set best ""
    set best_distance 0
    foreach point [dict keys $graph] {
        set distance [manhattan $point [list $x $y]]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Distance along the wire from the source point, with each point's parent
proc route_distances {graph source} {
    set distance [dict create $source 0]
    set parent [dict create $source ""]
    set open [list $source]
    while {[llength $open]} {
        set open [lsort -command [list compare_distance $distance] $open]
        set point [lindex $open 0]
        set open [lrange $open 1 end]
        foreach edge [dict get $graph $point] {
            lassign $edge next length
            set through [expr {[dict get $distance $point] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} { lappend open $next }
                dict set distance $next $through
                dict set parent $next $point
            }
        }
    }
    return [list $distance $parent]
}

proc compare_distance {distance a b} {
    expr {[dict get $distance $a] - [dict get $distance $b]}
}

# A buffer at half the routed length from the driver to the pin, driving the
# loads that lie beyond that point on the wire. Returns the changed nets.
proc buffer_route_midpoint {pin} {
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        puts "slew: $pin left, not a cell input"
        return {}
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" || [dict exists $::route_slew_nets [$net getName]]} {
        return {}
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
        puts "slew: $pin left, its net has no cell driver"
        return {}
    }

    set graph [wire_graph $net]
    set source [nearest_point $graph $driver]
    lassign [route_distances $graph $source] distance parent
    set target [nearest_point $graph $iterm]
    if {![dict exists $distance $target]} {
        puts "slew: $pin left, its wire does not reach it from the driver"
        return {}
    }
    set half [expr {[dict get $distance $target] / 2.0}]
    if {$half == 0} {
        puts "slew: $pin left, beside its driver"
        return {}
    }
    set beyond $target
    while {[dict get $distance [dict get $parent $beyond]] > $half} {
        set beyond [dict get $parent $beyond]
    }
    set before [dict get $parent $beyond]
    set fraction [expr {($half - [dict get $distance $before]) / double([manhattan $before $beyond])}]
    set x [expr {round([lindex $before 0] + $fraction * ([lindex $beyond 0] - [lindex $before 0]))}]
    set y [expr {round([lindex $before 1] + $fraction * ([lindex $beyond 1] - [lindex $before 1]))}]

    # Loads whose way from the driver passes that point
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set point [nearest_point $graph $term]
        while {$point ne "" && $point ne $beyond && [dict exists $parent $point]} {
            set point [dict get $parent $point]
        }
        if {$point eq $beyond} { lappend loads $term }
    }

    set block [ord::get_db_block]
    set index [llength $::route_slew_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] route_slew_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block route_slew_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    lappend ::route_slew_buffers $buffer
    dict set ::route_slew_nets [$net getName] 1
    set dbu [$block getDbUnitsPerMicron]
    puts [format "slew: %s buffered at (%.1f, %.1f), %.0f of %.0f um along its wire, ahead of %d loads" \
        [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$half / $dbu}] \
        [expr {2 * $half / $dbu}] [llength $loads]]
    return [dict create [$net getName] $net [$output getName] $output]
}
set route_slew_nets [dict create]

# Only the new buffers move
proc legalize_new_buffers {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $::route_slew_buffers} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Clock nets get no buffer, since a new stage would move their sinks'
# insertion. A clock net whose pins read over the limit on the routed layout
# is split instead: a copy of its driving cell, beside it and fed from the
# same net, takes part of the loads. The loads are split so that the longer
# of the two nets' bounding boxes, each with the driver, is the shortest. In
# run rel13a clknet_branch_10 drove three regions round the state macro over
# 2,606 um of wire, and its farthest region read 0.751 ns at ss.
proc clock_slew_nets {limit corner} {
    set nets [dict create]
    foreach pin [slew_violators $corner $limit] {
        set iterm [find_iterm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        dict set nets [$net getName] $net
    }
    set_max_transition $::sdc_max_slew [current_design]
    return $nets
}

proc bounding_half_perimeter {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_clock_net {net} {
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} { error "clock split: [$net getName] has no cell driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {__clk(buf|inv|dlybuf)} [$master getName]]} {
        error "clock split: [$net getName] is driven by [$inst getName] ([$master getName]), not a clock buffer or inverter"
    }
    set count [llength $loads]
    if {$count < 2} { error "clock split: [$net getName] has one load, and no copy of its driver can help" }
    if {$count > 16} { error "clock split: [$net getName] has $count loads, too many to try every split" }

    lassign [$driver getAvgXY] found x y
    set origin [list $x $y]
    set points [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $x $y
    }]
    set best ""
    for {set mask 1} {$mask < (1 << $count) - 1} {incr mask} {
        set kept [list $origin]
        set moved [list $origin]
        for {set index 0} {$index < $count} {incr index} {
            if {$mask & (1 << $index)} {
                lappend moved [lindex $points $index]
            } else {
                lappend kept [lindex $points $index]
            }
        }
        set kept_length [bounding_half_perimeter $kept]
        set moved_length [bounding_half_perimeter $moved]
        set cost [list [expr {max($kept_length, $moved_length)}] [expr {$kept_length + $moved_length}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
            || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
            set best [list {*}$cost $mask]
        }
    }
    set mask [lindex $best 2]

    set input [lindex [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }] 0]
    set copy [odb::dbInst_create $block $master [$inst getName]_split]
    $copy setLocation {*}[$inst getLocation]
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set moved_names {}
    for {set index 0} {$index < $count} {incr index} {
        if {!($mask & (1 << $index))} continue
        set iterm [lindex $loads $index]
        $iterm disconnect
        $iterm connect $copy_net
        lappend moved_names [[$iterm getInst] getName]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "clock split: %s driven by %s and %s, which takes %s; longer box %.0f um" \
        [$net getName] [$inst getName] [$copy getName] [join $moved_names ", "] [expr {[lindex $best 0] / double($dbu)}]]
    return [dict create [$net getName] $net [$copy_net getName] $copy_net [[$input getNet] getName] [$input getNet]]
}

# Sinks below a clock net's load: the load itself, or every clock pin below
# a tree cell (clock_sinks of flow/useful_skew.tcl)
proc sinks_below {iterm} {
    set inst [$iterm getInst]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return [clock_sinks $inst]
        }
    }
    return [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
}

# The split nets reach their sinks sooner, while the rest of the tree was
# balanced on the old arrivals. On rel13a's routed layout the split alone
# brought lane 0's bank 2 accumulators 0.35 ns sooner (placement estimate),
# and the history path into them went from +0.313 to -0.038 ns. So each of
# the two drivers gets delay cells in front of it, the longest that keep its
# latest sink at least split_margin ns before its latest sink of the old net.
set split_margin 0.1
# Longest first. The clock buffers come last, for the short delays: a
# clkbuf_2 in front of a clkinv_16 already took about 0.45 ns at ss.
set split_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set split_delay_count 0

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "clock split: [$inst getName] has no connected input"
}

proc delay_in_front {inst master} {
    set block [ord::get_db_block]
    set input [clock_input $inst]
    set outer [$input getNet]
    incr ::split_delay_count
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdelay_split_$::split_delay_count]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set inner [odb::dbNet_create $block clknet_delay_split_$::split_delay_count]
    $inner setSigType CLOCK
    [$cell findITerm A] connect $outer
    $input disconnect
    $input connect $inner
    [$cell findITerm X] connect $inner
    est::estimate_parasitic_net [get_nets [$outer getName]]
    est::estimate_parasitic_net [get_nets [$inner getName]]
    return $cell
}

proc remove_delay {inst cell} {
    set input [clock_input $inst]
    set inner [$input getNet]
    set outer [[$cell findITerm A] getNet]
    $input disconnect
    $input connect $outer
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $inner
    est::estimate_parasitic_net [get_nets [$outer getName]]
}

proc restore_arrival {inst target} {
    set sinks [clock_sinks $inst]
    set before [latest_arrival $sinks]
    set cells {}
    foreach master $::split_delay_cells {
        while {1} {
            set cell [delay_in_front $inst $master]
            if {[latest_arrival $sinks] <= $target - $::split_margin} {
                lappend cells [[$cell getMaster] getName]
                continue
            }
            remove_delay $inst $cell
            break
        }
    }
    puts [format "clock split: %s latest sink %.3f ns, %.3f ns after %d delay cells (%s), old %.3f ns" \
        [$inst getName] $before [latest_arrival $sinks] [llength $cells] [join $cells ", "] $target]
}

# Split, then delay both halves back toward their old arrivals. Returns the
# changed nets.
proc split_clock_net_balanced {net} {
    set old [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        dict set old [$iterm getInst] [latest_arrival [sinks_below $iterm]]
    }
    set changed [split_clock_net $net]
    foreach name [dict keys $changed] {
        est::estimate_parasitic_net [get_nets $name]
    }
    set copy [[ord::get_db_block] findInst [$driver getName]_split]
    foreach inst [list $driver $copy] {
        set target 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { set target [expr {max($target, [dict get $old [$load getInst]])}] }
            }
        }
        restore_arrival $inst $target
        set input_net [[clock_input $inst] getNet]
        dict set changed [$input_net getName] $input_net
    }
    return $changed
}
