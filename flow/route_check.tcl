# Detailed route that fails its stage when the router ends with violations.
# The router's own marker report is the judge, so an old one goes first.
proc route_clean {route_args} {
    set report [dict get $route_args -output_drc]
    file delete -force $report
    detailed_route {*}$route_args
    check_route_report $report
}

proc check_route_report {report} {
    if {![file exists $report]} { error "detailed route wrote no marker report $report" }
    set markers [open $report]
    set count 0
    while {[gets $markers line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $markers
    if {$count} { error "detailed route ended with $count violations (markers in $report)" }
    puts "detailed route: no violations left ($report)"
}

# Every connected signal pin of every macro must keep an access point where
# the macro is placed. The router's summary cannot judge this: with
# obstructions over one SRAM pin on met3 to met5 it still kept all 1,884
# macro access points, the covered pin's among them. So each stored point is
# tried again at every macro of its master. The router's planar exit, a wire
# of default width from the point to one pitch past the pin, must keep the
# layer's minimum spacing to every shape around it. The macro's own
# obstructions and the shapes on the pin's net are left out, because the
# router has judged the master's own shapes already. Needs pin_access first.
proc check_macro_access {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set bucket 10000

    # Access points by master pin. A point is stored relative to the lower
    # left corner of the macro it was made for, in that macro's orientation.
    set points [dict create]
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin eq "NULL" || ![[$mpin getMaster] isBlock]} continue
        set directions [lmap direction {NORTH SOUTH EAST WEST} {
            if {![$point hasAccess $direction]} continue
            set direction
        }]
        if {![llength $directions]} continue
        dict lappend points [[$mpin getMaster] getName]/[[$mpin getMTerm] getName] \
            [list {*}[$point getPoint] [[$point getLayer] getName] $directions]
    }

    # Exit wire sizes on the layers that carry macro pins
    set rules [dict create]
    set reach 0
    foreach layer [lsort -unique [lmap point [concat {*}[dict values $points]] {lindex $point 2}]] {
        set tech_layer [$tech findLayer $layer]
        dict set rules $layer [list [$tech_layer getDirection] [$tech_layer getPitch] \
            [$tech_layer getWidth] [$tech_layer getWrongWayWidth] [$tech_layer getSpacing]]
        set reach [expr {max($reach, [$tech_layer getPitch] + [$tech_layer getWidth] + [$tech_layer getSpacing])}]
    }

    # Macro pins to judge, and the buckets near them where shapes count
    set pins {}
    set zone [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
            set boxes {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                lappend boxes [list [$layer getName] {*}$box]
                lassign $box xl yl xh yh
                for {set bx [expr {($xl - $reach) / $bucket}]} {$bx <= ($xh + $reach) / $bucket} {incr bx} {
                    for {set by [expr {($yl - $reach) / $bucket}]} {$by <= ($yh + $reach) / $bucket} {incr by} {
                        dict set zone $bx,$by 1
                    }
                }
            }
            lappend pins [list $iterm $inst [$net getName] $boxes]
        }
    }

    # Shapes near the pins, by layer and bucket
    set shapes [dict create]
    set cached [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $cached $name]} {
            set figures {}
            foreach box [$master getObstructions] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $rules [$layer getName]]} continue
                lappend figures [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction {}]
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || ![dict exists $rules [$layer getName]]} continue
                        lappend figures [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            pin [$mterm getName]]
                    }
                }
            }
            dict set cached $name $figures
        }
        set figures [dict get $cached $name]
        if {![llength $figures]} continue
        lassign [$inst getOrigin] x y
        set orient [$inst getOrient]
        foreach figure $figures {
            lassign $figure layer xl yl xh yh kind term
            set net {}
            if {$kind eq "pin"} {
                set iterm_net [[$inst findITerm $term] getNet]
                if {$iterm_net ne "NULL"} { set net [$iterm_net getName] }
            }
            add_access_shape shapes $zone $bucket $layer \
                {*}[place_box $orient $x $y $xl $yl $xh $yh] [list $inst $kind $net]
        }
    }

    # Special wires, with each via's boxes read once
    set vias [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set owner [list {} special [$net getName]]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [$box getTechLayer]
                    if {![dict exists $rules [$layer getName]]} continue
                    add_access_shape shapes $zone $bucket [$layer getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set via_name [$via getName]
                if {![dict exists $vias $via_name]} {
                    dict set vias $via_name [lmap via_box [$via getBoxes] {
                        set layer [$via_box getTechLayer]
                        if {![dict exists $rules [$layer getName]]} continue
                        list [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
                    }]
                }
                if {![llength [dict get $vias $via_name]]} continue
                lassign [$box getViaXY] x y
                foreach via_box [dict get $vias $via_name] {
                    lassign $via_box layer xl yl xh yh
                    add_access_shape shapes $zone $bucket $layer \
                        [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $owner
                }
            }
        }
    }

    # Routing obstructions and top-level pins
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {![dict exists $rules [$layer getName]]} continue
        add_access_shape shapes $zone $bucket [$layer getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list {} blockage {}]
    }
    foreach bterm [$block getBTerms] {
        set port_net [$bterm getNet]
        set owner [list {} port [expr {$port_net eq "NULL" ? "" : [$port_net getName]}]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {![dict exists $rules [$layer getName]]} continue
                add_access_shape shapes $zone $bucket [$layer getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
            }
        }
    }

    # Each pin passes on its first access point with a clear exit
    set failed {}
    set tried 0
    foreach pin $pins {
        lassign $pin iterm inst net boxes
        lassign [$inst getLocation] x0 y0
        set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        set candidates [expr {[dict exists $points $key] ? [dict get $points $key] : {}}]
        set accessible 0
        set blocker {}
        foreach candidate $candidates {
            lassign $candidate px py layer directions
            set x [expr {$px + $x0}]
            set y [expr {$py + $y0}]

            # A point made for another orientation lies off this macro's pin
            set pin_box {}
            foreach box $boxes {
                lassign $box box_layer xl yl xh yh
                if {$box_layer eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
                    set pin_box [lrange $box 1 end]
                    break
                }
            }
            if {![llength $pin_box]} continue
            incr tried
            lassign $pin_box pin_xl pin_yl pin_xh pin_yh
            lassign [dict get $rules $layer] preferred pitch width wrong_width spacing

            foreach direction $directions {
                set vertical [expr {$direction in {NORTH SOUTH}}]
                set wire_width [expr {($vertical == ($preferred eq "VERTICAL")) ? $width : $wrong_width}]
                set half [expr {$wire_width / 2}]
                switch $direction {
                    NORTH { set exit [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$pin_yh + $pitch + $half}]] }
                    SOUTH { set exit [list [expr {$x - $half}] [expr {$pin_yl - $pitch - $half}] [expr {$x + $half}] $y] }
                    EAST { set exit [list $x [expr {$y - $half}] [expr {$pin_xh + $pitch + $half}] [expr {$y + $half}]] }
                    WEST { set exit [list [expr {$pin_xl - $pitch - $half}] [expr {$y - $half}] $x [expr {$y + $half}]] }
                }
                lassign $exit xl yl xh yh
                set xl [expr {$xl - $spacing}]
                set yl [expr {$yl - $spacing}]
                set xh [expr {$xh + $spacing}]
                set yh [expr {$yh + $spacing}]
                set hit {}
                for {set bx [expr {$xl / $bucket}]} {$bx <= $xh / $bucket && $hit eq ""} {incr bx} {
                    for {set by [expr {$yl / $bucket}]} {$by <= $yh / $bucket && $hit eq ""} {incr by} {
                        if {![dict exists $shapes $layer,$bx,$by]} continue
                        foreach shape [dict get $shapes $layer,$bx,$by] {
                            lassign $shape sxl syl sxh syh owner
                            if {$sxl >= $xh || $sxh <= $xl || $syl >= $yh || $syh <= $yl} continue
                            lassign $owner shape_inst kind shape_net
                            if {$shape_net ne "" && $shape_net eq $net} continue
                            if {$shape_inst eq $inst && $kind eq "obstruction"} continue
                            set hit $shape
                            break
                        }
                    }
                }
                if {$hit eq ""} {
                    set accessible 1
                    break
                }
                if {$blocker eq ""} { set blocker [list $layer $direction $hit] }
            }
            if {$accessible} break
        }
        if {$accessible} continue
        if {$blocker eq ""} {
            lappend failed "[$iterm getName]: no access point from the router"
            continue
        }
        lassign $blocker layer direction shape
        lassign $shape sxl syl sxh syh owner
        lassign $owner shape_inst kind shape_net
        set what $kind
        if {$shape_inst ne ""} { set what "$kind of [$shape_inst getName]" }
        if {$shape_net ne ""} { append what " on $shape_net" }
        set dbu [$block getDbUnitsPerMicron]
        lappend failed [format "%s: every exit blocked, first by %s on %s at (%.2f %.2f) (%.2f %.2f) going %s" \
            [$iterm getName] $what $layer [expr {double($sxl) / $dbu}] [expr {double($syl) / $dbu}] \
            [expr {double($sxh) / $dbu}] [expr {double($syh) / $dbu}] [string tolower $direction]]
    }

    if {[llength $failed]} {
        foreach line $failed { puts "macro pin access: $line" }
        error "macro pin access: [llength $failed] of [llength $pins] macro pins without an access point at their placed macro"
    }
    puts "macro pin access: every one of [llength $pins] macro pins has an access point at its placed macro\
        ($tried points tried)"
}

# Box of a master shape at a placed instance
proc place_box {orient x y xl yl xh yh} {
    switch $orient {
        R0 { set box [list $xl $yl $xh $yh] }
        R90 { set box [list [expr {-$yh}] $xl [expr {-$yl}] $xh] }
        R180 { set box [list [expr {-$xh}] [expr {-$yh}] [expr {-$xl}] [expr {-$yl}]] }
        R270 { set box [list $yl [expr {-$xh}] $yh [expr {-$xl}]] }
        MY { set box [list [expr {-$xh}] $yl [expr {-$xl}] $yh] }
        MX { set box [list $xl [expr {-$yh}] $xh [expr {-$yl}]] }
        MXR90 { set box [list $yl $xl $yh $xh] }
        MYR90 { set box [list [expr {-$yh}] [expr {-$xh}] [expr {-$yl}] [expr {-$xl}]] }
    }
    lassign $box xl yl xh yh
    list [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]
}

# File a shape under every bucket it covers that lies near a macro pin
proc add_access_shape {shapes_name zone bucket layer xl yl xh yh owner} {
    upvar $shapes_name shapes
    set columns [expr {$xh / $bucket - $xl / $bucket + 1}]
    set rows [expr {$yh / $bucket - $yl / $bucket + 1}]
    if {$columns * $rows > [dict size $zone]} {
        set keys [dict keys $zone]
    } else {
        set keys {}
        for {set bx [expr {$xl / $bucket}]} {$bx <= $xh / $bucket} {incr bx} {
            for {set by [expr {$yl / $bucket}]} {$by <= $yh / $bucket} {incr by} {
                lappend keys $bx,$by
            }
        }
    }
    foreach key $keys {
        if {![dict exists $zone $key]} continue
        lassign [split $key ,] bx by
        if {$bx < $xl / $bucket || $bx > $xh / $bucket || $by < $yl / $bucket || $by > $yh / $bucket} continue
        dict lappend shapes $layer,$key [list $xl $yl $xh $yh $owner]
    }
}
