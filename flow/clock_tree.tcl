# Clock tree of clk, built level by level from the pin at the southwest corner.
#
# Every register sees the same depth of cells between the pin and its clock
# pin. Four inverter levels cover the distance: the root at the pin, a
# distribution inverter at the centre of the sinks, branches and regions.
# Below a region comes a clock gate, the clock mux or a group buffer, and below
# that a leaf buffer. Inverters are used on the long wires because they have
# about half the intrinsic delay of a buffer at the slow corner, and their
# count is even on every path. A gate that serves more than a few leaves is
# cloned, so that no gate drives a long net. Each level groups the one below by
# recursive bisection into groups of about equal count and places its cell at
# their centre.

set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4

# Sinks per leaf buffer, and children per cell at each level above
set leaf_size 28
set leaf_span 0
set gate_span 300
set group_size 4
set gate_size 3
set region_size 10
set branch_size 4

# Delay cell for balancing, its delay at the slow corner, and how close to
# the latest subtree the others are brought (ns)
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set delay_step 0.3
set balance_window 0.15

# Split points into groups of at most limit, and at most span um across
# where a span is given, keeping the groups compact
proc bisect {points limit {span 0}} {
    set count [llength $points]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && $count > 1 && max($x_span, $y_span) > $span * $::dbu}]
    if {$count <= $limit && !$wide} { return [list $points] }
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set cut [expr {$count * ($groups / 2) / $groups}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [bisect [lrange $sorted $cut end] $limit $span]
}

proc centre {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] \
        [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
}

# A buffer that would land on a macro moves to the nearest free edge of it
proc clear_of_macros {x y} {
    set margin [expr {round(8 * $::dbu)}]
    foreach inst $::macro_insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set core [$::block getCoreArea]
    list [expr {max([$core xMin], min([$core xMax] - 20000, $x))}] \
        [expr {max([$core yMin], min([$core yMax] - 3000, $y))}]
}

# A buffer of the given level at the centre of its children, driving them
proc drive_group {level index children {master ""}} {
    if {$master eq ""} { set master $::clock_buffer }
    set name clk${level}_$index
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block clknet_${level}_$index]
    $net setSigType CLOCK
    lassign [clear_of_macros {*}[centre $children]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst getFirstOutput] connect $net
    foreach child $children {
        set iterm [lindex $child 2]
        $iterm disconnect
        $iterm connect $net
    }
    list $x $y [$inst findITerm A]
}

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y $iterm
}

# Build one level: group the children and give each group its buffer
proc build_level {level children limit {master ""} {span 0}} {
    set parents {}
    set index 0
    foreach group [bisect $children $limit $span] {
        lappend parents [drive_group $level $index $group $master]
        incr index
    }
    if {![string match gated* $level]} {
        puts [format "%-8s %4d cells for %5d children" $level $index [llength $children]]
    }
    return $parents
}

proc build_clock_tree {} {
    set ::db [ord::get_db]
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    set ::macro_insts {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend ::macro_insts $inst }
    }
    set port_net [$::block findNet clk]

    # Sinks of the pin's net: registers and macro pins, clock gates, clock mux
    set free_sinks {}
    set switched {}
    foreach iterm [$port_net getITerms] {
        set master [[$iterm getInst] getMaster]
        set master_name [$master getName]
        if {[string match *sdlclkp* $master_name]} {
            lappend switched [list $iterm GCLK]
        } elseif {[string match *__mux2_* $master_name]} {
            lappend switched [list $iterm X]
        } elseif {[$master isBlock] || [string match *sky130_fd_sc_hd__*df* $master_name]} {
            lappend free_sinks [sink_point $iterm]
        } else {
            error "clk drives [$iterm getInst] ([$master_name]), which is neither a register nor a gate"
        }
    }

    # Leaf buffers under each gate and under the clock mux. A gate with more
    # leaves than gate_size gets clones, each driving its own share.
    set middle {}
    set ::clock_middles {}
    set switch_index 0
    foreach entry $switched {
        lassign $entry iterm output
        set inst [$iterm getInst]
        set is_gate [string match *sdlclkp* [[$inst getMaster] getName]]
        if {$is_gate} {
            $inst swapMaster [$::db findMaster $::clock_gate_master]
        }
        set gated_net [[$inst findITerm $output] getNet]
        set sinks [lmap sink [$gated_net getITerms] {
            if {[$sink getInst] eq $inst} continue
            sink_point $sink
        }]
        set leaves [build_level gated${switch_index}_leaf $sinks $::leaf_size "" $::leaf_span]
        set shares [expr {$is_gate ? [bisect $leaves $::gate_size $::gate_span] : [list $leaves]}]
        set clone_index 0
        foreach share $shares {
            if {$clone_index == 0} {
                set driver $inst
                set net $gated_net
            } else {
                set driver [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_clone$clone_index"]
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net eq "NULL" || [$pin getMTerm] eq [[$inst findITerm $output] getMTerm]} continue
                    if {[[$pin getMTerm] getName] eq "CLK"} continue
                    [$driver findITerm [[$pin getMTerm] getName]] connect $pin_net
                }
                set net [odb::dbNet_create $::block clknet_gated${switch_index}_clone$clone_index]
                $net setSigType CLOCK
                [$driver findITerm $output] connect $net
            }
            if {$is_gate} {
                lassign [clear_of_macros {*}[centre $share]] x y
                $driver setLocation $x $y
                $driver setPlacementStatus PLACED
            }
            foreach leaf $share {
                [lindex $leaf 2] connect $net
            }
            set input [$driver findITerm [expr {$is_gate ? "CLK" : [[$iterm getMTerm] getName]}]]
            lappend ::clock_middles [list $input [lmap leaf $share { [lindex $leaf 2] getInst }]]
            lappend middle [sink_point $input]
            incr clone_index
        }
        incr switch_index
    }
    puts [format "%-8s %4d gates and muxes, %d with clones" gated [llength $switched] [llength $middle]]

    # Free registers and macro pins: leaf and group buffers, the groups
    # beside the gates
    set leaves [build_level leaf $free_sinks $::leaf_size "" $::leaf_span]
    set index 0
    foreach share [bisect $leaves $::group_size] {
        set group [drive_group group $index $share]
        lappend ::clock_middles [list [lindex $group 2] [lmap leaf $share { [lindex $leaf 2] getInst }]]
        lappend middle $group
        incr index
    }
    puts [format "%-8s %4d cells for %5d children" group $index [llength $leaves]]

    # Regions, branches, the distribution inverter and the root at the pin
    set regions [build_level region $middle $::region_size $::clock_inverter]
    set branches [build_level branch $regions $::branch_size $::clock_inverter]
    set trunks [build_level trunk $branches 8 $::clock_inverter]

    set root [odb::dbInst_create $::block [$::db findMaster $::clock_inverter] clkroot]
    set root_net [odb::dbNet_create $::block clknet_root]
    $root_net setSigType CLOCK
    set pin_box [lindex [[lindex [[$::block findBTerm clk] getBPins] 0] getBoxes] 0]
    set core [$::block getCoreArea]
    $root setLocation [$core xMin] [expr {max([$core yMin], [$pin_box yMin])}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    [$root getFirstOutput] connect $root_net
    foreach trunk $trunks {
        [lindex $trunk 2] connect $root_net
    }

    # reg_clk reaches only the clock mux, through a buffer at its pin
    set reg_port_net [$::block findNet reg_clk]
    set reg_buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__clkbuf_4] clkbuf_reg_clk]
    set reg_net [odb::dbNet_create $::block clknet_reg_clk]
    $reg_net setSigType CLOCK
    set pin_box [lindex [[lindex [[$::block findBTerm reg_clk] getBPins] 0] getBoxes] 0]
    $reg_buffer setLocation [$pin_box xMin] [$core yMin]
    $reg_buffer setPlacementStatus PLACED
    foreach iterm [$reg_port_net getITerms] {
        $iterm disconnect
        $iterm connect $reg_net
    }
    [$reg_buffer findITerm A] connect $reg_port_net
    [$reg_buffer getFirstOutput] connect $reg_net
}

# Latest arrival of clk at a pin at the slow corner, in ns
proc slow_clock_arrival {pin} {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) [v^]} [$path tag] -> corner clock]} continue
        if {$corner ne "slow" || $clock ne "clk"} continue
        set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
    $paths finish
    return $latest
}

# Subtrees below each gate and head buffer are measured at their leaf buffers'
# outputs, and the early ones get delay buffers in front of their gate or head
proc balance_clock_tree {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set latest 0.0
        set arrivals {}
        foreach middle $::clock_middles {
            lassign $middle input leaves
            set arrival 0.0
            foreach leaf $leaves {
                set pin [sta::find_pin [$leaf getName]/X]
                set arrival [expr {max($arrival, [slow_clock_arrival $pin])}]
            }
            lappend arrivals $arrival
            set latest [expr {max($latest, $arrival)}]
        }
        set inserted 0
        foreach middle $::clock_middles arrival $arrivals {
            if {$arrival == 0.0} continue
            set shortfall [expr {$latest - $::balance_window - $arrival}]
            set count [expr {int($shortfall / $::delay_step)}]
            if {$count <= 0} continue
            set input [lindex $middle 0]
            set net [$input getNet]
            lassign [sink_point $input] x y
            for {set step 0} {$step < $count} {incr step} {
                set name clkdelay_[incr ::clock_delay_count]
                set cell [odb::dbInst_create $::block [$::db findMaster $::delay_buffer] $name]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set delayed [odb::dbNet_create $::block clknet_delay_$::clock_delay_count]
                $delayed setSigType CLOCK
                [$cell findITerm A] connect $net
                [$cell getFirstOutput] connect $delayed
                $input disconnect
                $input connect $delayed
                set net $delayed
            }
            incr inserted $count
        }
        puts [format "balance round %d: latest leaf output %.3f ns, %d delay buffers added" $round $latest $inserted]
    }
}
