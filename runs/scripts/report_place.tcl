source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)/place_review
file mkdir $reports

# SLACK
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -max -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_tns -min -digits 1 >> $reports/summary.txt

# WORST PATHS
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -scenes slow \
  -fields {fanout cap slew} -digits 1 > $reports/setup_worst.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -scenes slow \
  -format end > $reports/setup_endpoints.txt

# REGISTER-FILE READS
# From the read-address registers through the tile and row muxes to the read-data registers
report_checks -path_delay max -to [get_cells u_regfile/r*_data*] -group_path_count 8 \
  -endpoint_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/regfile_reads.txt

# WEST PORTS
report_checks -path_delay max -from [get_ports {ref_valid ref_last ref_data[*]}] -group_path_count 6 \
  -endpoint_path_count 1 -scenes slow -fields {fanout cap slew} -digits 1 > $reports/ref_inputs.txt
report_checks -path_delay max -to [get_ports ref_ready] -scenes slow -fields {fanout cap slew} \
  -digits 1 > $reports/ref_ready.txt
report_checks -path_delay min -from [get_ports {ref_valid ref_last ref_data[*]}] -group_path_count 6 \
  -endpoint_path_count 1 -scenes fast -digits 1 > $reports/ref_inputs_hold.txt

# SIZE
set cells 0
set area 0.0
set slvt 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set stream [open $reports/summary.txt a]
puts $stream [format "cells %d area %.1f um2 slvt %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $stream
