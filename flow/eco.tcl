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
# The register clock pins' slews before any edit, which flow/eco_clock.tcl compares the routed
# result with.
write_clock_pin_slews $::env(REPORTS_DIR)/5_4_eco_clock_pins.txt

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
  write_net_names $::env(REPORTS_DIR)/5_4_eco_changed_nets.txt {}
  exit
}

# VT SWAPS
# The only edits are LVT cells swapped for their SLVT twins, which have the same footprint and
# pins, so every wire stays and no routing follows. Edits that need a route have not completed a
# detailed route on this block (runs/r15_registered_enables.rst).
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_edits.tcl]

# BUFFER EDITS
# What the swaps leave needs new cells, and so a route of the nets they change (flow/eco_apply.tcl).
# A net with a pin still over the Liberty slew limit is split: the farther half of its loads from
# the driver takes a buffer of its own, halfway between the driver and their centroid. R30's
# register-file test-enable net, 40 clock gates on one BUFx24, read 153 ps at global route and
# 352 ps routed. Where setup is still missed, the capture registers under ECO_SKEW_LIMIT take up
# to ECO_SKEW_LEVELS BUFx4 levels on their clock, as far as every path they launch keeps
# ECO_SKEW_MARGIN ps and its D and SE inputs ECO_HOLD_MARGIN ps of hold; a scan input that
# would lose its hold takes a BUFx2 for each level (flow/capture_skew.tcl). The new nets have no
# extracted wire here, so the figures after these edits are estimates; sign-off judges the routed
# result.
set ::eco_edits $edits
source [file join [file dirname [info script]] capture_skew.tcl]
proc capture_skew_insert {net pins x y buffer_name net_name} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  eco_buffer_edit BUFx4_ASAP7_75t_L $names $x $y $buffer_name $net_name 1
}
proc capture_skew_hold_insert {net pins x y buffer_name net_name} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  eco_buffer_edit BUFx2_ASAP7_75t_L $names $x $y $buffer_name $net_name 0
}
set slew_nets [slew_violation_nets]
set buffer_edits 0
if {[llength $slew_nets] > 0 || [worst_slack max] < 0} {
  set block [ord::get_db_block]
  remove_fillers
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  placement_grid $block
  set index 0
  foreach net $slew_nets {
    lassign [slew_split $net] far x y
    if {[llength $far] == 0} {
      puts "ECO slew: [get_full_name $net] has no load to split off, left"
      continue
    }
    puts [format "ECO slew: eco_slew_%d on %s: %d of its loads, at (%.1f, %.1f) um" $index \
      [get_full_name $net] [llength $far] $x $y]
    eco_buffer_edit $::env(ECO_SLEW_BUFFER) $far $x $y eco_slew_$index eco_slewnet_$index 0
    incr index
    incr buffer_edits
  }
  if {[worst_slack max] < 0} {
    incr buffer_edits [capture_skew $::env(ECO_SKEW_LIMIT) $::env(ECO_SKEW_MARGIN) \
      $::env(ECO_SKEW_LEVELS) eco_skew $hold_margin]
  }
  puts "ECO: $buffer_edits buffer edits, routed by flow/eco_apply.tcl"
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $hold_margin -sort_by_slack] {
    puts "ECO hold after the buffer edits: [get_full_name [$path_end pin]]\
      [format %.1f [sta::time_sta_ui [$path_end slack]]] ps"
  }
}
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
