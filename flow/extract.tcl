# Parasitics of the routed layout at one corner, by the kit's extraction rules

source flow/common.tcl
read_stage_db $::env(STAGE)

set rules [dict get {slow max typical nom fast min} $::env(CORNER)]
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $flow_dir/$::env(STAGE)_$::env(CORNER).spef
