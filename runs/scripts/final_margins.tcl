# FINAL MARGINS
# On a run's final database with its 6_final.spef at both corners: the hold endpoints under 12 ps
# at FF, the setup endpoints under 40 ps at SS, the ECO's capture skew buffers and the pins over
# the slew limit at SS. Run as an ORFS 'run' script with RESULTS_DIR pointing at the run's results
# (runs/r31_routed_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
set_propagated_clock [all_clocks]
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 60 -endpoint_path_count 1 \
  -slack_max 12 -format end
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -slack_max 40 -format end
foreach b [get_cells -quiet clkbuf_eco_skew_*] {
  puts "[get_full_name $b] [get_property $b ref_name]"
}
report_check_types -max_slew -violators -corner slow
