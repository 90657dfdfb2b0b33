# ECO EXTRACTION AND CHECK
# Extracts one routed stage (ECO_EXTRACT_STAGE, for example 5_3_fillcell or 5_5_slew, with its SDC
# ECO_EXTRACT_SDC, by default the stage's own) in a session that
# writes no database, since extract_parasitics drops the detailed router's wire patches, and writes
# its SPEF for the next ECO session. It reports worst and total slack at each corner, the pins over
# the slew limit and the register clock pins slower than ECO_CLOCK_SLEW_PS at the slow corner, and
# writes them to REPORTS_DIR/<stage>_eco_figures.txt.
#
# With ECO_EXTRACT_BEFORE, the figures file of the stage before the edits, the session fails where
# the pins over the slew limit or the slow clock pins are not fewer than before, and, unless
# ECO_EXTRACT_SLACK is 0, where a slack that is under zero got worse. The slew ECO trial set it to 0,
# since the Vt ECO after it repairs setup and sign-off judges both sides.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_EXTRACT_STAGE)
set sdc $stage.sdc
if {[info exists ::env(ECO_EXTRACT_SDC)] && $::env(ECO_EXTRACT_SDC) ne ""} {
  set sdc $::env(ECO_EXTRACT_SDC)
}
load_design $stage.odb $sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. flow eco_lib.tcl]

extract_and_read $::env(RESULTS_DIR)/${stage}_eco.spef

set figures [dict create slack [slack_figures]]
dict set figures slew_pins [sta::max_slew_violation_count]
set clock_pins 0
set clock_worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set clock_worst [expr {max($clock_worst, $slew)}]
  if {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
    incr clock_pins
  }
}
dict set figures clock_pins $clock_pins
dict set figures clock_worst [format %.1f $clock_worst]

report_slack $stage [dict get $figures slack]
puts "ECO $stage: [dict get $figures slew_pins] pins over the slew limit"
puts [format "ECO %s: %d register clock pins over %s ps at the slow corner, worst %s ps" $stage \
  $clock_pins $::env(ECO_CLOCK_SLEW_PS) [dict get $figures clock_worst]]
report_check_types -max_slew -violators

set stream [open $::env(REPORTS_DIR)/${stage}_eco_figures.txt w]
puts $stream $figures
close $stream

# COMPARISON
if {[info exists ::env(ECO_EXTRACT_BEFORE)] && $::env(ECO_EXTRACT_BEFORE) ne ""} {
  set stream [open $::env(ECO_EXTRACT_BEFORE)]
  set before [read $stream]
  close $stream
  set faults {}
  set judge_slack [expr {![info exists ::env(ECO_EXTRACT_SLACK)] || $::env(ECO_EXTRACT_SLACK) ne "0"}]
  dict for {corner sides} [dict get $figures slack] {
    dict for {side values} $sides {
      set worst [lindex $values 0]
      set worst_before [lindex [dict get $before slack $corner $side] 0]
      puts "ECO compare $corner $side worst $worst_before -> $worst ps"
      if {$judge_slack && $worst < 0 && $worst < $worst_before} {
        lappend faults "$corner $side slack $worst ps, $worst_before ps before"
      }
    }
  }
  foreach key {slew_pins clock_pins} {
    set now [dict get $figures $key]
    set then [dict get $before $key]
    puts "ECO compare $key $then -> $now"
    if {$then > 0 && $now >= $then} {
      lappend faults "$key $now, $then before"
    }
  }
  if {[llength $faults]} {
    error "ECO $stage: [join $faults {; }]"
  }
}
