# Scan replacement, global placement, chain stitching and timing repair at
# both corners

source flow/common.tcl
source flow/scan.tcl
source flow/reports.tcl
read_stage_db floorplan
read_flow_sdc
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

replace_scan_flops
global_connect

# Soft blockages where the inner channels meet the middle and east columns,
# whose mouths the placer overfills
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} continue
    set inst
}]
set rows [lsort -unique -integer [lmap inst $banks { [$inst getBBox] yMin }]]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set i_east [lindex [lsort -integer [lmap inst $banks { [$inst getBBox] xMax }]] 0]
set q_east [lindex [lsort -integer [lmap inst $banks { [$inst getBBox] xMax }]] end]
set columns [list $i_east [expr {$q_east - $bank_width}] $q_east [[$block getCoreArea] xMax]]
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    foreach {west east} $columns {
        set blockage [odb::dbBlockage_create $block $west [expr {$lower + $bank_height}] $east $upper]
        $blockage setSoft
    }
}

# Global placement, timing driven
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55

# Chains and scan enable on the placed flops, then a buffer at every port
stitch_chains 8 60.0
connect_scan_enable
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

# Repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# The scan_en tree and the resized cells move in legalization: repair the
# slews that leaves, then legalize again
detailed_placement
global_connect
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

utilization_report
timing_report
write_db $flow_dir/placed.odb
