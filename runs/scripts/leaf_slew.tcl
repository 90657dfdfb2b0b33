# LEAF SLEW
# On a run's final database with its 6_final.spef at both corners: the clock leaf net of one
# register clock pin (R31c's pin over sign-off's clock slew limit), its capacitance at SS and the
# slew of every pin on it. Run as an ORFS 'run' script with RESULTS_DIR pointing at the run's
# results (runs/r31_routed_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
set_propagated_clock [all_clocks]
report_worst_slack -max
set p [get_pins {u_regfile/g_tile[4].g_row[2].g_column[2].value[6]$_DFF_P_/CLK}]
set net [get_nets -of_objects $p]
puts "NET [get_full_name $net]"
report_net -corner slow -digits 2 [get_full_name $net]
foreach q [get_pins -of_objects $net] { puts "PINSLEW [get_full_name $q] [get_property $q slew_max]" }
