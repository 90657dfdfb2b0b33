source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# PARASITICS
# Guides read back from a file carry no parasitics (GRT-0008), so a globally routed database is
# routed again here. Detailed routes are extracted.
if {$stage eq "4_cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {$stage ne "6_final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stage}_review.spef
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set reports $::env(REPORTS_DIR)/${stage}_review
file mkdir $reports

# SLACK BY CORNER
set summary [open $reports/summary.txt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s %-3s worst %8.1f ps  total %10.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# SIZE
set cells 0
set area 0.0
set slvt 0
set clock_buffers 0
set hold_buffers 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $summary [format "cells %d area %.1f um2 slvt %.1f%% clock buffers %d hold buffers %d" \
  $cells $area [expr {100.0 * $slvt / $cells}] $clock_buffers $hold_buffers]
close $summary
report_design_area >> $reports/summary.txt

# CLOCK TREE
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 1 >> $reports/clock.txt
  report_clock_skew -setup -scenes $corner -digits 1 >> $reports/clock.txt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/clock.txt
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {fanout cap slew} -digits 1 > $reports/setup_worst.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -scenes slow \
  -format end > $reports/setup_endpoints.txt
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes $corner \
    -fields {fanout cap slew} -digits 1 > $reports/hold_worst_$corner.txt
  report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -scenes $corner \
    -format end > $reports/hold_endpoints_$corner.txt
}
# REFERENCE PORTS
# The ref_ inputs and ref_ready carry the tightest port budget (542 ps), so their paths are
# reported at both corners on their own.
set ref_inputs [get_ports ref_* -filter "direction == input"]
set ref_outputs [get_ports ref_* -filter "direction == output"]
set ref_report $reports/ref_ports.txt
file delete $ref_report
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set heading [open $ref_report a]
    puts $heading "$corner $side"
    close $heading
    report_checks -path_delay $side -scenes $corner -from $ref_inputs -group_path_count 3 \
      -endpoint_path_count 1 -format end -digits 1 >> $ref_report
    report_checks -path_delay $side -scenes $corner -to $ref_outputs -group_path_count 3 \
      -endpoint_path_count 1 -format end -digits 1 >> $ref_report
  }
}
puts [exec cat $reports/summary.txt]
