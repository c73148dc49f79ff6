# Detailed route on met1 to met4, antenna repair, then fill

source flow/common.tcl
read_stage_db global_route
set ::clock_tree_built 1
read_flow_sdc
set_layers
set_propagated_clock [all_clocks]

# Cells that drive nothing go, and their inputs' nets are routed again.
# Synthesis keeps the accumulators' increment wires, and ABC then builds the
# select from other signals and leaves the gates of those wires unread
# (2,117 cells in the sixth route, found once it was placed).
global_route -start_incremental
eliminate_dead_logic
global_route -end_incremental

set route_args [list \
    -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
route_clean $route_args

# Diodes where the routed wires break the antenna rule, and the nets routed
# again. A round here routes the whole block again (20 to 25 minutes), while
# a round in the routed repair passes, which route only the nets without
# wires, took under 10. In the fifth route the first round took 783 nets and
# the second 87, so one round stays here and the rest go to the four rounds
# of the repair passes.
if {[check_antennas]} {
    repair_antennas -ratio_margin 30
    route_clean $route_args
}
check_antennas -report_file $flow_dir/antenna_route.rpt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_db $flow_dir/routed.odb
