# Placed cells of a database by origin, for the planned size in the
# specification: synthesized logic, clock tree, repair and port buffers,
# the scan enable tree, spare cells, antenna diodes, and the taps and fillers that the
# placed count leaves out
read_db $::env(SPLIT_DB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind "SRAM macros"
    } elseif {[string match FILLER* $name] || [string match *__fill_* $master] || [string match *__decap_* $master]} {
        set kind "fillers (not counted)"
    } elseif {[string match TAP_* $name]} {
        set kind "taps (not counted)"
    } elseif {[string match spare_* $name]} {
        set kind "spare cells"
    } elseif {[string match *__diode_* $master]} {
        set kind "antenna diodes"
    } elseif {[regexp {^clk} $name]} {
        set kind "clock tree"
    } elseif {[regexp {^scan_enable_} $name]} {
        set kind "scan enable tree"
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set kind "port buffers"
    } elseif {[regexp {(^|/)(place|rebuffer|hold|wire|load_slew|max_cap|max_length|split|clone|route_slew_buffer_|eco_slew_buf_|din_buffer_)[0-9]+$} $name]} {
        set kind "repair buffers"
    } else {
        set kind "synthesized logic"
    }
    dict incr counts $kind
}
set placed 0
dict for {kind count} $counts {
    puts [format "%-24s %7d" $kind $count]
    if {![string match *counted* $kind] && $kind ne "SRAM macros"} { incr placed $count }
}
puts [format "%-24s %7d" "placed cells" $placed]
