# Parasitics of the routed layout at one corner, by the kit's extraction rules

source flow/common.tcl
read_stage_db $::env(STAGE)

# The technology LEF gives the cut layers no resistance, so extraction would
# take every via as a short. These are the kit's typical per-cut figures in
# ohms (rcl1 and rcvia to rcvia4 of its ngspice interconnect parameters); without
# them the flow read the lane accumulator paths 0.15 to 0.35 ns faster than
# sign-off does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rules [dict get {slow max typical nom fast min} $::env(CORNER)]
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $flow_dir/$::env(STAGE)_$::env(CORNER).spef
