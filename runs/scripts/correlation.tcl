source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CORRELATION_STAGE)
set out $::env(CORRELATION_OUT)
file mkdir $out
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# PARASITICS
# Global-route parasitics come from the guides kept in the database, which are the routes the
# last repair saw. Routing again from scratch gives other routes (-36.9 ps instead of +0.020 ps
# setup on R13). Detailed routes take the SPEF named for each corner.
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
} else {
  # Names are looked up with the divider of each SPEF header, because sign-off writes '|'.
  foreach corner {slow fast} spef [list $::env(CORRELATION_SPEF_SLOW) $::env(CORRELATION_SPEF_FAST)] {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
report_parasitic_annotation > $out/annotation.txt

# SUMMARY
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-5s %-3s worst %8.1f ps  total %10.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $summary

# CELLS
set cells [open $out/cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  puts $cells "[$inst getName] [$master getName]"
}
close $cells

# ENDPOINT PATHS
# Each list holds the endpoints of sign-off's worst paths. The first ones get a full path with
# nets, the rest only their slack.
set fields {input_pin slew capacitance fanout net}
foreach {list side corner} [list $::env(CORRELATION_SETUP_PINS) max slow \
                                 $::env(CORRELATION_HOLD_PINS) min fast] {
  set full $out/paths_${side}_$corner.rpt
  set short $out/ends_${side}_$corner.rpt
  file delete $full $short
  set count 0
  foreach pin [split [string trim [exec cat $list]] \n] {
    set target [get_pins $pin]
    if {[incr count] <= $::env(CORRELATION_FULL_PATHS)} {
      report_checks -path_delay $side -scenes $corner -to $target -format full_clock_expanded \
        -fields $fields -digits 4 >> $full
    }
    report_checks -path_delay $side -scenes $corner -to $target -format end -digits 4 >> $short
  }
}

# ROUTED LENGTH BY LAYER
set nets {}
foreach report [glob $out/paths_*.rpt] {
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s*(\S+) \(net\)} $line -> net]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
set length_file [open $out/nets.txt w]
puts $length_file [join $nets \n]
close $length_file
# Guides read back give no global-route length, so only routed nets are measured.
if {$stage ne "5_1_grt"} {
  report_wire_length -net [get_nets $nets] -detailed_route -verbose -file $out/length.csv
}
