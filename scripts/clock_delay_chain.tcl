# A bad input for the clock check, with one flop of clk behind a chain of delay cells

set work_dir $::env(CLOCK_DIR)
set chain_length 12
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $macro_masters] { read_liberty $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib }
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The first flop of clk by name
set candidates {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_masters [get_property $cell ref_name]]} continue
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk"} continue
    lappend candidates [list [get_full_name $pin] $pin]
}
if {![llength $candidates]} { error "no flop of clk" }
lassign [lindex [lsort -index 0 $candidates] 0] sink_name sink
set flop [sta::sta_to_db_inst [get_cells -of_objects $sink]]
lassign [$flop getLocation] x y

# Delay cells in front of its clock pin, each new one next to the pin
for {set index 0} {$index < $chain_length} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins $sink -buffer_name clock_delay_$index \
        -net_name clock_delay_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
puts "$sink_name behind $chain_length $delay_cell"

# Nets that share a name with an instance are renamed, since a SPEF reader
# takes their internal nodes for pins of that instance.
set instance_names {}
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} { $net rename [$net getName]_net }
}

# Clock nets get parasitics only when the clocks are propagated
write_db $work_dir/delay_chain.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $work_dir/delay_chain.spef
set file [open $work_dir/delay_chain_sink.txt w]
puts $file $sink_name
close $file
