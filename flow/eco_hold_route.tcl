# Route of the eco revision's nets that have no wires, with every other net
# held as it stands. The router rips up and reroutes neighbouring nets, the
# clock trunks among them, whatever their wire type or dont_touch flag, and
# a net that it moves can break the antenna rule where no spare diode is
# near. So this runs in a session of its own on the DEF of the edit, where
# each wired net becomes a special net with its shapes as special wires,
# and the router sees them only as obstructions. The route of the other nets
# goes back to the ECO's database through HOLD_OUT.
#
# HOLD_IN and HOLD_OUT name the DEF files, HOLD_DRC the marker report. Ends
# with exit code 3 and the pins in HOLD_NO_ACCESS on DRT-1231, and with 4 and
# the held nets in HOLD_RELEASE when violations against them are left.

source flow/route_check.tcl
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(ECO_FLOW_DIR)/lef/*.lef]] {
    read_lef $lef
}
# The DEF reader refuses the soft, partial placement blockages that the
# writer gives, and a route needs none of them
set def_copy [file rootname $::env(HOLD_OUT)]_in.def
foreach line [split [exec sed -n {/^BLOCKAGES/,/^END BLOCKAGES/p} $::env(HOLD_IN)] "\n"] {
    if {[string match "*- LAYER*" $line]} { error "hold route: a routing blockage in $::env(HOLD_IN): $line" }
}
exec sed {/^BLOCKAGES/,/^END BLOCKAGES/d} $::env(HOLD_IN) > $def_copy
read_def $def_copy
set block [ord::get_db_block]

# Patches (RECT in a DEF wiring statement), which the wire path iterator
# below does not give. On rel14a's base the eco layout had two met1 shorts
# and a spacing violation where the router, blind to a held net's patch
# beside a cell pin, put a via of a released net on it.
set patches [dict create]
set file [open $def_copy]
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} break
}
set entry ""
while {[gets $file line] >= 0} {
    if {[string match "END NETS*" $line]} break
    append entry " " $line
    if {![regexp {;\s*$} $line]} continue
    set name [lindex [regexp -all -inline {\S+} $entry] 1]
    set count 0
    foreach {match layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
        {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} break
        dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr count
    }
    if {$count != [llength [regexp -all -inline { RECT } $entry]]} {
        error "hold route: a patch of $name in $def_copy that this reader does not take: $entry"
    }
    set entry ""
}
close $file

# Held nets
set held 0
set held_patches 0
set free {}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend free [$net getName] }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $swire [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
            incr held_patches
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "hold route: $held nets held with $held_patches patches, [llength $free] to route"
if {![llength $free]} { error "hold route: no net without wires in $::env(HOLD_IN)" }

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -allow_congestion
repair_antennas -jumper_only -ratio_margin 30 -allow_congestion

# A violation against a held net that 20 iterations leave will not go, since
# the router cannot move the held net's wires
set route_args [list -output_drc $::env(HOLD_DRC) -droute_end_iter 20 -or_seed 42 -verbose 1]
utl::redirectStringBegin
set failed [catch {route_clean $route_args} message]
set log [utl::redirectStringEnd]
puts $log
if {$failed} {
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set pin
    }]]
    if {[string match *DRT-1231* $message] && [llength $pins]} {
        set file [open $::env(HOLD_NO_ACCESS) w]
        puts $file [join $pins "\n"]
        close $file
        puts "hold route: no access point at [join $pins {, }]"
        exit 3
    }

    # A signal net held in the way of a clean route is released and routed
    # with the others next time. The clock tree above its leaves, reset nets
    # and the scan enable tree's trunk and branches are never released: the
    # ECO fails when only they are left in the way. A scan enable leaf can
    # go, since it is timed in shift on the eco layout like any other net, and
    # in the run of 4fd9bc8 bank 3's tie net, which the edit routes again, ran
    # into one beside the group's spare flops. A clock leaf can go too: its
    # cells, places and sinks stay, sign-off's frozen check holds them, and
    # the eco layout's clock insertion, skew and slew are measured again. On
    # rel14a's base a changed net could reach a lane flop's scan input only at
    # met1 spacing from clknet_leaf_128 on the flop's clock pin.
    if {![file exists $::env(HOLD_DRC)]} { error $message }
    set release [dict create]
    set frozen [dict create]
    set stuck {}
    set file [open $::env(HOLD_DRC)]
    set sources {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} {
            set sources [regexp -all -inline {net:(\S+)} $line]
            continue
        }
        if {![regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x y]} continue
        set against_frozen 0
        set changed {}
        foreach {match name} $sources {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            if {![$net isSpecial]} {
                lappend changed $name
                continue
            }
            set scan_leaf [string match scan_enable_leaf* $name]
            set clock_leaf [expr {[string match clknet_leaf_* $name] || [string match clknet_gated*_leaf_* $name]}]
            if {[$net getSigType] in {POWER GROUND RESET}
                || ([$net getSigType] eq "CLOCK" && !$clock_leaf)
                || ([string match clknet* $name] && !$clock_leaf)
                || (([$net getSigType] eq "SCAN" || [string match scan_enable* $name]) && !$scan_leaf)} {
                dict set frozen $name 1
                set against_frozen 1
            } else {
                dict set release $name 1
            }
        }
        if {$against_frozen} {
            foreach name $changed { lappend stuck "$name $x $y" }
        }
    }
    close $file

    # A changed net left against a frozen net alone cannot be mended by
    # releasing anything. Where it ends on a spare that the edit took, the
    # ECO hands that spare's connections to another free spare of its type
    # and routes again (exit code 5 with the nets and points in HOLD_STUCK).
    if {![dict size $release] && [llength $stuck]} {
        set file [open $::env(HOLD_STUCK) w]
        puts $file [join $stuck "\n"]
        close $file
        puts "hold route: $message; changed nets against held nets of the frozen trees ([join [dict keys $frozen] {, }]): [join $stuck {; }]"
        exit 5
    }
    if {![dict size $release]} {
        error "$message, against held nets of the frozen trees: [join [dict keys $frozen] {, }]"
    }
    set file [open $::env(HOLD_RELEASE) w]
    puts $file [join [dict keys $release] "\n"]
    close $file
    puts "hold route: $message; held nets to release: [join [dict keys $release] {, }]"
    exit 4
}
write_def $::env(HOLD_OUT)
