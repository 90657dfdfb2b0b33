# ESTIMATE AGAINST ROUTED
# Times two pins of R30 on one database: with CORR_MODE=grt the global-route database and its
# estimate (the stage's routing rules), otherwise the ECO stage's database with the SPEF that the
# stage extracted. For each pin it reports the net (pin and wire capacitance at SS), the driver's
# and the pin's slew, and the worst setup path to the register-file write endpoint. Run as an ORFS
# 'run' script with RESULTS_DIR pointing at R30's results (runs/r31_routed_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CORR_MODE) eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  source [file join [file dirname [info script]] .. .. flow route_rules.tcl]
  estimate_parasitics -global_routing
} else {
  load_design 5_4_eco.odb 5_4_eco.sdc
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef }
}
set_propagated_clock [all_clocks]
report_worst_slack -max
set pins [list {u_regfile/g_tile[6].g_row[2].g_column[1].u_gate/u_cell_3/SE} \
  {u_regfile/g_tile[2].g_row[2].g_column[0].value[10]$_DFF_P_/D}]
foreach pn $pins {
  set p [get_pins $pn]
  if {[llength $p] != 1} {
    error "estimate_vs_routed: no pin $pn"
  }
  set net [get_nets -of_objects $p]
  puts "PIN $pn net [get_full_name $net]"
  report_net -corner slow -digits 2 [get_full_name $net]
  set drv [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  puts "  driver [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name]\
    slew [get_property $drv slew_max] load slew [get_property $p slew_max]"
}
report_checks -path_delay max -corner slow -to [get_pins [lindex $pins 1]] \
  -fields {slew cap fanout input_pin} -digits 1
