# Scan flop replacement and chain stitching on the database. OpenROAD's own DFT
# adds no lockup latch and may end a chain on a synchronizer's first stage, so
# the flow does both steps itself.

# Swap every flip-flop for its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp,
# and so on), keeping name and connections. SCE and SCD stay open until the
# flops are placed.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} [[$inst getMaster] getName] -> base]} continue
        set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
        if {$scan_master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
        set name [$inst getName]
        set twin [odb::dbInst_create $block $scan_master "${name}.scan_twin"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        incr count
    }
    puts "Replaced $count flip-flops by scan flops"
    return $count
}

# Remove a net that drives nothing, its driver once none of the driver's
# outputs is loaded, and so on back through buffers to the tie cell
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal]} return
        lappend inputs $other
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch by location. The flops are dealt by x into equal strips, one chain
# each, and each strip is walked in columns up and down, an even number of
# them, so that a chain starts and ends near its pins on the south edge.
proc stitch_chains {chains column_width} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] { lappend flops [list {*}[inst_center $inst] $inst] }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set column_width [expr {round($column_width * [$block getDbUnitsPerMicron])}]
    set lengths {}
    set register_clock_net [[[$block findInst u_clock_mux/u_cell] findITerm X] getNet]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set x0 [lindex $strip 0 0]
        set span [expr {[lindex $strip end 0] - $x0 + 1}]
        set columns [expr {max(2, 2 * round($span / (2.0 * $column_width)))}]
        set ordered {}
        foreach flop $strip {
            set column [expr {min($columns - 1, ([lindex $flop 0] - $x0) * $columns / $span)}]
            set y [lindex $flop 1]
            lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] [lindex $flop 2]]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set insts [lmap item $ordered { lindex $item 2 }]

        # The flop nearest the scan_out pin ends the chain. It must not be a
        # synchronizer's first stage, nor a flop of the register-port clock,
        # whose value on scan_out would cross into clk's port timing in func.
        set sink_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
        set nearest -1
        set nearest_distance 0
        for {set index 0} {$index < [llength $insts]} {incr index} {
            set inst [lindex $insts $index]
            if {[string match *stage1* [$inst getName]]} continue
            if {[[$inst findITerm CLK] getNet] eq $register_clock_net} continue
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - [$sink_box xMin]) + abs($y - [$sink_box yMin])}]
            if {$nearest < 0 || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set insts [concat [lreplace $insts $nearest $nearest] [list [lindex $insts $nearest]]]

        set source [$block findBTerm "scan_in\[$chain\]"]
        set net [$source getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $source connect $net
        }
        foreach inst $insts {
            [$inst findITerm SCD] connect $net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName].scan_q"]
                $output connect $net
            }
        }

        # scan_out is tied low until now: hand the port to the chain
        set sink [$block findBTerm "scan_out\[$chain\]"]
        set tie [$sink getNet]
        $sink disconnect
        $sink connect $net
        if {$tie ne "NULL"} { remove_unloaded $tie }
        lappend lengths [llength $insts]
    }
    puts "Stitched $chains chains of [join $lengths {, }] flops"
    return $lengths
}

# scan_en reaches every scan flop and clock gate. The resizer spent over half
# an hour on that one net during placement, so the flow builds its tree
# itself: a buf_4 for the enables of each small tile, a buf_16 for the buffers
# of each larger one, and a root buffer at the pin.
proc buffer_tree {loads tile master prefix} {
    set block [ord::get_db_block]
    set tile [expr {round($tile * [$block getDbUnitsPerMicron])}]
    set bins [dict create]
    foreach load $loads {
        lassign [$load getAvgXY] ok x y
        dict lappend bins "[expr {$x / $tile}]_[expr {$y / $tile}]" [list $x $y $load]
    }
    set inputs {}
    set buffer_master [[ord::get_db] findMaster $master]
    dict for {key members} $bins {
        set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$key]
        set net [odb::dbNet_create $block ${prefix}_net_$key]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y load
            $load disconnect
            $load connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

proc connect_scan_enable {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set enables [lmap inst [scan_flops] { $inst findITerm SCE }]
    foreach iterm [$port_net getITerms] { lappend enables $iterm }
    set inputs [buffer_tree $enables 60.0 sky130_fd_sc_hd__buf_4 scan_enable_leaf]
    set inputs [buffer_tree $inputs 240.0 sky130_fd_sc_hd__buf_16 scan_enable_branch]
    set inputs [buffer_tree $inputs 960.0 sky130_fd_sc_hd__buf_16 scan_enable_trunk]
    set root [lindex [buffer_tree $inputs 1e6 sky130_fd_sc_hd__buf_16 scan_enable_root] 0]

    # The root buffer sits at the pin
    set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set root_inst [$root getInst]
    $root_inst setLocation [expr {max([$core xMin], min([$core xMax] - 20000, [$pin_box xMin]))}] [$core yMin]
    $root connect $port_net
    puts "scan_en: [llength $enables] enable pins behind [llength $inputs] trunk buffers"
}
