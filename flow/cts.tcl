# Clock tree, then repair at both corners with the port budgets taken again
# from the built tree

source flow/common.tcl
source flow/reports.tcl
source flow/clock_tree.tcl
read_stage_db placed
read_flow_sdc
set_layers

build_clock_tree
set_propagated_clock [all_clocks]

# Balanced with test_mode at 1, as in shift, so that the clock mux passes clk
# and the register-port flops are timed with every other sink. The func
# constraints are read again below.
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to X [get_cells u_clock_mux/u_cell]
balance_clock_tree 2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report

repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

utilization_report
timing_report
clock_report
write_db $flow_dir/cts.odb
