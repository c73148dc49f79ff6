# Placement picture for the run records: macros, cells and pins, no power grid
# Run under the GUI: QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl

read_db $::env(FLOW_DIR)/placed.odb
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Special Nets" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Physical/*" visible false
gui::fit
save_image -width 1000 $::env(PICTURE)
