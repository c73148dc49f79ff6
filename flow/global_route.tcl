# Global route, antenna repair and timing repair on the routed estimate

source flow/common.tcl
source flow/reports.tcl
read_stage_db cts
set ::clock_tree_built 1
read_flow_sdc
set_layers
set_propagated_clock [all_clocks]

# Track reserve by layer. met1 carries the rails and most pin access, so it
# keeps the most in hand. The first global route, with 0.35 on met2 and 0.15
# on met3 and met4, overflowed by one track at 71 edges at the mouths of the
# shared channel between banks 0 and 1, at 22% overall use.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access

# Overflow is reported and left to the detailed router rather than stopping
# the run, here and in the incremental routes below; the run records give
# its count
global_route -congestion_iterations 20 -congestion_report_file $flow_dir/congestion.rpt -verbose \
    -allow_congestion

# Repair on the routed estimate, then route the changed nets again
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt -allow_congestion

# Antenna repair waits for the routed wires. Here its diodes' own incremental
# route stopped on the few overflowed edges left along the macros' top edges
# (GRT-0232, which -allow_congestion does not reach), and the detailed router
# clears those edges.

estimate_parasitics -global_routing
utilization_report
timing_report
write_guides $flow_dir/route.guide
write_db $flow_dir/global_route.odb
