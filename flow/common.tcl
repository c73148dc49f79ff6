# Libraries, corners, parasitics and layers shared by the OpenROAD stages.
# Every stage runs from the project root with FLOW_DIR naming build/flow.

set flow_dir $::env(FLOW_DIR)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count 8

# Slow and fast corners, each with the SRAMs' typical view
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner slow $flow_dir/lib/${master}_slow.lib
    read_liberty -corner fast $flow_dir/lib/${master}_fast.lib
}

# Probe cells carry metal on every layer, and the lpflow cells are for other
# supply domains
proc read_stage_db {name} {
    read_db $::flow_dir/$name.odb
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
}

# Functional constraints with scan_en left free, so that shift paths are timed
# and get hold repair as well.
proc read_flow_sdc {} {
    read_sdc constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
}

# Signals on met1 to met4, clocks on met3 and met4, power on met4 and met5
set max_routing_layer met4
proc set_layers {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal met1-$::max_routing_layer -clock met3-$::max_routing_layer
}

source flow/route_check.tcl
