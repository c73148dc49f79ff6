# Scan replacement, global placement, chain stitching and timing repair at
# both corners

source flow/common.tcl
source flow/scan.tcl
source flow/reports.tcl
source flow/spares.tcl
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

# Partial blockages over the inner channels' west mouths, where every wire
# into a bank row enters. The placer had filled them to 52% with lane 0's
# per-bank accumulators and shadow queues for banks 0 and 1, and the first
# global route overflowed there. The global placer keeps these boxes to a
# quarter of their sites; legalization and repair ignore them.
set i_west [lindex [lsort -integer [lmap inst $banks { [$inst getBBox] xMin }]] 0]
set mouth_west [expr {$i_west - round(40 * $dbu)}]
set mouth_east [expr {$i_west + round(80 * $dbu)}]
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set blockage [odb::dbBlockage_create $block $mouth_west [expr {$lower + $bank_height}] $mouth_east $upper]
    $blockage setSoft
    $blockage setMaxDensity 25
}

# Each bank's read-data register, and the cells between it and the macro,
# at the macro's read edge beside its dout1 pin. The SRAM output is weak
# (27.56 fF at most), and the placer had put bank 1's register on the far
# side of the macro, 430 um from its pins. The cells stay locked through
# global placement, so that the rest is placed around them.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set read_cells {}
foreach bank $banks {
    set box [$bank getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$bank getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_y > $middle} {
            set y [expr {[$box yMax] + round(10 * $dbu)}]
            set step $row_height
        } else {
            set y [expr {[$box yMin] - round(10 * $dbu) - $row_height}]
            set step [expr {-$row_height}]
        }
        set path {}
        while {[llength $path] < 4} {
            set loads [lmap load [$net getITerms] {
                if {[$load isOutputSignal] || [$load getInst] eq $bank} continue
                set load
            }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            lappend path $inst
            if {[string match *__*df* [[$inst getMaster] getName]]} break
            set net [[$inst getFirstOutput] getNet]
            if {$net eq "NULL"} break
        }
        if {![llength $path] || ![string match *__*df* [[[lindex $path end] getMaster] getName]]} {
            error "[$bank getName] [[$iterm getMTerm] getName] reaches no register"
        }
        # One row a cell, outward from the pin, since the pins are only
        # 11.6 um apart
        foreach inst $path {
            $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus LOCKED
            lappend read_cells $inst
            incr y $step
        }
    }
}
puts "read edge: [llength $read_cells] cells at the banks' dout1 pins"

# A buffer at each bank din0 pin, at the macro's write edge. With the read
# path held at the read edge, the adders of banks 1 and 2 stay there too, and
# in the sixth route their sums ran 610 to 720 um round the macro to din0
# (mean length). That wire ended on the SRAM's 0.06 um2 gate, so bank 1's
# din0[5] broke the met4 antenna rule with 11 diodes at the pin. The long
# wire now ends on a buffer, where the slew and antenna repairs can work.
set write_cells {}
foreach bank $banks {
    set box [$bank getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$bank getITerms] {
        if {![string match din0* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_y > $middle} {
            set y [expr {[$box yMax] + round(10 * $dbu)}]
        } else {
            set y [expr {[$box yMin] - round(10 * $dbu) - $row_height}]
        }
        set name din_buffer_[llength $write_cells]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
        set pin_net [odb::dbNet_create $block din_pin_[llength $write_cells]]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus LOCKED
        lappend write_cells $buffer
    }
}
puts "write edge: [llength $write_cells] buffers at the banks' din0 pins"

# Global placement, timing driven
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55
foreach inst [concat $read_cells $write_cells] {
    $inst setPlacementStatus PLACED
}

# Spares before the chains, so that their flops are stitched with the rest
insert_spares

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
