# A bad input for check_frozen_grid.tcl: a copy of a database (MOVE_FROM)
# with one macro (MOVE_MACRO, default the first) moved 10 um east, written to
# MOVE_TO. Run from the project root: openroad -exit scripts/move_macro.tcl

read_db $::env(MOVE_FROM)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![info exists ::env(MOVE_MACRO)] || [$inst getName] eq $::env(MOVE_MACRO)} {
        set macro $inst
        break
    }
}
if {$macro eq ""} { error "move_macro: no such macro" }
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$macro setPlacementStatus $status
puts "move_macro: [$macro getName] from $x $y to [$macro getLocation]"
write_db $::env(MOVE_TO)
