# The flow's last word on timing: the final layout on its own extracted
# parasitics, func at both corners, to set beside sign-off's figures

source flow/common.tcl
source flow/reports.tcl
read_stage_db final
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layers
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
timing_report
