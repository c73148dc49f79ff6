# Eco revision on the base revision's routed database. Each bank arbiter turns
# round-robin with a pointer flop (eco/rtl.patch). At two lanes, with requests
# r0 and r1 and pointer p:
#
#   grant0 = r0 & ~(r1 & p)       new a21boi
#   grant1 = r1 & ~grant0         the arbiter's nor2b, its A moved from r0 to grant0
#   next p = (r0 | p) & ~grant1   new o21ba, into a new reset scan flop
#
# FLOW_DIR names the base layout and ECO_FLOW_DIR the output folder.

# common.tcl sets 8 threads; keep the count given on the command line
set threads [thread_count]
source flow/common.tcl
source flow/reports.tcl
set_thread_count $threads
set eco_dir $::env(ECO_FLOW_DIR)

read_stage_db final
set ::clock_tree_built 1
read_flow_sdc
set_layers
set_propagated_clock [all_clocks]

# Antenna violators, each with its pins over the ratio
proc antenna_violators {report} {
    check_antennas -report_file $report
    set violators [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        regexp {^Net: (\S+)} $line -> net
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line]} {
            if {![dict exists $violators $net] || $pin ni [dict get $violators $net]} {
                dict lappend violators $net $pin
            }
        }
    }
    close $file
    return $violators
}

set base_violators [antenna_violators $eco_dir/antenna_base.rpt]
remove_fillers
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Netlist helpers

proc is_buffer {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
    }
    expr {[lsort $pins] eq {A X}}
}

# Delay cells of hold repair (dlygate, dlymetal, clkdlybuf) have A and X too
proc is_delay_cell {inst} {
    string match *dly* [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads through buffers
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[leaf_loads [[$inst findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Top of a buffer tree
proc tree_root {net} {
    while {[set driver [driver_of $net]] ne "" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc move_pin {iterm net} {
    dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    dict set ::changed_nets $name $net
    return $net
}

proc new_cell {name master location} {
    if {[$::block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# Grant loads in synthesis
#
# At two lanes grant[0] is a buffered copy of r0, and the base flow's buffer
# removal merged the two nets. Which pins of r0's tree were grant[0]'s is read
# from the base synthesized database, by cell and pin name.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $flow_dir/synth.odb
set synth_block [[$synth_db getChip] getBlock]

set banks {0 1 2 3}
set arbiters [dict create]
set grant_loads [dict create]
set request_loads [dict create]
foreach bank $banks {
    set prefix "u_crossbar/gen_bank\\\[$bank\\\].u_arbiter/"
    set gate [$synth_block findInst ${prefix}_0_]
    set buffer [$synth_block findInst ${prefix}_1_]
    if {$gate eq "NULL" || $buffer eq "NULL" || ![is_buffer $buffer]} {
        error "eco: bank $bank: the synthesized arbiter is not a gate _0_ and a buffer _1_"
    }
    dict set arbiters $bank [$gate getName]
    dict set grant_loads $bank [lmap iterm [leaf_loads [[$buffer findITerm X] getNet]] { pin_name $iterm }]
    dict set request_loads $bank [lmap iterm [leaf_loads [[$buffer findITerm A] getNet]] {
        if {[$iterm getInst] in [list $gate $buffer]} continue
        pin_name $iterm
    }]
}
odb::dbDatabase_destroy $synth_db

# Scan pins came after synthesis and stay on their flop's output, diodes on
# their wire. A pin that synthesis did not see on the net, after a pin swap,
# takes the kind of its cell's other pins there.
proc load_kind {iterm bank} {
    set name [pin_name $iterm]
    set cell [[$iterm getInst] getName]
    if {$name in [dict get $::grant_loads $bank]} { return grant }
    if {$name in [dict get $::request_loads $bank]} { return request }
    if {[[$iterm getMTerm] getName] in {SCD SCE}} { return request }
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} { return wire }
    set grant_pins [lsearch -all -glob [dict get $::grant_loads $bank] $cell/*]
    set request_pins [lsearch -all -glob [dict get $::request_loads $bank] $cell/*]
    if {[llength $grant_pins] && ![llength $request_pins]} { return grant }
    if {[llength $request_pins] && ![llength $grant_pins]} { return request }
    error "eco: bank $bank: $name on r0's tree was no load of grant\[0\] or r0 in synthesis"
}

# Majority kind below a net
proc subtree_kind {net bank} {
    set grants 0
    set requests 0
    foreach iterm [leaf_loads $net] {
        switch [load_kind $iterm $bank] {
            grant { incr grants }
            request { incr requests }
        }
    }
    expr {$grants > $requests ? "grant" : "request"}
}

# Whether every buffer from a net up to the root stays on r0's side
proc on_request_side {net root bank} {
    while {$net ne $root} {
        if {[subtree_kind $net $bank] eq "grant"} { return 0 }
        set net [[[driver_of $net] findITerm A] getNet]
    }
    return 1
}

# Splitting r0's tree. A buffer goes whole to the side of most of its loads,
# which keeps the base buffering, and a load of the other kind below it moves
# to the top net of its own side.
proc split_tree {net side tops bank} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            set kind [subtree_kind $output $bank]
            if {$kind ne $side} { move_pin $iterm [dict get $tops $kind] }
            split_tree $output $kind $tops $bank
        } else {
            set kind [load_kind $iterm $bank]
            if {$kind ne "wire" && $kind ne $side} { move_pin $iterm [dict get $tops $kind] }
        }
    }
}

# Nets of a buffer tree
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
        }
    }
    return $nets
}

# Scan flops on free clock leaves. The pointer is not gated, so its leaf is a
# clknet_leaf net, never a gated one, and synchronizer stages stay where the
# chains have them.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[string match *stage* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} continue
    lappend scan_flops $inst
}

# Nearest of them whose Q feeds exactly one scan input, with that input
proc scan_neighbour {arbiter} {
    set flops [lmap flop $::scan_flops { list [distance $flop $arbiter] $flop }]
    foreach entry [lsort -integer -index 0 $flops] {
        set flop [lindex $entry 1]
        set next [lmap iterm [leaf_loads [[$flop findITerm Q] getNet]] {
            if {[[$iterm getMTerm] getName] ne "SCD"} continue
            set iterm
        }]
        if {[llength $next] == 1} { return [list $flop [lindex $next 0]] }
    }
    error "eco: no scan flop on a free clock leaf near [$arbiter getName]"
}

# Core reset at the nearest control register
proc core_reset_net {arbiter} {
    set nearest ""
    foreach inst [$::block getInsts] {
        if {![regexp {^(u_crossbar|gen_bank\\\[\d\\\]\.u_bank)/} [$inst getName]]} continue
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set distance [distance $inst $arbiter]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$reset getNet]]
        }
    }
    if {$nearest eq ""} { error "eco: no reset flop in the crossbar or the banks" }
    set net [lindex $nearest 1]
    set source [driver_of [tree_root $net]]
    if {$source eq "" || ![string match u_core_reset/* [$source getName]]} {
        error "eco: reset net [$net getName] does not come from u_core_reset"
    }
    return $net
}

# Arbiter edit
set changed_nets [dict create]
set new_cells {}
set loaded_nets {}
foreach bank $banks {
    set arbiter [$block findInst [dict get $arbiters $bank]]
    if {$arbiter eq "NULL" || ![string match sky130_fd_sc_hd__nor2b_* [[$arbiter getMaster] getName]]} {
        error "eco: bank $bank: arbiter [dict get $arbiters $bank] is no nor2b in the base layout"
    }
    set prefix [string range [$arbiter getName] 0 [string last / [$arbiter getName]]]
    set request0 [[$arbiter findITerm A] getNet]
    set request1 [[$arbiter findITerm B_N] getNet]
    set grant1 [[$arbiter findITerm Y] getNet]
    if {"NULL" in [list $request0 $request1 $grant1]} {
        error "eco: bank $bank: arbiter [$arbiter getName] has an open pin"
    }
    set location [$arbiter getLocation]
    set grant0 [new_net ${prefix}grant\\\[0\\\]]
    set pointer [new_net ${prefix}pointer]
    set next_pointer [new_net ${prefix}next_pointer]

    # r0 and grant0
    move_pin [$arbiter findITerm A] $grant0
    set root [tree_root $request0]
    if {![on_request_side $request0 $root $bank]} { set request0 $root }
    split_tree $root request [dict create request $request0 grant $grant0] $bank
    if {[tree_root $request0] ne $root} { error "eco: bank $bank: r0 no longer reaches the arbiter" }

    # The new gates take r0 from the net whose driver is nearest the arbiter.
    # In bank 2 the root is the queue's flop, 0.7 mm away, and a pin there
    # left r0 with 1.5 ns of slew at ss. A hold delay cell of the base's
    # repair is no source: in fourth-route-b's bank 3 it was the nearest and
    # cost 1.34 ns of setup margin. The root's driver is no buffer, so the
    # root always stays a candidate.
    set local_request [lindex [lsort -integer -index 0 [lmap net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver ne "" && [is_delay_cell $driver]} continue
        list [distance [driver_of $net] $arbiter] $net
    }]] 0 1]

    set grant_gate [new_cell ${prefix}eco_grant0 sky130_fd_sc_hd__a21boi_2 $location]
    [$grant_gate findITerm A1] connect $pointer
    [$grant_gate findITerm A2] connect $request1
    [$grant_gate findITerm B1_N] connect $local_request
    [$grant_gate findITerm Y] connect $grant0

    set next_gate [new_cell ${prefix}eco_next_pointer sky130_fd_sc_hd__o21ba_1 $location]
    [$next_gate findITerm A1] connect $local_request
    [$next_gate findITerm A2] connect $pointer
    [$next_gate findITerm B1_N] connect $grant1
    [$next_gate findITerm X] connect $next_pointer

    # Named as synthesis names the register, for the equivalence check
    lassign [scan_neighbour $arbiter] neighbour next_scan
    set flop [new_cell "${prefix}pointer\$_DFFE_PN0P_" sky130_fd_sc_hd__sdfrtp_1 $location]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm RESET_B] connect [core_reset_net $arbiter]
    [$flop findITerm D] connect $next_pointer
    [$flop findITerm Q] connect $pointer
    [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
    [$flop findITerm SCD] connect [$next_scan getNet]
    move_pin $next_scan $pointer

    foreach iterm [concat [$grant_gate getITerms] [$next_gate getITerms] [$flop getITerms]] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set changed_nets [$net getName] $net }
    }
    lappend loaded_nets $root $request0 $local_request $request1 $grant0 $grant1 $pointer
    puts [format "bank %d: r0 from %s, grant0 drives %d pins; pointer flop after %s on %s, reset %s" \
        $bank [$local_request getName] [llength [$grant0 getITerms]] [$neighbour getName] \
        [[[$flop findITerm CLK] getNet] getName] [[[$flop findITerm RESET_B] getNet] getName]]
}

# Placement helpers

# New and resized cells
proc eco_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} continue
        dict set cells $name $inst
    }
    return $cells
}

# Legalizing the given cells with every other placed cell locked. conb_1
# keeps a site free on each side, as in the base flow, since it breaks
# npc.2 next to some cells.
proc legalize {cells} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Nets to route again
proc touched_nets {} {
    set touched $::changed_nets
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $::before $name] && [dict get $::before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    return $touched
}

proc estimate_touched_nets {} {
    dict for {name net} [touched_nets] {
        est::estimate_parasitic_net [get_nets $name]
    }
}

legalize [eco_cells]

# Base parasitics, with the touched nets estimated from placement. They are
# read after the edit because a net changed once the estimator has started
# stops every later resizer command with EST-0104. The SPEF still names the
# pins that the edit moved, and the timer's warning for each is expected.
estimate_parasitics -placement
suppress_message STA 1651
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
unsuppress_message STA 1651
estimate_touched_nets

# Slew and load of the nets that gained pins. rsz::repair_net_cmd is
# repair_design's repair of one net; repair_design itself would also take on
# the base layout's own leftovers.
foreach net [lsort -unique $loaded_nets] {
    rsz::repair_net_cmd [get_nets [$net getName]] 0 5 0
}
legalize [eco_cells]
estimate_touched_nets

# Paths through the new cells. A miss stops the run, since repair_timing
# would also take on the base layout's own misses.
set eco_pins {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend eco_pins [get_pins [pin_name $iterm]]
        }
    }
}

# The path ends last only until the next search, so each slack is read at once
proc worst_slack_through {pins corner side} {
    set ends [find_timing_paths -through $pins -path_delay $side -scenes $corner -sort_by_slack]
    sta::time_sta_ui [[lindex $ends 0] slack]
}

# Hold through the new cells at fast. On the seventh route's base the edit
# left one path at -0.024 ns, so each failing endpoint gets a delay cell in
# front of it, beside its pin.
set hold_cells 0
for {set round 0} {$round < 2} {incr round} {
    set ends [find_timing_paths -through $eco_pins -path_delay min -scenes fast \
        -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $ends]} break
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slash [string last / $pin]
        set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no cell $inst_name for hold endpoint $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set delay [new_cell eco_hold_[incr hold_cells] sky130_fd_sc_hd__dlygate4sd1_1 [list $x $y]]
        set net [new_net eco_hold_net_$hold_cells]
        [$delay findITerm A] connect [$iterm getNet]
        [$delay findITerm X] connect $net
        move_pin $iterm $net
        puts [format "hold: %s %.3f ns, delay cell %s" $pin [sta::time_sta_ui [$end slack]] [$delay getName]]
    }
    legalize [eco_cells]
    estimate_touched_nets
}

set setup_slack [worst_slack_through $eco_pins slow max]
set hold_slack [worst_slack_through $eco_pins fast min]
puts [format "paths through the new cells: setup %.3f ns at slow, hold %.3f ns at fast" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    error "eco: paths through the new cells miss timing"
}

# ECO budget of the specification
proc check_budget {} {
    set added 0
    set resized 0
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} continue
        if {![dict exists $::before $name]} {
            incr added
            continue
        }
        lassign [dict get $::before $name] master x y
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {[list $x $y] ne [$inst getLocation]} { incr moved }
    }
    puts "eco: $added cells added, $resized resized, $moved moved"
    if {$added > 150 || $resized > 150 || $moved > 400} {
        error "eco: over the budget of 150 cells added, 150 resized or 400 moved"
    }
}

check_budget
foreach inst [dict values [eco_cells]] {
    puts [format "eco cell %s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

# Wires of touched nets
set touched [touched_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco touched [dict size $touched] nets"
# No congestion report here: the incremental route wrote it under a garbled
# name in the working folder
global_route -end_incremental

set route_args [list -output_drc $eco_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
route_clean $route_args

# Slew of the ECO's nets on parasitics extracted from its route at the slow
# corner by flow/extract.tcl. The repair before routing judged
# them on the placement estimate, which put bank 2's r0 (the queue's flop to
# place16818, routed again over 0.7 mm) at 0.62 ns where sign-off's
# extraction gave 1.38 ns at ss. A net whose pins the ECO changed, or that is
# on an ECO cell, and that goes over the limit gets a chain of buffers toward
# its far loads; only the nets of those buffers are routed again. Clock nets
# are left alone: the tree is frozen.
set eco_max_slew 0.75   ;# set_max_transition of constraints/shared.sdc

# flow/extract.tcl runs in a session of its own on a copy of the database:
# extract_parasitics here would drop the router's patches, and the database
# written at the end broke met3's minimum area 906 times.
proc extract_slow {} {
    write_db $::eco_dir/eco_route.odb
    exec env FLOW_DIR=$::eco_dir STAGE=eco_route CORNER=slow \
        openroad -no_init -no_splash -exit flow/extract.tcl >& $::eco_dir/extract_eco_route.log
    read_spef -corner slow $::eco_dir/eco_route_slow.spef
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

# ECO nets over the limit at slow, each as {net worst_slew worst_pin}. The
# slews come from flow/eco_slew.tcl in a session of its own, on the database
# and extraction that extract_slow wrote. In this session the timer kept the
# placement estimate of nets that the script had changed: on the ninth route
# bank 2's r0 read under the limit here and 0.848 ns at sign-off.
proc slow_nets {limit} {
    set report $::eco_dir/eco_slew.txt
    exec env FLOW_DIR=$::eco_dir STAGE=eco_route LIMIT=$limit OUT=$report \
        openroad -no_init -no_splash -exit flow/eco_slew.tcl >& $::eco_dir/eco_slew.log
    set touched [touched_nets]
    set worst [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        lassign $line pin slew
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { set inst [$::block findInst $name] }
        if {$inst eq "NULL"} { error "eco: no cell for slew pin $pin" }
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $touched [$net getName]] || [is_clock_net $net]} continue
        if {![dict exists $worst [$net getName]] || $slew > [lindex [dict get $worst [$net getName]] 1]} {
            dict set worst [$net getName] [list $net $slew $pin]
        }
    }
    close $file
    return [dict values $worst]
}

# Buffers from beside the driver toward the centre of the loads more than
# 100 um from it, one for each 400 um of the way, so that the driver sees its
# near loads and the first buffer, and each buffer about 400 um of wire
# (extracted, some 1.9 ohm and 0.44 fF a micron). On fifth-route-b one stage
# of 463 um still read 0.77 ns at ss and took the second round.
set slew_buffers 0
proc buffer_far_loads {net new_buffers} {
    upvar $new_buffers buffers
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
    set far_distance [expr {100 * [$::block getDbUnitsPerMicron]}]
    set step [expr {400 * [$::block getDbUnitsPerMicron]}]
    set far {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        if {abs($x - $dx) + abs($y - $dy) <= $far_distance} continue
        lappend far $iterm
        incr sx $x
        incr sy $y
    }
    if {![llength $far]} { return 0 }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set count [expr {max(1, int(ceil(double(abs($cx - $dx) + abs($cy - $dy)) / $step)))}]
    set source $net
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {$dx + ($cx - $dx) * $k / $count}]
        set y [expr {$dy + ($cy - $dy) * $k / $count}]
        set index [incr ::slew_buffers]
        set buffer [new_cell eco_slew_buf_$index sky130_fd_sc_hd__buf_12 [list $x $y]]
        set output [new_net eco_slew_net_$index]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        dict set buffers [$buffer getName] $buffer
        set source $output
    }
    foreach iterm $far { move_pin $iterm $source }
    puts [format "slew: %s: %d buffers toward %d loads %.0f um away" [$net getName] $count [llength $far] \
        [expr {double(abs($cx - $dx) + abs($cy - $dy)) / [$::block getDbUnitsPerMicron]}]]
    return $count
}

# Slew rounds, before the antenna diodes and again after them: in the sixth
# route a diode's reroute left u_crossbar/net16693 at 1.327 ns
proc repair_eco_slew {stage rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        extract_slow
        set over [slow_nets $::eco_max_slew]
        puts "$stage slew round $round: [llength $over] ECO nets over $::eco_max_slew ns at slow"
        if {![llength $over]} break

        global_route -start_incremental
        set new_buffers [dict create]
        set added 0
        foreach entry $over {
            lassign $entry net slew pin
            puts [format "slew: %s %.3f ns at %s" [$net getName] $slew $pin]
            incr added [buffer_far_loads $net new_buffers]
        }
        if {$added} { legalize $new_buffers }
        set rerouted [dict create]
        dict for {name buffer} $new_buffers {
            foreach iterm [$buffer getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
            }
        }
        dict for {name net} $rerouted {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        if {!$added} break
        puts "$stage slew round $round: $added buffers, [dict size $rerouted] nets routed again"
        route_clean $::route_args
    }
}
repair_eco_slew edit 2

# Antenna diodes where the edit broke the rule. repair_antennas would take on
# every violator, the base layout's own too, so a diode goes beside each
# violating pin of the new violators and only their nets are routed again.
# The router also reroutes untouched neighbours, such as SRAM data inputs,
# so the diode is placed at the pin itself and not at its cell's origin.
set diodes 0
for {set round 0} {$round < 3} {incr round} {
    set violators [antenna_violators $eco_dir/antenna_eco.rpt]
    set new_violators [dict filter $violators script {net pins} {
        expr {![dict exists $base_violators $net]}
    }]
    puts "antenna round $round: [dict size $violators] nets break the rule, [dict size $new_violators] not in the base layout"
    if {![dict size $new_violators]} break

    global_route -start_incremental
    set new_diodes [dict create]
    dict for {name pins} $new_violators {
        set net [$block findNet $name]
        foreach pin $pins {
            set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
            lassign [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getAvgXY] found x y
            set diode [new_cell ANTENNA_eco_[incr diodes] sky130_fd_sc_hd__diode_2 [list $x $y]]
            [$diode findITerm DIODE] connect $net
            dict set new_diodes [$diode getName] $diode
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    legalize $new_diodes
    global_route -end_incremental
    route_clean $route_args
}
repair_eco_slew antenna 2
check_budget

# Slew of the ECO's nets as routed at last, antenna diodes in. A net still
# over the limit gets a buffer halfway along its routed wire, as in the base's
# settle pass: on the ninth route bank 2's r0 ran round the state memory to
# the lane 0 queue and read 0.848 ns at ss.
source flow/route_slew.tcl
foreach inst [$block getInsts] {
    if {[string match route_slew_buffer_* [$inst getName]]} { lappend route_slew_buffers $inst }
}
for {set round 0} {$round < 3} {incr round} {
    extract_slow
    set over [slow_nets $eco_max_slew]
    puts "eco slew round $round: [llength $over] ECO nets over $eco_max_slew ns at slow"
    foreach entry $over {
        lassign $entry net slew pin
        puts [format "eco slew: %s %.3f ns at %s" [$net getName] $slew $pin]
    }
    if {![llength $over] || $round == 2} break

    set route_slew_nets [dict create]
    set first [llength $route_slew_buffers]
    global_route -start_incremental
    set rerouted [dict create]
    foreach entry $over {
        set rerouted [dict merge $rerouted [buffer_route_midpoint [lindex $entry 2]]]
    }
    set new_buffers [dict create]
    foreach buffer [lrange $route_slew_buffers $first end] {
        dict set new_buffers [$buffer getName] $buffer
    }
    if {[dict size $new_buffers]} { legalize $new_buffers }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {![dict size $new_buffers]} break
    route_clean $route_args
}
file delete $eco_dir/eco_route.odb
check_budget

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# The base's antenna diodes keep no padding from the tie cells
# (flow/repair.tcl), so the check runs without it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
check_antennas -report_file $eco_dir/antenna_eco.rpt

# Views
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v

# Estimated timing
timing_report
utilization_report
