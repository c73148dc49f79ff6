# The eco revision keeps the base's macros and power grid: every macro
# instance at the same location, orientation and master, and the met4 shapes
# of the supply nets' special wires (straps and the vias on met4) box for box
# as in the base. signoff's [frozen] compares met5 and via4; this is met4.
#
# FROZEN_BASE_DB names the base's final database (default
# $BUILD/flow/final.odb) and FROZEN_ECO_DB the ECO's (default
# $BUILD/eco/flow/final.odb). Each difference prints a FAIL line, and any
# FAIL ends the script with an error.
# Run from the project root: openroad -exit scripts/check_frozen_grid.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set base_path [expr {[info exists ::env(FROZEN_BASE_DB)] ? $::env(FROZEN_BASE_DB) : "$build/flow/final.odb"}]
set eco_path [expr {[info exists ::env(FROZEN_ECO_DB)] ? $::env(FROZEN_ECO_DB) : "$build/eco/flow/final.odb"}]
set supply_nets {VPWR VGND}
set grid_layer met4
set failures 0

proc result {ok message} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $message"
    if {!$ok} { incr ::failures }
}

# At most this many differences of one kind are printed
proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} { lappend shown "... [expr {[llength $items] - 5}] more" }
    return [join $shown "; "]
}

proc read_block {path} {
    if {![file readable $path]} {
        result 0 "cannot read $path"
        return ""
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        result 0 "cannot read $path: $message"
        return ""
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        result 0 "$path holds no block"
        return ""
    }
    return [$chip getBlock]
}

# Macro name -> master, location and orientation
proc macros {block} {
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $macros
}

# The net's special-wire shapes on the layer: wire boxes on it, and vias
# with it as their top or bottom layer, each as one sorted string
proc grid_shapes {block net_name layer_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return "" }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {$via eq "NULL"} continue
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {$layer_name ni $layers} continue
                lappend shapes [list via [$via getName] {*}$shape]
            } else {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend shapes [list wire {*}$shape]
            }
        }
    }
    return [lsort $shapes]
}

set base [read_block $base_path]
set eco [read_block $eco_path]
if {$base eq "" || $eco eq ""} { error "check_frozen_grid: a database could not be read" }
puts "INFO: base $base_path, eco $eco_path"
result [expr {[$base getDbUnitsPerMicron] == [$eco getDbUnitsPerMicron]}] \
    "database units [$base getDbUnitsPerMicron] and [$eco getDbUnitsPerMicron] a micron"

# Macros
set base_macros [macros $base]
set eco_macros [macros $eco]
result [expr {[dict size $base_macros] > 0}] "[dict size $base_macros] macros in the base"
set moved {}
set missing {}
dict for {name place} $base_macros {
    if {![dict exists $eco_macros $name]} {
        lappend missing $name
    } elseif {[dict get $eco_macros $name] ne $place} {
        lappend moved "$name: [join $place] in the base, [join [dict get $eco_macros $name]] in the eco"
    }
}
set added [lmap name [dict keys $eco_macros] { if {[dict exists $base_macros $name]} continue; set name }]
if {[llength $missing]} { result 0 "macros missing in the eco: [some $missing]" }
if {[llength $added]} { result 0 "macros only in the eco: [some $added]" }
if {[llength $moved]} { result 0 "macros moved, turned or changed (master x y orientation): [some $moved]" }
if {![llength $missing] && ![llength $added] && ![llength $moved]} {
    result 1 "[dict size $base_macros] macros at the same location and orientation"
}

# Supply grid on the layer
foreach net_name $supply_nets {
    set base_shapes [grid_shapes $base $net_name $grid_layer]
    set eco_shapes [grid_shapes $eco $net_name $grid_layer]
    if {[$base findNet $net_name] eq "NULL" || [$eco findNet $net_name] eq "NULL"} {
        result 0 "$net_name: no such net in [expr {[$base findNet $net_name] eq {NULL} ? {the base} : {the eco}}]"
        continue
    }
    if {![llength $base_shapes]} {
        result 0 "$net_name: no $grid_layer shapes in the base"
        continue
    }
    if {$base_shapes eq $eco_shapes} {
        result 1 "$net_name: [llength $base_shapes] $grid_layer shapes equal"
        continue
    }
    # Differences both ways, each shape counted as often as it occurs
    set counts [dict create]
    foreach shape $base_shapes { dict incr counts $shape 1 }
    foreach shape $eco_shapes { dict incr counts $shape -1 }
    set only_base [dict keys [dict filter $counts value {[1-9]*}]]
    set only_eco [dict keys [dict filter $counts value {-*}]]
    result 0 [format "%s: %d %s shapes in the base, %d in the eco; only in the base: %s; only in the eco: %s" \
        $net_name [llength $base_shapes] $grid_layer [llength $eco_shapes] \
        [expr {[llength $only_base] ? [some $only_base] : "none"}] \
        [expr {[llength $only_eco] ? [some $only_eco] : "none"}]]
}

if {$failures} { error "check_frozen_grid: $failures failed" }
puts "check_frozen_grid: all passed"
