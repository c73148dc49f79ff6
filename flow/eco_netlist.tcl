# Shared by flow/eco.tcl and flow/eco_route.tcl

# common.tcl sets 8 threads; keep the count given on the command line
set threads [thread_count]
source flow/common.tcl
source flow/reports.tcl
set_thread_count $threads
set eco_dir $::env(ECO_FLOW_DIR)
set no_access_file $eco_dir/eco_no_access.txt

proc open_layout {} {
    set ::clock_tree_built 1
    read_flow_sdc
    set_layers
    set_propagated_clock [all_clocks]
    set ::db [ord::get_db]
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
}

# Netlist helpers

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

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

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Loads through buffers. Spare buffers are not followed: their input is tied.
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![is_spare $inst]} {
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

# Spare cells and tie nets are dont_touch in the base, so the flag comes
# off wherever a pin is moved and goes back on afterwards
proc unlock {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set ::unlocked [$object getName] $object
    }
}

proc move_pin {iterm net} {
    unlock [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        unlock $old
        dict set ::changed_nets [$old getName] $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        unlock $net
        $iterm connect $net
        dict set ::changed_nets [$net getName] $net
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    dict set ::changed_nets $name $net
    return $net
}

# Free spares: combinational ones have every input on their group's tie
# net, flops their D, and the antenna diodes beside the request trees' gates
# an open pin
proc is_free_spare {inst} {
    if {![is_spare $inst] || [dict exists $::used_spares [$inst getName]] || [dict exists $::refused_spares [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" && [string match spare_antenna_diode_* [$inst getName]]} continue
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    }
    return 1
}

# Nearest free spare of a master to a point, at most reach um away
proc take_spare {master x y {reach 100}} {
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![is_free_spare $inst]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq "" || [lindex $best 0] > $reach * $::dbu} {
        error "eco: no free spare $master within $reach um of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
    }
    set inst [lindex $best 1]
    dict set ::used_spares [$inst getName] $inst
    puts [format "eco: spare %s (%s) taken %.1f um from its target" [$inst getName] $master \
        [expr {[lindex $best 0] / double($::dbu)}]]
    return $inst
}

# Tie net of the spare group nearest a cell
proc nearest_tie {inst} {
    set best ""
    foreach net [$::block getNets] {
        if {![string match spare_*_low [$net getName]]} continue
        set tie [driver_of $net]
        set distance [distance $tie $inst]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return [lindex $best 1]
}

set changed_nets [dict create]
set used_spares [dict create]
set refused_spares [dict create]
set unlocked [dict create]
