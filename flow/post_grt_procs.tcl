# PROCEDURES OF THE GLOBAL-ROUTE HOOK (flow/post_grt.tcl)
source [file join [file dirname [info script]] capture_skew.tcl]

proc post_grt_report {label} {
  set pins [sta::max_slew_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  # Clock pins are counted over sign-off's 60 ps but at the slow corner, which reads about a tenth
  # higher than sign-off's TT.
  set clock_over 0
  set clock_worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 60} {
      incr clock_over
    }
    set clock_worst [expr {max($clock_worst, $slew)}]
  }
  puts [format "Post-route repair, %s: %d pins over the slew limit, setup %.1f ps, hold %.1f ps,\
    %d register clock pins over 60 ps, worst %.1f ps" $label $pins $setup $hold $clock_over $clock_worst]
}

proc post_grt_route {label} {
  global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_$label.rpt
  estimate_parasitics -global_routing
  post_grt_report $label
}

# CLOCK LEAF REPEATERS
# A leaf that global route detours round the register file gives its far flops the slew of its
# wire, whatever drives it. The register clock pins of such a leaf get one repeater at their
# centroid, so that the long wire ends at one buffer input, and hold is repaired again since they
# are clocked one buffer later (runs/r24_clock_repeaters.rst).
proc post_grt_clock_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    # The SRAM macros' clock pins are left out, since they keep the macro tree's balance
    # (flow/post_cts.tcl).
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend over [get_nets -of_objects $pin] $pin
    }
  }
  return $over
}

proc post_grt_clock_leaves {} {
  set limit $::env(POST_GRT_CLOCK_PIN_PS)
  set index 0
  for {set round 1} {$round <= $::env(POST_GRT_CLOCK_ROUNDS)} {incr round} {
    set over [post_grt_clock_over $limit]
    set count [llength [concat {*}[dict values $over]]]
    puts "Clock leaf repeaters, round $round: $count register clock pins over $limit ps on\
      [dict size $over] leaf nets"
    if {$count == 0} {
      break
    }
    # insert_buffer legalises each new buffer on the detailed placer's grid, which a session has
    # only after its first detailed_placement, and without it stops with a floating-point fault in
    # dpl::Opendp::pointOffMacro. The placement is legal here, so nothing moves.
    detailed_placement
    global_route -start_incremental
    dict for {leaf_net pins} $over {
      set x 0
      set y 0
      set worst 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        incr x $px
        incr y $py
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
      puts [format "Clock leaf repeater clkbuf_leaf_%d on %s: %d pins, worst %.1f ps, at (%.1f, %.1f) um" \
        $index [get_full_name $leaf_net] [llength $pins] $worst $x $y]
      insert_buffer -buffer_cell $::env(POST_GRT_CLOCK_BUFFER) -net $leaf_net -load_pins $pins \
        -location [list $x $y] -buffer_name clkbuf_leaf_$index -net_name clknet_leaf_$index
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
      incr index
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    post_grt_report "clock round $round"
  }
}

# FINISHING ROUNDS
# The last pass ends on incremental routes of the nets that its repair changed, and in the register
# file's congested tiles those can detour: R28's third pass took 20 pins over the slew limit to 34
# and its setup to -19.8 ps, all in u_regfile (runs/r29_finishing_rounds.rst). Each round repairs
# what that route shows on the same route, without a new route of the whole design: slew at the
# later passes' margin, setup with buffering, gate cloning and buffer removal skipped, and hold,
# and routes the changed nets incrementally. With CAPTURE_SKEW_LEVELS above 0, where setup is still
# missed after that, the round delays the capture registers under CAPTURE_SKEW_LIMIT by up to that
# many clock levels (flow/capture_skew.tcl) before its hold repair; flow/config.mk sets 0. The
# rounds stop once no pin is over the slew limit and setup and hold are met at the estimate, or
# after POST_GRT_FINISH_ROUNDS.
proc post_grt_clean {} {
  expr {[sta::max_slew_violation_count] == 0
    && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}
}

proc post_grt_finish {} {
  for {set round 1} {$round <= $::env(POST_GRT_FINISH_ROUNDS)} {incr round} {
    if {[post_grt_clean]} {
      puts "Finishing rounds: none needed after [expr {$round - 1}]"
      return
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(POST_GRT_SLEW_MARGIN) \
      -cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
    if {$::env(CAPTURE_SKEW_LEVELS) > 0 && [sta::worst_slack_cmd max] < 0} {
      capture_skew $::env(CAPTURE_SKEW_LIMIT) $::env(CAPTURE_SKEW_MARGIN) \
        $::env(CAPTURE_SKEW_LEVELS)
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    post_grt_report "finishing round $round"
  }
}
