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
  # Register clock pins at the slow corner, the first corner of the flow: sign-off's limit is
  # 60 ps at TT, which reads about a tenth lower (R21: 68.5 ps at SS, 62.28 ps at TT).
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
# R23's worst register clock pin (69.41 ps at TT at sign-off, 74.8 ps at SS) hangs on a leaf of
# two flops 40 um apart whose BUFx12 driver sits between them. Its guides in R23's 5_1_grt.odb
# already run from the driver at (139, 69) um east to x = 161, down M7 to y = 34, west on M6 to
# x = 128 and up M5 to the flop at (128, 59): the detour is the global router's, round the
# register file's full M4 to M7, and detailed routing followed it (131.6 um routed, 26.4 fF).
# The stage's estimate read that pin at 65.2 ps at SS after its last pass, where every other
# register clock pin read under 60 ps. A wire of that length gives its far end the slew of its RC
# whatever drives it (an SLVT BUFx24 took R21's like leaf only from 68.5 to 61.3 ps), so after
# the last pass each register clock pin over POST_GRT_CLOCK_PIN_PS at the estimate gets a
# repeater beside it: one POST_GRT_CLOCK_BUFFER for the pins of a leaf that are over, at their
# centroid, on the leaf net, so the long wire ends at one buffer input and the flops see the
# buffer's short output net. The buffered flops' clock comes one buffer later, so hold is
# repaired again before the incremental route, and the step repeats up to POST_GRT_CLOCK_ROUNDS
# times on the new estimate. The threshold sits below sign-off's 60 ps since the estimate read
# R23's pin about a tenth under its routed slew at SS (65.2 against 74.8 ps).
proc post_grt_clock_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    # Flops only: the SRAM macros' clock pins keep the macro tree's balance (flow/post_cts.tcl).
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
    # insert_buffer legalises each new buffer with the detailed placer's grid, which a session
    # gets from its first detailed_placement (without it, a floating-point fault in
    # dpl::Opendp::pointOffMacro); the placement is legal here, so nothing moves.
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

# PASSES
# Each pass routes the whole design from scratch on the state that the pass before it left,
# repairs on that route and routes the repaired nets incrementally. A pass on a once-repaired
# state finds little to repair: on R21's own database it read 13 pins over the slew limit on its
# new route and 0 after its repair, where R21's single pass had left 27 (runs/r21_fresh_route.rst,
# trial after R21).
#
# MARGIN
# The first pass repairs at the flow's SLEW_MARGIN, the later ones at POST_GRT_SLEW_MARGIN. On
# R21's own database a pass at 36% left R21's five data-slew nets at 118.5 to 180.4 ps in the
# estimate, where sign-off had read them at 322.6 to 402.4 ps, two of them on routes of about the
# same length (net21459: 223 um estimated, 226 um routed, 180.4 against 331.9 ps;
# u_regfile/net8587: 170 and 179 um, 163.6 against 337.4 ps). Routed slew on these long
# multi-load nets is about twice the estimate, where R13 had read at most 1.56 times
# (runs/r13_data_slew.rst). The same pass at 50% split those two with 1,336 buffers in 724 nets.
# Routed incrementally, so many new nets may detour: in that trial they left 0 pins over the limit,
# setup +15.9 ps and hold +13.7 ps, but in R22's stage, from the same state with 1,338 buffers,
# 39 pins over the limit, setup +1.0 ps, hold -0.7 ps and a clock pin at 67.9 ps. A third pass
# routes them all at once and repairs what is left (runs/r22_two_passes.rst).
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
# The guides that detailed route reads are those of the database, written after this hook; the
# file copy is written again so that it matches.
write_guides $::env(RESULTS_DIR)/route.guide
