set_wire_rc -clock -layer M5

# MACRO CLOCKS
# Each macro gets a buffer of its own beside its clock pins. The buffer is driven from the net
# that feeds the leaf buffer of the nearest ungated register, so the macro is clocked as one more
# leaf of the register tree.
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

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_index]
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
  puts "Macro $name: [join $pins /] on [$buffer getName] ([[$leaf_buffer getMaster] getName]) from [$branch_net getName],\
    beside [$nearest getName]"
  incr macro_index
}
global_connect
detailed_placement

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
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
