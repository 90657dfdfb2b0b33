# LAST DESIGN REPAIR AT GLOBAL ROUTE
# The stage repairs slew on its first global route, and the incremental routes after the timing
# repair then take some nets the long way round congested tiles. In R16 the stage's own last
# estimate read up to 529 ps of slew at SS on 29 register-file nets whose routes ran 176 to 383 um
# for 24 to 106 um of half-perimeter, and sign-off read them at up to 540 ps against 320
# (runs/r17_density.rst). Design repair runs once more here, on the parasitics of the last route,
# and the changed nets are routed again, before the database and guides go to detailed route.

proc post_grt_report {label} {
  set pins [sta::max_slew_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "Post-route repair, %s: %d pins over the slew limit, setup %.1f ps, hold %.1f ps" \
    $label $pins $setup $hold]
}

if {$::env(POST_GRT_REPAIR)} {
  estimate_parasitics -global_routing
  post_grt_report before
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  estimate_parasitics -global_routing
  post_grt_report after
  # The guides that detailed route reads are those of the database, written after this hook; the
  # file copy is written again so that it matches.
  write_guides $::env(RESULTS_DIR)/route.guide
}
