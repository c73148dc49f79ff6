# Global-route usage of every gcell, from a database written after global
# route, for scripts/congestion_picture.py: one line per gcell with its box
# and each layer's usage and capacity, then the macros' boxes
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion map: no gcell grid in $::env(CONGESTION_DB)" }
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers [lmap name {met1 met2 met3 met4} {[ord::get_db_tech] findLayer $name}]

set out [open $::env(CONGESTION_OUT) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set over 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set line "gcell [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]"
        foreach layer $layers {
            set usage [$grid getUsage $layer $i $j]
            set capacity [$grid getCapacity $layer $i $j]
            if {$usage > $capacity} { incr over }
            append line " $usage $capacity"
        }
        puts $out $line
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "congestion map: [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] gcells, $over gcell layers over capacity"
