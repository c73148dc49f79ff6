# Eco revision on the base revision's routed database, in metal and vias
# alone. Each bank arbiter turns round-robin with a pointer register
# (eco/rtl.patch). The changed cone of the patched arbiter is synthesized to
# the spare cell types of its group, and each of its cells takes a free spare
# beside the arbiter. No cell is added, removed, resized or moved, and the
# fill stays as it is. flow/eco_route.tcl then routes the changed nets.
#
# FLOW_DIR names the base layout, ECO_FLOW_DIR the output folder and
# ECO_RTL_DIR the patched RTL.

source flow/eco_netlist.tcl
file delete -force $no_access_file
read_stage_db final
open_layout

set base_violators [dict create]
check_antennas -report_file $eco_dir/antenna_base.rpt

# The base gate keeps grant[1]: with its A input moved from r0 to grant[0]
# it gives r1 & ~grant[0], which a SAT proof over every pointer value shows
# to be the patched arbiter's grant[1]. Only grant[0] and the pointer, the
# changed cone, are then mapped to the arbiter group's combinational types.
# ABC maps for delay at the slow corner, and the pointer register maps to
# dfrtp, whose scan twin is the group's spare flop.
set group_types {}
foreach inst [$block getInsts] {
    if {![string match spare_arbiter0_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {df|conb|dly|diode} $master]} continue
    lappend group_types $master
}
set group_types [lsort -unique $group_types]
if {![llength $group_types]} { error "eco: the base layout has no spare group at bank 0's arbiter" }
set liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {}
set file [open $liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} $line -> cell] && $cell ni $group_types} {
        lappend dont_use -dont_use $cell
    }
}
close $file

# Wrappers of the patched arbiter: one checks the rule for grant[1], the
# other leaves only the changed cone
foreach {name rule} {arbiter_rule {grant[1] == (request[1] & ~grant[0])} arbiter_cone {1'b1}} {
    set wrapper [open $eco_dir/$name.v w]
    puts $wrapper "module arbiter_cone (
    input  wire       clk,
    input  wire       rst_n,
    input  wire \[1:0\] request,
    output wire       grant0,
    output wire       rule
);
    wire \[1:0\] grant;
    bank_arbiter #(.NUM_LANES($::env(NUM_LANES))) u_arbiter (
        .clk(clk), .rst_n(rst_n), .request(request), .grant(grant));
    assign grant0 = grant\[0\];
    assign rule = $rule;
endmodule"
    close $wrapper
}
if {$::env(NUM_LANES) != 2} { error "eco: the arbiter edit is written for two lanes" }

set script [open $eco_dir/arbiter_rule.ys w]
puts $script "read_verilog -sv $::env(ECO_RTL_DIR)/bank_arbiter.v $eco_dir/arbiter_rule.v"
puts $script "hierarchy -top arbiter_cone"
puts $script "proc; flatten; async2sync; dffunmap; opt_clean"
puts $script "sat -seq 1 -prove rule 1 -verify"
close $script
if {[catch {exec yosys -q -l $eco_dir/arbiter_rule.log -s $eco_dir/arbiter_rule.ys >& $eco_dir/arbiter_rule.out}]} {
    error "eco: grant\[1\] of the patched arbiter is not r1 & ~grant\[0\] ($eco_dir/arbiter_rule.log)"
}
puts "eco: grant\[1\] = r1 & ~grant\[0\] proved for every pointer value"

set script [open $eco_dir/arbiter.ys w]
puts $script "read_verilog -sv $::env(ECO_RTL_DIR)/bank_arbiter.v $eco_dir/arbiter_cone.v"
puts $script "chparam -set NUM_LANES $::env(NUM_LANES) bank_arbiter"
puts $script "hierarchy -top arbiter_cone"
puts $script "synth -top arbiter_cone -flatten"
puts $script "dfflibmap -liberty $liberty"
puts $script "abc -liberty $liberty $dont_use"
puts $script "opt_clean -purge"
puts $script "stat"
puts $script "write_json $eco_dir/arbiter.json"
puts $script "write_verilog -noattr $eco_dir/arbiter.v"
close $script
exec yosys -q -l $eco_dir/arbiter_synth.log -s $eco_dir/arbiter.ys >& $eco_dir/arbiter_yosys.out

package require json
set netlist [json::json2dict [read [set file [open $eco_dir/arbiter.json]]]][close $file]
set module [dict get $netlist modules arbiter_cone]
set bit_names [dict create]
dict for {name net} [dict get $module netnames] {
    set bits [dict get $net bits]
    set width [llength $bits]
    for {set index 0} {$index < $width} {incr index} {
        set bit [lindex $bits $index]
        if {[string is integer $bit] && ![dict exists $bit_names $bit]} {
            dict set bit_names $bit [expr {$width > 1 ? "${name}\[$index\]" : $name}]
        }
    }
}
set port_bits [dict create]
dict for {name port} [dict get $module ports] {
    set bits [dict get $port bits]
    for {set index 0} {$index < [llength $bits]} {incr index} {
        dict set port_bits [lindex $bits $index] [expr {[llength $bits] > 1 ? "${name}\[$index\]" : $name}]
    }
}
set cells [dict get $module cells]
puts "eco: patched arbiter maps to [dict size $cells] cells:\
    [lmap {name cell} $cells { string map {sky130_fd_sc_hd__ {}} [dict get $cell type] }]"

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
        if {[is_buffer $inst] && ![is_spare $inst]} {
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
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && ![is_spare [$iterm getInst]]} {
            lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
        }
    }
    return $nets
}

# The spare flop's clock must be an ungated leaf of the core tree and its
# reset the core reset, both as the base placed them
proc check_spare_flop {flop} {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} {
        error "eco: spare flop [$flop getName] is on no clock leaf"
    }
    set reset [[$flop findITerm RESET_B] getNet]
    set source [driver_of [tree_root $reset]]
    if {$source eq "" || ![string match u_core_reset/* [$source getName]]} {
        error "eco: spare flop [$flop getName] is not on the core reset"
    }
}

# Arbiter edit
set eco_cells {}
set loaded_nets {}
foreach bank $banks {
    set flop_of [dict create]
    set placed_cells [dict create]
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
    lassign [$arbiter getLocation] arbiter_x arbiter_y

    # r0 and grant0. The base gate takes grant0 in place of r0.
    set grant0 [new_net ${prefix}grant\\\[0\\\]]
    move_pin [$arbiter findITerm A] $grant0
    set root [tree_root $request0]
    if {![on_request_side $request0 $root $bank]} { set request0 $root }
    split_tree $root request [dict create request $request0 grant $grant0] $bank

    # The new gates take r0 from the net whose driver is nearest the arbiter.
    # In bank 2 the root is the queue's flop, 0.7 mm away. A hold delay cell
    # of the base's repair is no source. The root's driver is no buffer, so
    # the root always stays a candidate.
    set local_request [lindex [lsort -integer -index 0 [lmap net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver ne "" && [is_delay_cell $driver]} continue
        list [distance [driver_of $net] $arbiter] $net
    }]] 0 1]

    # Ports and internal nets of the mapped arbiter
    set nets [dict create]
    dict for {bit port} $port_bits {
        switch $port {
            request\[0\] { dict set nets $bit $local_request }
            request\[1\] { dict set nets $bit $request1 }
            grant0 { dict set nets $bit $grant0 }
        }
    }

    # The register first, since its output net already exists: the spare's
    # Q net, which carries the scan chain on
    set order [lsort -command {apply {{a b} {
        expr {[string match *df* [dict get $::cells $b type]] - [string match *df* [dict get $::cells $a type]]}
    }}} [dict keys $cells]]
    foreach name $order {
        set cell [dict get $cells $name]
        set type [dict get $cell type]
        set connections [dict get $cell connections]
        if {[regexp {^sky130_fd_sc_hd__(df\w+)$} $type -> base]} {
            set spare [take_spare sky130_fd_sc_hd__s$base $arbiter_x $arbiter_y]
            check_spare_flop $spare
            set q_bit [lindex [dict get $connections Q] 0]
            dict set nets $q_bit [[$spare findITerm Q] getNet]
            move_pin [$spare findITerm D] NULL
            lappend eco_cells $spare
            dict set flop_of $name $spare
            continue
        }
        set spare [take_spare $type $arbiter_x $arbiter_y]
        lappend eco_cells $spare
        dict set placed_cells $name $spare
    }

    # Connections by bit, each internal bit on a net of its own
    foreach name $order {
        set cell [dict get $cells $name]
        set spare [expr {[dict exists $flop_of $name] ? [dict get $flop_of $name] : [dict get $placed_cells $name]}]
        dict for {pin bits} [dict get $cell connections] {
            if {$pin in {CLK RESET_B}} continue
            set bit [lindex $bits 0]
            if {![string is integer $bit] || $bit < 2} { error "eco: bank $bank: constant $bit on $name/$pin" }
            if {![dict exists $nets $bit]} {
                dict set nets $bit [new_net ${prefix}eco_[string map {[ _ ] {}} [dict get $bit_names $bit]]]
            }
            set net [dict get $nets $bit]
            set iterm [$spare findITerm $pin]
            if {$pin eq "Q"} continue
            move_pin $iterm $net
        }
    }
    lappend loaded_nets $root $request0 $local_request $request1 $grant0 $grant1
    puts [format "bank %d: r0 from %s, grant0 drives %d pins, grant1 %d pins" $bank [$local_request getName] \
        [llength [$grant0 getITerms]] [llength [$grant1 getITerms]]]
}

# Tie nets and the spares left free keep their dont_touch
dict for {name object} $unlocked {
    if {[dict exists $used_spares $name]} continue
    $object setDoNotTouch 1
}

# Base parasitics, with the changed nets estimated from placement. The SPEF
# still names the pins that the edit moved, and the timer's warning for each
# is expected.
estimate_parasitics -placement
suppress_message STA 1651
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
unsuppress_message STA 1651
dict for {name net} $changed_nets {
    est::estimate_parasitic_net [get_nets $name]
}

set eco_pins {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            lappend eco_pins [get_pins [pin_name $iterm]]
        }
    }
}

# The path ends last only until the next search, so each slack is read at once
proc worst_slack_through {pins corner side} {
    set ends [find_timing_paths -through $pins -path_delay $side -scenes $corner -sort_by_slack]
    sta::time_sta_ui [[lindex $ends 0] slack]
}

# Hold through the changed cells at fast: each failing endpoint gets a spare
# delay cell in front of it
for {set round 0} {$round < 2} {incr round} {
    set ends [find_timing_paths -through $eco_pins -path_delay min -scenes fast \
        -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $ends]} break
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no cell for hold endpoint $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set delay [take_spare sky130_fd_sc_hd__dlygate4sd3_1 $x $y 300]
        set net [new_net [$delay getName]_out]
        set source [$iterm getNet]
        move_pin [$delay findITerm A] $source
        move_pin $iterm $net
        [$delay findITerm X] connect $net
        lappend eco_cells $delay
        puts [format "hold: %s %.3f ns, spare delay cell %s" $pin [sta::time_sta_ui [$end slack]] [$delay getName]]
        est::estimate_parasitic_net [get_nets [$net getName]]
        est::estimate_parasitic_net [get_nets [$source getName]]
    }
}

# Slew of the changed nets on this estimate, against a tighter limit than
# the constraints' 0.75 ns since the route adds to it. A net over it gets a
# spare buf_8 or buf_4 near its driver, between the driver and every load.
# In spare-trial, bank 2's grant[0] on its spare a21boi_2 read 4.21 ns at ss
# once routed.
set estimate_slew_limit 0.5
set_max_transition $estimate_slew_limit [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators -corner slow
set report [utl::redirectStringEnd]
set_max_transition 0.75 [current_design]
set slow_nets [dict create]
set slew_sources [dict create]
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || ![dict exists $changed_nets [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    if {![dict exists $slow_nets [$net getName]] || $slew > [dict get $slow_nets [$net getName]]} {
        dict set slow_nets [$net getName] $slew
    }
}
dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
        puts [format "slew: %s %.2f ns, no cell drives it" $name $slew]
        continue
    }
    # A buf_4 serves where no buf_8 is free, and then one up to 200 um away.
    # On rel13a's base both buf_8 of bank 1's group went to other nets, the
    # group stood 140 um from dump_valid[1]'s driver, and the net, left
    # unbuffered at 0.74 ns on the estimate, read 0.958 ns once routed.
    lassign [$driver getLocation] x y
    set buffer ""
    foreach {master reach} {buf_8 100 buf_4 100 buf_8 200 buf_4 200} {
        if {![catch {take_spare sky130_fd_sc_hd__$master $x $y $reach} buffer]} break
        set buffer ""
    }
    if {$buffer eq ""} {
        puts [format "slew: %s %.2f ns, no free spare buf_8 or buf_4 within 200 um" $name $slew]
        continue
    }
    set output [new_net [$buffer getName]_out]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer findITerm X] $output
    foreach iterm $loads { move_pin $iterm $output }
    lappend eco_cells $buffer
    dict set slew_sources [$output getName] $name
    est::estimate_parasitic_net [get_nets $name]
    est::estimate_parasitic_net [get_nets [$output getName]]
    puts [format "slew: %s %.2f ns on the estimate, spare %s drives its %d loads" $name $slew \
        [$buffer getName] [llength $loads]]
}

set eco_pins {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            lappend eco_pins [get_pins [pin_name $iterm]]
        }
    }
}
set setup_slack [worst_slack_through $eco_pins slow max]
set hold_slack [worst_slack_through $eco_pins fast min]
puts [format "paths through the changed cells: setup %.3f ns at slow, hold %.3f ns at fast" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    error "eco: paths through the changed cells miss timing"
}

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco changed [dict size $changed_nets] nets on [dict size $used_spares] spare cells"

source flow/eco_route.tcl
