set_wire_rc -clock -layer M5

# ENTRY GATE LEAVES
# The tree builder hangs a root buffer and two leaf buffers under every entry gate copy
# (GATE_SPLIT), though each copy clocks only about four registers. The leaf buffers are taken out
# and the registers hung on the root buffer, so that each group shares one short net and the
# register file's centre keeps 1,024 fewer clock buffers (runs/r15_gate_split_trial.rst).
proc flatten_entry_leaves {block} {
  set gates 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]] || ![string match u_regfile/g_tile* [$inst getName]]} {
      continue
    }
    set root [[$inst findITerm GCLK] getNet]
    set top ""
    set sinks {}
    set buffers {}
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match clkbuf* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {$net eq $root && $top eq ""} {
            set top $output
          } else {
            lappend buffers $load
          }
          lappend pending $output
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {$top eq "" || ![llength $buffers]} {
      continue
    }
    foreach iterm $sinks {
      if {[$iterm getNet] ne $top} {
        $iterm disconnect
        $iterm connect $top
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    incr gates
  }
  puts "Entry gate leaves flattened: $gates gates, $removed leaf buffers removed"
}
if {$::env(GATE_SPLIT) > 1} {
  flatten_entry_leaves [ord::get_db_block]
}

# MACRO CLOCKS
# Each macro gets a buffer of its own beside its clock pins, driven from the net that feeds the
# leaf buffer of the nearest ungated register, so that the macro is clocked as one more leaf of the
# register tree. The buffer is a BUFx12, since the leaves' BUFx8 gave the register files' clock
# too much slew (runs/r13_first_frozen_signoff.rst).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf nets reached from the clock port through buffers only
set leaf_flops {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_flops $inst
    }
  }
}
puts "Ungated registers on the tree: [llength $leaf_flops]"

set macro_index 0
set ::macro_buffers {}
dict for {name pins} $::macro_clock_pins {
  set inst [$block findInst $name]
  set outline [$inst getBBox]

  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest ""
  set best_distance -1
  foreach flop $leaf_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set nearest $flop
    }
  }
  set leaf_buffer [[driver_of [[$nearest findITerm CLK] getNet]] getInst]
  set branch_net [[$leaf_buffer findITerm A] getNet]

  # The buffer stands 2 um outside the macro edge that holds the pins.
  set gap [ord::microns_to_dbu 2.0]
  if {abs($x - [$outline xMin]) < abs($x - [$outline xMax])} {
    set x [expr {[$outline xMin] - $gap - [ord::microns_to_dbu 1.0]}]
  } else {
    set x [expr {[$outline xMax] + $gap}]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$macro_index]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $macro_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::macro_buffers [$buffer getName] [list $name $pins]
  puts "Macro $name: [join $pins /] on [$buffer getName] ([[$buffer getMaster] getName]) from [$branch_net getName],\
    beside [$nearest getName]"
  incr macro_index
}
global_connect
detailed_placement

# REGISTER CLOCK SLEW
# The pins over 35 ps at the slow corner are the count that the records compare from R15 on
# (runs/r15_gate_split_trial.rst).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_pins 0
set clock_over 0
set clock_worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set clock_worst [expr {max($clock_worst, $slew)}]
  if {$slew > 35} {
    incr clock_over
  }
  incr clock_pins
}
puts [format "Register clock pins: %d, worst slew %.1f ps at the slow corner, %d over %.0f ps" \
  $clock_pins $clock_worst $clock_over 35]

# PORT BUDGETS AFTER THE TREE
# Reading the SDC again with the tree built moves every port delay onto the register nearest the
# mean clock arrival. ORFS has unset SDC_FILE by now, so the path comes under its own name.
set ::clock_tree_built 1
source $::env(DALEA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK BALANCE
# A macro pin hung beside its neighbour leaf arrives one buffer and the macro's clock load after
# that leaf's input. Where it then arrives more than 15 ps, about half a tree stage, after the mean
# of the flops, its buffer moves one level up the tree, at most twice. Arrivals are midway between
# early and late at the slow corner, as in scripts/check_clock_tree.tcl.
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
proc flop_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [mid_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set mean [flop_mean_arrival]
puts [format "Flop mean clock arrival %.1f ps" $mean]
dict for {buffer_name macro} $::macro_buffers {
  lassign $macro name pins
  set buffer [$block findInst $buffer_name]
  for {set level 0} {1} {incr level} {
    set offset [expr {[mid_arrival [get_pins $name/[lindex $pins 0]]] - $mean}]
    puts [format "Macro %s on %s: %+.1f ps from the flop mean" $name [[[$buffer findITerm A] getNet] getName] $offset]
    if {$offset <= 15.0 || $level == 2} {
      break
    }
    set driver [driver_of [[$buffer findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    estimate_parasitics -placement
  }
}

# PORT REGISTERS
# Sign-off holds the registers on the ref_, src_ and res_ port paths to 5% of the period around
# the flop mean at every corner. A port register that the tree clocks more than 25 ps before the
# mean gets a buffer of its own in front of its clock pin, one level of delay, and the check is
# repeated once. One clocked late is only reported: no buffer can make it earlier.
set port_window 25.0
set data_ports [get_ports {ref_* src_* res_*}]
proc port_register_clock_pins {ports} {
  set cells {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $ends {
      if {[string match SDFH* [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set pins {}
  foreach cell [dict values $cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set port_clock_pins [port_register_clock_pins $data_ports]
puts "Port registers: [llength $port_clock_pins]"
set port_buffer_index 0
for {set round 0} {$round < 2} {incr round} {
  set mean [flop_mean_arrival]
  set early {}
  foreach pin $port_clock_pins {
    set offset [expr {[mid_arrival $pin] - $mean}]
    if {$offset < -$port_window} {
      dict lappend early [get_nets -of_objects $pin] $pin
    } elseif {$offset > $port_window} {
      puts [format "Port register %s %+.1f ps from the flop mean, late" [get_full_name $pin] $offset]
    }
  }
  puts "Port registers more than $port_window ps early, round $round: [llength [concat {*}[dict values $early]]]"
  if {[dict size $early] == 0} {
    break
  }
  dict for {leaf_net pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] px py
      incr x $px
      incr y $py
    }
    set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf_net -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_port_$port_buffer_index \
      -net_name clknet_port_$port_buffer_index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr port_buffer_index
  }
  estimate_parasitics -placement
}
set mean [flop_mean_arrival]
set worst 0.0
foreach pin $port_clock_pins {
  set offset [expr {[mid_arrival $pin] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
puts [format "Port registers: worst %+.1f ps from the flop mean after %d buffers" $worst $port_buffer_index]
detailed_placement

# The port budgets are read once more against the tree as it now stands.
source $::env(DALEA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched before the tree, so a chain crosses from leaf to leaf often, and most
# hold buffers after the tree sat on such hops. Each chain keeps its flops, and its flops are
# regrouped leaf by leaf in the order in which the chain first reaches each leaf
# (runs/r26_hold_buffers.rst).
# The scan input that a net reaches, directly or through the buffers of design repair
proc scan_next {net buffers_name} {
  upvar $buffers_name buffers
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master] && ![string match scan_out_buffer_* [$inst getName]]} {
        dict set buffers [$inst getName] $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc scan_leaf_order {block} {
  set record [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
  set hops 0
  set crossings 0
  set buffers {}
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set out_buffer [$block findInst scan_out_buffer_$index]
    set chain {}
    set net [$scan_in getNet]
    while {1} {
      set si [scan_next $net buffers]
      if {$si eq "NULL"} {
        break
      }
      lappend chain [$si getInst]
      set net [[[$si getInst] findITerm QN] getNet]
    }

    set leaves {}
    foreach flop $chain {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set order [concat {*}[dict values $leaves]]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *u_reset_sync/* [[lindex $order $end] getName]]} {
      set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
      incr end -1
    }

    set previous [$scan_in getNet]
    set previous_leaf ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
      incr hops
    }
    set buffer_input [$out_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    puts $record "chain $index [llength $order] [$scan_in getName] scan_out\[$index\]"
    foreach flop $order {
      puts $record "  [$flop getName]"
    }
  }
  close $record

  # Buffers left driving nothing
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        dict unset buffers $name
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }
  puts "Scan order by clock leaf: $hops flops, $crossings hops between leaves, $removed buffers removed"
}
if {$::env(SCAN_ORDER_BY_LEAF)} {
  scan_leaf_order $block
  estimate_parasitics -placement
} else {
  file copy -force $::env(RESULTS_DIR)/3_scan_chains.txt $::env(RESULTS_DIR)/4_scan_chains.txt
}

# HOLD CELLS
# The kit's delay cells (HB) give several buffers' delay in one cell, and the platform's dont-use
# list bars them with the other fractional-drive cells. A delay cell does not fit where the setup
# margin leaves less room than its delay, so the endpoints still under the hold margin are
# repaired again with buffers alone.
if {$::env(HOLD_DELAY_CELLS)} {
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
}

# REPAIR
repair_timing_helper
if {$::env(HOLD_DELAY_CELLS)} {
  set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
