# LAST REPAIR AT GLOBAL ROUTE, ON A NEW ROUTE
# The stage's incremental routes take the nets that its repairs changed the long way round the
# register file's congested tiles. So the whole design is routed again here, repaired for slew and
# hold on that new route, and only the repaired nets are routed incrementally
# (runs/r21_fresh_route.rst).

source [file join [file dirname [info script]] post_grt_procs.tcl]

# PASSES
# Each pass routes the whole design from scratch on the state that the pass before it left,
# repairs on that route and routes the repaired nets incrementally. The later passes repair at the
# wider POST_GRT_SLEW_MARGIN, since routed slew on the long register-file nets reads about twice
# the estimate, and each routes the buffers of the pass before it all at once
# (runs/r22_two_passes.rst).
estimate_parasitics -global_routing
post_grt_report before
for {set pass 1} {$pass <= $::env(POST_GRT_PASSES)} {incr pass} {
  post_grt_route "pass $pass rerouted"
  global_route -start_incremental
  set margin [expr {$pass == 1 ? $::env(SLEW_MARGIN) : $::env(POST_GRT_SLEW_MARGIN)}]
  puts "Post-route repair, pass $pass: slew margin $margin%"
  repair_design -slew_margin $margin -cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  post_grt_report "pass $pass after"
}
post_grt_clock_leaves
post_grt_finish
# Detailed route reads the guides of the database, which is written after this hook, so the file
# copy is written again to match.
write_guides $::env(RESULTS_DIR)/route.guide
