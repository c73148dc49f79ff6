# Timing model of the top level at one corner, and at tt the LEF abstract.
# Each corner runs in a session of its own, since with several corners loaded
# a fast model would get slow clock-to-output delays.

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)

# Cells at the corner. Both of the flow's SRAM copies hold the typical view.
lassign [dict get {ss {ss_100C_1v60 slow} tt {tt_025C_1v80 typical} ff {ff_n40C_1v95 fast}} $corner] \
    corner_lib extraction
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib
set sram_copy [expr {$corner eq "ff" ? "fast" : "slow"}]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $flow_dir/lib/${master}_$sram_copy.lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final_$extraction.spef

# The SDC measures the built clock tree on these parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The top level brings its own drivers; a driving cell here would be counted
# into every arc of the model
set_drive 0 [all_inputs]

write_timing_model -library_name sqm_array_$corner_lib $views_dir/sqm_array_$corner_lib.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/sqm_array.lef
}
