# LAST REPAIR AT GLOBAL ROUTE, ON A NEW ROUTE
# The stage repairs slew on its first global route, and the incremental routes after its design
# and timing repair then take the changed nets the long way round the register file's congested
# tiles, since every other net keeps its route: the stage ended R20 with 84 pins over the slew
# limit at its own estimate, and sign-off read R19's, from the same global route, at up to 660 ps
# on nets routed 2 to 5 times their half-perimeter. Routed again from scratch, all nets at once,
# the same database read 23 pins over the limit, and u_regfile/net10406 (an r1_select branch of
# 77 um half-perimeter, 320 um routed in R19) took 153 um. So the whole design is routed again
# here, repaired for slew and hold on that route, and the repaired nets are routed incrementally
# (POST_GRT_FINAL_ROUTE = incremental). On R20's database that read 0 pins over the slew limit,
# setup +18.8 ps and hold +6.9 ps; a second route from scratch after the repair read 52 pins over
# it (7 without the hold repair), since the whole route moves again (runs/r21_fresh_route.rst).

proc post_grt_report {label} {
  set pins [sta::max_slew_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Post-route repair, %s: %d pins over the slew limit, setup %.1f ps, hold %.1f ps" \
    $label $pins $setup $hold]
}

proc post_grt_route {label} {
  global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_$label.rpt
  estimate_parasitics -global_routing
  post_grt_report $label
}

if {$::env(POST_GRT_REPAIR)} {
  estimate_parasitics -global_routing
  post_grt_report before
  post_grt_route rerouted
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
  if {$::env(POST_GRT_HOLD)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  detailed_placement
  global_route -end_incremental
  if {$::env(POST_GRT_FINAL_ROUTE) eq "fresh"} {
    post_grt_route after
  } else {
    estimate_parasitics -global_routing
    post_grt_report after
  }
  # The guides that detailed route reads are those of the database, written after this hook; the
  # file copy is written again so that it matches.
  write_guides $::env(RESULTS_DIR)/route.guide
}
