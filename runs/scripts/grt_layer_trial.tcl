# GLOBAL-ROUTE LAYER TRIAL
# Routes the global-route stage's database again from scratch with the stage's own rules
# (flow/route_rules.tcl) and optional clock and signal layer ranges, estimates the parasitics from
# that route and reports what the two slew classes and the slack read on it: register clock pins
# over 60 ps at the slow corner, pins over the Liberty slew limit, worst setup at the slow corner
# and worst hold at the fast one, and the global-route length of the nets named in
# GRT_TRIAL_NETS. With GRT_TRIAL_GUIDES=1 the stage's own guides are read instead of a new route,
# and with GRT_TRIAL_POST=1 flow/post_grt.tcl runs on them (its guides go to a folder of their own),
# followed by GRT_TRIAL_ROUNDS more rounds of its repair and incremental route.
# Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. flow route_rules.tcl]

if {[info exists ::env(GRT_TRIAL_CLOCK)] && $::env(GRT_TRIAL_CLOCK) ne ""} {
  set signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  puts "TRIAL signal layers $signal, clock layers $::env(GRT_TRIAL_CLOCK)"
  set_routing_layers -signal $signal -clock $::env(GRT_TRIAL_CLOCK)
}

set extra {}
if {[info exists ::env(GRT_TRIAL_ARGS)]} {
  set extra $::env(GRT_TRIAL_ARGS)
}
if {[info exists ::env(GRT_TRIAL_POST)] && $::env(GRT_TRIAL_POST)} {
  # The stage's last hook on the stage's own guides, as the stage would run it now
  puts "TRIAL flow/post_grt.tcl on the stage's own guides"
  set_dont_use $::env(DONT_USE_CELLS)
  pin_access
  read_guides $::env(RESULTS_DIR)/route.guide
  set ::env(REPORTS_DIR) $::env(REPORTS_DIR)/grt_trial
  file mkdir $::env(REPORTS_DIR)
  set ::env(RESULTS_DIR) $::env(RESULTS_DIR)/grt_trial
  file mkdir $::env(RESULTS_DIR)
  source [file join [file dirname [info script]] .. .. flow post_grt.tcl]
  # Further rounds of the hook's repair, each on the route that the round before it left
  set rounds [expr {[info exists ::env(GRT_TRIAL_ROUNDS)] ? $::env(GRT_TRIAL_ROUNDS) : 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $::env(POST_GRT_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    post_grt_report "round [expr {$round + 1}]"
  }
} elseif {[info exists ::env(GRT_TRIAL_GUIDES)] && $::env(GRT_TRIAL_GUIDES)} {
  # The stage's own last route, as detailed routing gets it
  puts "TRIAL the stage's own guides"
  read_guides $::env(RESULTS_DIR)/route.guide
} else {
  pin_access
  global_route -congestion_iterations 30 {*}$extra
}
estimate_parasitics -global_routing

# CLOCK PINS
set count 0
set over 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    incr over
  }
  set worst [expr {max($worst, $slew)}]
}
puts [format "TRIAL clock: %d of %d register clock pins over 60 ps at the slow corner, worst %.1f ps" \
  $over $count $worst]

# DATA PINS
sta::with_output_to_variable text {
  report_check_types -max_slew -violators
}
set pins 0
set worst 0.0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    incr pins
    set worst [expr {max($worst, $slew)}]
    puts "TRIAL over $name $slew"
  }
}
if {$pins != [regexp -all {\(VIOLATED\)} $text]} {
  error "report_check_types: [regexp -all {\(VIOLATED\)} $text] violations, $pins read"
}
puts [format "TRIAL data: %d pins over the slew limit at the slow corner, worst %.1f ps" $pins $worst]

# SLACK
puts [format "TRIAL setup at slow %.1f ps, hold at fast %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# NETS
if {[info exists ::env(GRT_TRIAL_NETS)]} {
  foreach name $::env(GRT_TRIAL_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts "TRIAL net $name is gone"
      continue
    }
    report_wire_length -net $name -global_route
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "TRIAL net %s: %d pins, worst load slew %.1f ps at the slow corner" $name \
      [llength [get_pins -of_objects [get_nets $name]]] $worst]
  }
}
