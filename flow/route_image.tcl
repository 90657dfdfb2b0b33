source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# ROUTED VIEW
# Cells and named macros with one colour a unit, without wires, straps or fill
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true
set group 0
foreach unit {u_intake u_interp u_forward u_regfile u_inverse u_rate_select} {
  select -type Inst -name "$unit/*" -highlight $group
  incr group
}
# Each macro is labelled with its unit, towards the middle of the die
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string range [lindex [split [$inst getName] /] end-1] 2 end]
    if {[$box xMax] < $middle} {
      gui::add_label [ord::dbu_to_microns [$box xMin]] $y $name "left center" white 10
    } else {
      gui::add_label [ord::dbu_to_microns [$box xMax]] $y $name "right center" white 10
    }
  }
}
save_image -area $area -width 640 $::env(IMAGE_DIR)/routed.png
gui::clear_labels
gui::clear_highlights -1
gui::clear_selections

# DENSITY
gui::set_display_controls "*" visible false
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 640 $::env(IMAGE_DIR)/routed_density.png
exit
