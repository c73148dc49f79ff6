# A bad input for the floorplan check: the placed database with irq moved to
# the north edge

read_db $::env(FLOW_DIR)/placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
place_pin -pin_name irq -layer met2 -location [list $x [expr {double([$die yMax]) / $dbu}]] \
    -pin_size {0.28 1.0} -force_to_die_boundary
write_db $::env(FLOW_DIR)/pin_north.odb
