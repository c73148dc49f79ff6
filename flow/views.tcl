# Timing model of one corner for the top level, and at the typical corner the
# LEF abstract. Each corner runs in a session of its own, since with several
# corners loaded a fast model would get slow clock-to-output delays.

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count 4

set corner_lib [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $flow_dir/lib/${master}_slow.lib
}
read_db $flow_dir/final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final_$corner.spef

# The top level brings its own drivers; a driving cell here would be counted
# into every arc of the model
set_drive 0 [all_inputs]

write_timing_model -library_name sqm_array_$corner $views_dir/sqm_array_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/sqm_array.lef
}
