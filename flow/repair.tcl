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

# A pass that a stopped route ended runs again from the database written
# just before that route (ROUTE_RESUME=1 from the make recipe)
set snapshot repair_${repair_mode}_route_start
set no_access_file $flow_dir/repair_${repair_mode}_no_access.txt
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
if {$resume} {
    read_stage_db $snapshot
} else {
    file delete -force $no_access_file
    read_stage_db $stage
}
set ::clock_tree_built 1
set block [ord::get_db_block]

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
set sdc_max_slew 0.75   ;# set_max_transition of constraints/shared.sdc
source flow/useful_skew.tcl
source flow/route_slew.tcl
if {!$resume} {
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
        delay_capture_clocks 0.1 0.05
    }
    repair_timing -hold -hold_margin 0.05

    # Clock nets over the slew limit are split after the func repair, since
    # the resizer stops (EST-0104) on nets changed outside its own steps. The
    # split keeps the sinks' arrivals near the old ones, and the settle pass
    # repairs setup and hold on them from its own extraction.
    if {$repair_mode eq "func"} {
        dict for {name net} [clock_slew_nets $route_slew_limit slow] {
            dict for {changed_name changed_net} [split_clock_net_balanced $net] {
                if {[$changed_net getWire] ne "NULL"} { odb::dbWire_destroy [$changed_net getWire] }
            }
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

    # The tree's cells keep their places through this legalization, since a
    # clock net whose cell moves is routed again. In run rel14a's first func
    # pass the split's new cells pushed three loads of the trunk aside, the
    # trunk was routed again, and it read 1.41 ns of slew at ss.
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend clock_cells $inst
                break
            }
        }
    }
    foreach inst $clock_cells { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $clock_cells { $inst setPlacementStatus PLACED }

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
} else {
    # The router takes a pin into a worker when its shape reaches into the
    # worker's box, which lies on the gcell lines, and stops (DRT-1231) when
    # none of the pin's access points lies in that box. Release 1.0's shift
    # pass stopped on a flop's RESET_B that reached 0.055 um past the line at
    # x = 1,897.5 um, with every access point west of it, and a second try
    # on an adder's input that crossed the line at y = 545.1 um. Each such
    # cell moves by sites, or by a row, until the pin lies between two lines.
    # The moved cells and every cell that legalization moves have their nets
    # routed again.
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "route: the database holds no gcell grid" }
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    proc crosses {low high lines} {
        foreach line $lines {
            if {$line > $low && $line < $high} { return 1 }
        }
        return 0
    }
    set no_access [open $no_access_file]
    set pins [split [string trim [read $no_access]] "\n"]
    close $no_access

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    global_route -start_incremental
    set moved {}
    set failing {}
    foreach pin $pins {
        set name [string range $pin 0 [string last / $pin]-1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} { error "route: no cell $name" }
        lappend failing $inst
        set iterm [$inst findITerm [string range $pin [string last / $pin]+1 end]]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set box [$iterm getBBox]
        set offsets {}
        if {[crosses [$box xMin] [$box xMax] $lines_x]} {
            for {set step 1} {$step <= 15} {incr step} {
                lappend offsets [list [expr {-$step * $site_width}] 0] [list [expr {$step * $site_width}] 0]
            }
        }
        if {[crosses [$box yMin] [$box yMax] $lines_y]} {
            lappend offsets [list 0 $row_height] [list 0 [expr {-$row_height}]]
        }

        # Legalization can push the cell back, so each offset is judged
        # where the cell ends up
        set placed 0
        foreach offset $offsets {
            lassign $offset dx dy
            if {[crosses [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}] $lines_x]} continue
            if {[crosses [expr {[$box yMin] + $dy}] [expr {[$box yMax] + $dy}] $lines_y]} continue
            if {$dy != 0} {
                $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
            }
            $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
            detailed_placement
            set now [$iterm getBBox]
            if {![crosses [$now xMin] [$now xMax] $lines_x] && ![crosses [$now yMin] [$now yMax] $lines_y]} {
                lassign [$inst getLocation] new_x new_y
                puts "route: $name moved by [expr {($new_x - $x) / 1000.0}] um, [expr {($new_y - $y) / 1000.0}] um for $pin"
                lappend moved $inst
                set placed 1
                break
            }
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        if {![llength $offsets]} {
            puts "route: $pin crosses no gcell line"
        } elseif {!$placed} {
            puts "route: $name left in place, no nearby position clears the gcell lines for $pin"
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement

    # Wires of every net on a cell whose pin had no access point or that moved
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact $failing $inst] < 0 && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "route: [llength $moved] cells moved off gcell lines, [dict size $touched] nets routed again"
    global_route -end_incremental
}

set route_args [list \
    -output_drc $flow_dir/repair_${repair_mode}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]

# The router can stop on a pin without an access point (DRT-1231, on an
# epoch unit flop's RESET_B in the shift pass of the eighth route and of
# release 1.0). A second detailed_route in the same session then started
# from what the stopped one had left, and ended at 1,867 shorts over the
# whole core. So the pass writes its database before each route, and on
# DRT-1231 it ends with exit code 3 and the pins in a file, for the recipe
# to run it again from that database.
proc route_changed_nets {route_args} {
    write_db $::flow_dir/$::snapshot.odb
    utl::redirectStringBegin
    set failed [catch {route_clean $route_args} message]
    set log [utl::redirectStringEnd]
    puts $log
    if {!$failed} {
        file delete $::flow_dir/$::snapshot.odb
        return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set pin
    }]]
    if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
    set no_access [open $::no_access_file a]
    puts $no_access [join $pins "\n"]
    close $no_access
    puts "route: no access point at [join $pins {, }], the pass runs again from $::snapshot.odb"
    exit 3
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
#
# Each round's slews come from flow/eco_slew.tcl in a session of its own, on
# the database and extraction written for it. This session's timer can keep
# the placement estimate of a net that the pass has changed, as the ECO
# script's did before c83230d. The last round only judges, so the layout that
# the pass writes has been judged after its last route and antenna diodes.
set slew_rounds 3
if {$repair_mode eq "settle"} {
    for {set round 0} {$round < $slew_rounds} {incr round} {
        set route_slew_nets [dict create]
        write_db $flow_dir/slew_round.odb
        exec env FLOW_DIR=$flow_dir STAGE=slew_round CORNER=slow \
            openroad -no_init -no_splash -exit flow/extract.tcl >& $flow_dir/extract_slew_round.log
        exec env FLOW_DIR=$flow_dir STAGE=slew_round LIMIT=$route_slew_limit OUT=$flow_dir/slew_round.txt \
            openroad -no_init -no_splash -exit flow/eco_slew.tcl >& $flow_dir/slew_round_check.log
        file delete $flow_dir/slew_round.odb
        set pins {}
        set worst 0.0
        set report [open $flow_dir/slew_round.txt]
        while {[gets $report line] >= 0} {
            lassign $line pin slew
            lappend pins $pin
            set worst [expr {max($worst, $slew)}]
        }
        close $report
        puts [format "slew round %d: %d pins over %.2f ns at slow, worst %.3f ns" \
            $round [llength $pins] $route_slew_limit $worst]
        if {![llength $pins]} break
        if {$round == $slew_rounds - 1} {
            if {$worst > $sdc_max_slew} { error "settle pass: slew of [format %.3f $worst] ns left over $sdc_max_slew ns" }
            break
        }

        read_spef -corner slow $flow_dir/slew_round_slow.spef
        global_route -start_incremental
        set changed [dict create]
        foreach pin $pins {
            set changed [dict merge $changed [buffer_route_midpoint $pin]]
        }
        # A clock pin over the limit gets no buffer here, so a round that
        # changes nothing ends the pass, and fails it above the limit. The
        # run of 4fd9bc8 left 1.730 ns at clkrepeat_0/A that way unnoticed.
        if {![dict size $changed]} {
            global_route -end_incremental
            if {$worst > $sdc_max_slew} { error "settle pass: slew of [format %.3f $worst] ns left over $sdc_max_slew ns, and no net to buffer" }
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
