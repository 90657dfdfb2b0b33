source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# ROUTED VIEW
# Cells and macros, the signal and clock wires on M2 to M7 and the straps up to M9, without fill
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 640 $::env(IMAGE_DIR)/routed.png

# DENSITY
gui::set_display_controls "*" visible false
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 640 $::env(IMAGE_DIR)/routed_density.png
exit
