# Last slew and antenna misses of the repaired layout, on its own extraction.
# The settle pass's antenna rounds came after its slew repair: in the sixth
# route they left about 60 pins at up to 0.89 ns on nets with many diodes.
# Banks 1 and 2 have their read-data registers, and so their adders, in the
# channel between them, so their write data runs 400 to 800 um round the
# macro to din0, and two of those nets broke the antenna rule on the met4
# pin after four rounds of diodes. Every macro input driven from more than
# 300 um away gets a buffer beside its pin, so that the wire reaching the
# pin is short, and then slew is repaired with long nets cut.

source flow/common.tcl
read_stage_db repaired
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets that still break the rule
set report $flow_dir/antenna_finish_before.rpt
check_antennas -report_file $report
set names {}
set file [open $report]
foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { lappend names $name }
}
close $file
puts "antenna nets before: [llength $names]"

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $flow_dir/repaired_slow.spef
read_spef -corner fast $flow_dir/repaired_fast.spef

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A buffer 8 um outside the macro edge nearest the pin, for each macro
# input on a net of the antenna report or driven from afar
set far [expr {300 * $dbu}]
set offset [expr {round(8 * $dbu)}]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lassign [$iterm getAvgXY] found x y
        set distance 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {[string match *conb* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        if {$distance <= $far && [$net getName] ni $names} continue
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] gap buffer_x buffer_y
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] \
            -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
            -buffer_name pin_buffer_$buffered -net_name pin_net_$buffered
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr buffered
    }
}
puts "macro input buffers: $buffered"

# Slew and load on the extraction, and on the estimate for the nets that
# the buffers split. Nets are cut at 600 um, since the diodes that a longer
# net needs broke the slew limit again (1.15 ns on a buffer's input, with
# the repair before the buffers).
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600
repair_timing -setup -repair_tns 100 -setup_margin 0.1 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# Wires of every net on a new, resized or moved cell are routed again
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "finish touched $touched nets"
global_route -end_incremental

set route_args [list \
    -output_drc $flow_dir/finish_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# The diodes keep no padding from the tie cells (flow/repair.tcl)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
check_antennas -report_file $flow_dir/antenna_finish.rpt
write_db $flow_dir/finished.odb
