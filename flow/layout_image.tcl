source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) 3_place.sdc

# PLACEMENT VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
save_image -width 900 $::env(IMAGE_DIR)/placement.png

# DENSITY
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -width 900 $::env(IMAGE_DIR)/density.png
