# Timing repair on the routed layout: the last setup, hold and slew misses,
# judged on the extracted parasitics of the slow and fast corners, with only
# the changed nets routed again. A first pass repairs in func; a second
# (REPAIR_MODE=shift) repairs hold in shift, where the register-port flops
# run on clk through the clock mux and their port paths have other hold, and
# routes the nets that both passes changed. A third (REPAIR_MODE=settle)
# repairs func again on parasitics extracted after that route, and then
# buffers the nets that its own extraction finds over the slew limit.

source flow/common.tcl
source flow/reports.tcl
set repair_mode $::env(REPAIR_MODE)
set stage [dict get {func routed shift repaired_func settle repaired_shift} $repair_mode]
set parasitics [dict get {func routed shift routed settle repaired_shift} $repair_mode]
read_stage_db $stage
set ::clock_tree_built 1

# The func passes read func as sign-off does, with scan_en held at 0. Left
# free, scan_en's path into the clock gates' SCE at the core period was the
# worst endpoint (-0.463 ns in fifth-route), and the repair stopped there.
if {$repair_mode eq "shift"} {
    read_sdc constraints/shift.sdc
} else {
    read_sdc constraints/func.sdc
}
set_layers
set_propagated_clock [all_clocks]
remove_fillers
global_route -start_incremental

# Nets that the repair makes or changes have no extracted parasitics and are
# estimated from placement; the global router's own estimate cannot build
# their trees (RSZ-0074). Every other net keeps its extracted parasitics.
# In fifth-route the passes ended at +0.115 ns on this estimate, and the
# extracted layout read -0.246 ns in the flow and -0.239 ns at sign-off, so
# the settle pass times the repaired layout from its own extraction.
estimate_parasitics -placement
read_spef -corner slow $flow_dir/${parasitics}_slow.spef
read_spef -corner fast $flow_dir/${parasitics}_fast.spef
timing_report

# Where each cell stands now, to find the nets that the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Sizing and pin swaps only for setup: a new buffer's net has no global route
# for the resizer to estimate it from (RSZ-0074)
if {$repair_mode ne "shift"} {
    # Slew and load first. The antenna rounds below add their diodes after
    # this repair, about 1 fF each: in the sixth route nets of 470 to 570 um
    # took 14 to 21 of them and rose from under the limit to 0.886 ns at ss,
    # so the margin leaves a quarter of the limit for them.
    repair_design -slew_margin 25 -cap_margin 20
    # The margin stands for the nets that the repair reroutes, which are
    # timed on the placement estimate here. Without it, fourth-route-b left
    # -0.023 ns in the flow and -0.267 ns at sign-off.
    repair_timing -setup -repair_tns 100 -setup_margin 0.1 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

# Setup misses that sizing leaves get a later capture clock. In the eighth
# route lane 0's history into its bank 2 accumulators ended at +0.003 ns,
# launched on a lane branch through 1 ns of delay cells at 3.36 ns of
# insertion and captured at 2.87 ns, where the tree spreads from 2.96 to
# 3.52 ns at ss. One step up of the accumulators' delay cell read +0.148 ns
# there, with insertion and skew as built.
if {$repair_mode eq "settle"} {
    source flow/useful_skew.tcl
    delay_capture_clocks 0.1 0.05
}
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair touched [dict size $touched] nets"
global_route -end_incremental

# The func pass leaves its changed nets to the shift pass's detailed route,
# since a whole detailed route takes 25 minutes however few nets changed
if {$repair_mode eq "func"} {
    write_db $flow_dir/repaired_func.odb
    exit
}

set route_args [list \
    -output_drc $flow_dir/repair_${repair_mode}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]

# The router can stop on a pin that the untouched wires around it leave
# without an access point (DRT-1231 on an epoch unit flop's RESET_B in the
# eighth route's shift pass). The wires of that cell's nets go too, and the
# route runs again.
proc route_changed_nets {route_args} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::redirectStringEnd]
        puts $log
        if {!$failed} return
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        global_route -start_incremental
        foreach {match pin} $pins {
            set name [string range $pin 0 [string last / $pin]-1]
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
            }
            if {$inst eq "NULL"} { error "detailed route: no cell $name" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                puts "route: [$net getName] routed again for $pin"
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    error "detailed route: pins without access after $attempt attempts"
}
route_changed_nets $route_args

# The rerouted nets and new buffers can break the antenna rule again
proc antenna_rounds {route_args} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin 30
        route_changed_nets $route_args
    }
}
antenna_rounds $route_args

# Slew on the extracted layout. repair_design buffers a net along its Steiner
# tree, which crosses the macros, so a net that the router takes round a macro
# can stay over the limit: in the eighth route net18666 ran 1.94 mm round bank
# 2's I macro between pins 0.72 mm apart and read 1.155 ns at ss. Such a net
# gets a buffer halfway along its routed wire, ahead of the loads beyond that
# point, and only the changed nets are routed again.
if {$repair_mode eq "settle"} {
    source flow/route_slew.tcl
    for {set round 0} {$round < 2} {incr round} {
        set route_slew_nets [dict create]
        write_db $flow_dir/slew_round.odb
        exec env FLOW_DIR=$flow_dir STAGE=slew_round CORNER=slow \
            openroad -no_init -no_splash -exit flow/extract.tcl >& $flow_dir/extract_slew_round.log
        file delete $flow_dir/slew_round.odb
        read_spef -corner slow $flow_dir/slew_round_slow.spef
        set pins [slew_violators slow $route_slew_limit]
        puts "slew round $round: [llength $pins] pins over $route_slew_limit ns at slow"
        if {![llength $pins]} break

        global_route -start_incremental
        set changed [dict create]
        foreach pin $pins {
            set changed [dict merge $changed [buffer_route_midpoint $pin]]
        }
        if {![dict size $changed]} {
            global_route -end_incremental
            break
        }
        legalize_new_buffers
        dict for {name net} $changed {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        route_changed_nets $route_args
        antenna_rounds $route_args
    }
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# The antenna rounds place their diodes without the tie cells' padding, and
# after them two tie cells failed the padding check in the sixth route's
# shift pass. A diode has no poly, so it cannot break npc.2 beside a tie
# cell. The check keeps its other rules, and DRC judges the layout.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
if {$repair_mode eq "shift"} {
    check_antennas -report_file $flow_dir/antenna_repair_shift.rpt
    write_db $flow_dir/repaired_shift.odb
} else {
    check_antennas -report_file $flow_dir/antenna_repair.rpt
    write_db $flow_dir/repaired.odb
}
