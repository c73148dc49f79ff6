# Timing of the routed layout on its extracted parasitics, setup at the slow
# corner and hold at the fast one

source flow/common.tcl
source flow/reports.tcl
read_stage_db final
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef

utilization_report
timing_report
clock_report
