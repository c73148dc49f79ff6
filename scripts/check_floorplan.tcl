# Floorplan and scan check of a placed sqm_array database (CHECK_DB, default
# build/flow/placed.odb) against the targets of the floorplan.
# Run from the project root: openroad -exit scripts/check_floorplan.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/placed.odb"}]
read_db $check_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }
proc result {ok message} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $message"
    if {!$ok} { incr ::failures }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Utilization: the core holds the synthesized cells and the macros at 45%
set target 0.45
set synth [odb::dbDatabase_create]
odb::read_db $synth $flow_dir/synth.odb
set synth_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {$synth_area / $core_area}]
result [expr {abs($start - $target) <= 0.005}] [format "utilization at floorplan %.1f%% (target %.0f%%)" \
    [expr {100 * $start}] [expr {100 * $target}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 1.5) <= 0.01}] [format "core aspect %.3f (target 1.5)" $aspect]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO: placed utilization %.1f%% (cells, taps and macros over %.0f um2 of core)" \
    [expr {100 * $placed_area / $core_area}] $core_area]

# Macros: inside the core, on the manufacturing grid, apart from each other,
# fixed, and every supply pin on its net
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    set origin [$inst getOrigin]
    result [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}] "$name on the manufacturing grid"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || \
            [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
        if {!$apart} { result 0 "$name overlaps [$other getName]" }
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$unconnected < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $expected" }
            incr unconnected
        }
    }
}
result [expr {$unconnected == 0}] "supply pins off their net: $unconnected"

# Macro orientations and order: bank b in row b, I west of Q, even banks
# flipped; state macro upright, results macro flipped
set rows {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[regexp {gen_bank\\?\[(\d)} $name -> bank]} {
        result [expr {$orient eq ($bank % 2 ? "R0" : "MX")}] "$name orientation $orient"
        dict lappend rows $bank $inst
    } elseif {[string match *u_state_memory* $name]} {
        result [expr {$orient eq "R0"}] "$name orientation $orient"
    } else {
        result [expr {$orient eq "MX"}] "$name orientation $orient"
    }
}
set previous -1
foreach bank [lsort -integer [dict keys $rows]] {
    foreach inst [dict get $rows $bank] {
        if {[string match *u_sram_i* [$inst getName]]} { set i_box [$inst getBBox] } else { set q_box [$inst getBBox] }
    }
    result [expr {[$i_box xMax] < [$q_box xMin] && [$i_box yMin] == [$q_box yMin] && [$i_box yMin] > $previous}] \
        "bank $bank: I west of Q, in row $bank"
    set previous [$i_box yMin]
}

# Keep-outs: no cell in a macro's halo, and every gap to another macro or to
# the core edge either closed or wide enough for 14 um of rows
set halo [[odb::dbDoubleProperty_find $block macro_halo] getValue]
result [expr {$halo >= 2.0}] "macro halo $halo um"
set halo [expr {round($halo * $dbu)}]
set rows_min [expr {14 * $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} { incr intruders }
    }
    result [expr {$intruders == 0}] "[$inst getName]: $intruders cells inside the halo"
    foreach {gap side} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
                             [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
        if {$gap > 0 && $gap < $halo + $rows_min} {
            result 0 [format "[$inst getName]: %.2f um to the %s core edge" [um $gap] $side]
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
        set overlap_x [expr {min([$box xMax], [$obox xMax]) - max([$box xMin], [$obox xMin])}]
        set gap -1
        if {$overlap_y > 0 && [$obox xMin] >= [$box xMax]} { set gap [expr {[$obox xMin] - [$box xMax]}] }
        if {$overlap_x > 0 && [$obox yMin] >= [$box yMax]} { set gap [expr {[$obox yMin] - [$box yMax]}] }
        if {$gap > 0 && $gap < 2 * $halo + $rows_min} {
            result 0 [format "[$inst getName] to [$other getName]: %.2f um channel" [um $gap]]
        }
    }
}

# Pins: west and south only, met3 on the west and met2 on the south, clk the
# southmost pin of the west edge
set west {}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set ok [expr {$layer eq "met3"}]
                lappend west [list [$box yMin] [$bterm getName]]
            } elseif {[$box yMin] == [$die yMin]} {
                set ok [expr {$layer eq "met2"}]
            } else {
                set ok 0
            }
            if {!$ok} {
                puts [format "  %s on %s at (%.2f, %.2f)" [$bterm getName] $layer [um [$box xMin]] [um [$box yMin]]]
                incr misplaced
            }
        }
    }
}
result [expr {$misplaced == 0}] "pins off the west and south edges or their layers: $misplaced"
set southmost [lindex [lsort -integer -index 0 $west] 0 1]
result [expr {$southmost eq "clk"}] "southmost west pin: $southmost"

# Routing layers
set layer [[odb::dbStringProperty_find $block max_routing_layer] getValue]
set source [read [open flow/common.tcl]]
result [expr {$layer eq "met4" && [regexp {set max_routing_layer met4\M} $source]}] \
    "signal routing up to $layer"

# The scan flop that a net feeds on SCD, through repair buffers if needed
proc next_on_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|probe)} [[$inst getMaster] getName]]} {
            set next [next_on_chain [[$inst findITerm X] getNet] [expr {$depth - 1}]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

# The ports that a net reaches, through repair buffers if needed
proc ports_on_net {net depth} {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {$depth == 0} { return $ports }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|probe)} [[$inst getMaster] getName]]} {
            lappend ports {*}[ports_on_net [[$inst findITerm X] getNet] [expr {$depth - 1}]]
        }
    }
    return $ports
}

# Scan: every flop a scan flop, 8 chains of about equal length from scan_in
# to scan_out, none ending on a synchronizer's first stage
set scan_flops 0
set plain_flops 0
set stitched 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
        incr scan_flops
        if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        incr plain_flops
    }
}
puts "INFO: $scan_flops scan flops, $plain_flops other flops, $stitched stitched"
if {$scan_flops == 0} {
    puts "INFO: no scan flops yet"
} elseif {$stitched == 0} {
    result [expr {$plain_flops == 0}] "flops without scan: $plain_flops"
    puts "INFO: chains not stitched yet"
} else {
    result [expr {$plain_flops == 0}] "flops without scan: $plain_flops"
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {$length <= $scan_flops} {
            set next [next_on_chain $net 12]
            if {$next eq ""} break
            set last $next
            incr length
            set net [[$next findITerm Q] getNet]
        }
        set ends [ports_on_net $net 12]
        result [expr {"scan_out\[$chain\]" in $ends}] "chain $chain: $length flops, ends at [join $ends]"
        if {$last ne ""} {
            result [expr {![string match *stage1* [$last getName]]}] "chain $chain ends on [$last getName]"
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "every scan flop on a chain"
    result [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "chain lengths $shortest to $longest"
}

if {$failures} { error "check_floorplan: $failures failed" }
puts "check_floorplan: all passed"
