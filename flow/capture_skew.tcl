# CAPTURE CLOCK SKEW
# A setup path left under zero after sizing and Vt swaps has logic that neither can shorten
# further, and its capture register is often clocked early: the tree builder balances the gated
# branches against the free ones only coarsely, and the derates widen the difference. R30's worst
# path, lambda to scale_digit in u_rate_select, was all SLVT and lost 66 ps between a free launch
# and a gated capture branch (runs/r30_queue_names.rst). Such a register leaves its leaf net for a
# chain of BUFx4 of its own, as many levels as bring its slack to LIMIT, but no more than
# MAX_LEVELS and no more than leave every path that it launches MARGIN ps. Registers on port
# paths, which sign-off holds near the flop mean, and the reset synchronizer keep their clock. The
# caller repairs hold and routes the new nets.
#
# capture_skew LIMIT MARGIN MAX_LEVELS ?PREFIX?: registers whose setup slack is under LIMIT ps are
# taken; the buffers and nets are named clkbuf_PREFIX_N and clknet_PREFIX_N.
proc capture_skew_port_registers {} {
  global capture_skew_ports
  if {[info exists capture_skew_ports]} {
    return $capture_skew_ports
  }
  set capture_skew_ports [dict create]
  foreach port [get_ports {ref_* src_* res_*}] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $ends {
      dict set capture_skew_ports [get_full_name $cell] 1
    }
  }
  return $capture_skew_ports
}

proc capture_skew_launch_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One BUFx4 level: the buffer takes the registers' clock pins off NET and drives them. The ECO
# (flow/eco.tcl) replaces this procedure with one that also writes the edit down.
proc capture_skew_insert {net pins x y buffer_name net_name} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
}

# One buffer on a register's scan input, which keeps its hold once the register's clock is later.
# The ECO replaces this procedure too.
proc capture_skew_hold_insert {net pins x y buffer_name net_name} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
}

proc capture_skew_pin_slack {cell pin_name side} {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name==$pin_name"]
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# Worst hold slack at a register's D and SE pins over the paths that another startpoint launches.
# A path that the register launches itself, such as its own hold loop, keeps its slack when the
# register's clock is later, since launch and capture move together.
proc capture_skew_data_hold {cell} {
  set name [get_full_name $cell]
  set slacks {}
  foreach pin_name {D SE} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==$pin_name"]
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 50 \
        -endpoint_path_count 50 -unique_paths_to_endpoint] {
      lappend slacks [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
  }
  set worst 1e9
  foreach item $slacks {
    lassign $item start slack
    if {[string first "$name/" $start] == 0} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc capture_skew {limit margin max_levels {prefix skew} {hold_margin -1}} {
  global capture_skew_index
  if {![info exists capture_skew_index]} {
    set capture_skew_index 0
  }
  # A BUFx4 level with a few registers on it, at the slow corner with the derate (R30 probe)
  set level_delay 20.0
  set ports [capture_skew_port_registers]
  # The path ends are read out first: a pin's slack query below can search again and free them.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  set groups [dict create]
  set nets [dict create]
  set scan_inputs {}
  set taken 0
  set blocked 0
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $ports $name] || [string match u_reset_sync/* $name]} {
      continue
    }
    set needed [expr {int(ceil(($limit - $slack) / $level_delay))}]
    set room [expr {int(floor(([capture_skew_launch_slack $cell] - $margin) / $level_delay))}]
    set levels [expr {min($needed, $room, $max_levels)}]
    # Where no hold repair follows (HOLD_MARGIN >= 0), a level is taken only where the register's
    # D and SE inputs keep HOLD_MARGIN ps of hold on the paths that other startpoints launch
    # (capture_skew_data_hold), with each level counted at hold_level_delay,
    # and its scan input, whose hold comes from the register before it in the chain, takes as
    # many BUFx2 of scan_buffer_delay as keep it HOLD_MARGIN ps. The delays are R31's routed ones
    # at the fast corner, wire included: a first BUFx4 level, whose input wire reaches back to the
    # leaf net, took up to 32.1 ps, and a BUFx2 on a scan input 10.8 ps, where the estimate
    # without the new nets' wire had read both far lower. A further level stands beside the first
    # and is counted at level_delay.
    set scan_buffers 0
    if {$hold_margin >= 0} {
      set first_level_delay 35.0
      set scan_buffer_delay 10.0
      set data_hold [capture_skew_data_hold $cell]
      set scan_hold [capture_skew_pin_slack $cell SI min]
      set launch_room $levels
      while {$levels > 0
             && $first_level_delay + ($levels - 1) * $level_delay + $hold_margin > $data_hold} {
        incr levels -1
      }
      set scan_short [expr {$first_level_delay + ($levels - 1) * $level_delay + $hold_margin
                            - $scan_hold}]
      if {$levels > 0 && $scan_short > 0} {
        set scan_buffers [expr {int(ceil($scan_short / $scan_buffer_delay))}]
      }
      puts [format "Capture skew register %s: setup %.1f ps, %d levels by setup and launch, data\
        hold %.1f ps, scan hold %.1f ps: %d levels, %d scan-input buffers" $name $slack \
        $launch_room $data_hold $scan_hold $levels $scan_buffers]
    }
    if {$levels < 1} {
      incr blocked
      continue
    }
    if {$scan_buffers > 0} {
      lappend scan_inputs [get_pins -of_objects $cell -filter "lib_pin_name==SI"] $scan_buffers
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    set leaf_net [get_nets -of_objects $clock_pin]
    set key "[get_full_name $leaf_net] $levels"
    dict set groups $key $name $clock_pin
    dict set nets $key $leaf_net
    incr taken
  }
  puts "Capture skew: $taken registers under $limit ps in [dict size $groups] groups,\
    $blocked more without room on their launch side[expr {$hold_margin >= 0 ? " or D hold" : ""}]"
  dict for {key registers} $groups {
    lassign $key leaf levels
    set pins [dict values $registers]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      incr x $px
      incr y $py
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
    set net [dict get $nets $key]
    for {set level 0} {$level < $levels} {incr level} {
      puts [format "Capture skew buffer clkbuf_%s_%d on %s: %d registers, level %d of %d,\
        at (%.1f, %.1f) um" $prefix $capture_skew_index [get_full_name $net] [llength $pins] \
        [expr {$level + 1}] $levels $x $y]
      capture_skew_insert $net $pins $x $y clkbuf_${prefix}_$capture_skew_index \
        clknet_${prefix}_$capture_skew_index
      set net [get_nets -of_objects [lindex $pins 0]]
      incr capture_skew_index
    }
  }
  foreach {pin count} $scan_inputs {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [ord::dbu_to_microns $px]
    set y [ord::dbu_to_microns $py]
    for {set level 0} {$level < $count} {incr level} {
      set net [get_nets -of_objects $pin]
      puts [format "Capture skew hold buffer holdbuf_%s_%d on %s: scan input %s, %.1f ps of hold,\
        %d of %d" $prefix $capture_skew_index [get_full_name $net] [get_full_name $pin] \
        [get_property $pin slack_min] [expr {$level + 1}] $count]
      capture_skew_hold_insert $net [list $pin] $x $y holdbuf_${prefix}_$capture_skew_index \
        holdnet_${prefix}_$capture_skew_index
      incr capture_skew_index
    }
  }
  return [expr {[dict size $groups] + [llength $scan_inputs] / 2}]
}
