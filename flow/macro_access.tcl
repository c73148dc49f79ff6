# Macro pin access check on a stored database, with one macro pin covered
# when COVER_PIN names it

source flow/route_check.tcl
read_db $::env(ACCESS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Obstructions on the pin's layer and the routing layers next to it, 1.5 um
# wider than the pin on every side so that they also cover its exits
if {[info exists ::env(COVER_PIN)]} {
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getName] eq $::env(COVER_PIN)} { set covered $iterm }
        }
    }
    if {$covered eq ""} { error "no macro pin $::env(COVER_PIN)" }
    set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    foreach geometry [$covered getGeometries] {
        lassign $geometry layer rect
        set level [$layer getRoutingLevel]
        foreach cover_level [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            set cover_layer [$tech findRoutingLayer $cover_level]
            if {$cover_layer eq "NULL"} continue
            odb::dbObstruction_create $block $cover_layer \
                [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
            puts "covered [$covered getName] on [$cover_layer getName]"
        }
    }
}

pin_access
check_macro_access
