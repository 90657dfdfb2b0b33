source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# ROUTING SETTINGS
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

source [file join [file dirname [info script]] eco_lib.tcl]

extract_and_read $::env(RESULTS_DIR)/5_4_eco_input.spef
set before [slack_figures]
report_slack before $before

proc total_slack {side} {
  set total 0.0
  foreach corner $::env(CORNERS) {
    set total [expr {$total + [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
  }
  return $total
}

proc worst_slack {side} {
  set worst 1.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return [sta::time_sta_ui $worst]
}

# NOTHING TO REPAIR
# A miss is judged at zero, as sign-off judges it. With no miss, no slow clock leaf and no pin over
# the slew limit, the input files are copied, since a database written here would also carry the
# extracted RC network (about 60 MB).
if {[worst_slack max] >= 0 && [worst_slack min] >= 0
    && [llength [clock_leaf_drivers $::env(ECO_CLOCK_LEAF_PS)]] == 0
    && [llength [slew_violation_drivers]] == 0} {
  puts "ECO: no setup or hold miss at any corner, no clock leaf over $::env(ECO_CLOCK_LEAF_PS) ps and\
    no pin over the slew limit, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# VT SWAPS
# The only edits are LVT cells swapped for their SLVT twins, which have the same footprint and
# pins, so every wire stays and no routing follows. Edits that need a route have not completed a
# detailed route on this block (runs/r15_registered_enables.rst).
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_edits.tcl]
set after [slack_figures]
report_slack before $before
report_slack after $after
dict for {corner sides} $after {
  dict for {side values} $sides {
    set worst [lindex $values 0]
    set worst_before [lindex [dict get $before $corner $side] 0]
    if {$worst < 0 && $worst < $worst_before} {
      error "ECO: $corner $side slack $worst ps, $worst_before ps before the ECO"
    }
  }
}

# The swaps are applied to the routed database in a session of its own (flow/eco_apply.tcl),
# because extract_parasitics drops the wire patches of the detailed route (runs/r16_gate_split.rst).
close $edits
