# Clock network power of the final database by part, on sign-off's workload activity. Run with the
# environment of make power-corner (POWER_LIBS, POWER_ODB, POWER_SDC, POWER_SPEF, POWER_ACTIVITY,
# POWER_LABEL):
#   openroad -no_splash -threads 4 -exit runs/scripts/clock_power.tcl
source [file join [file dirname [info script]] .. .. flow power_corner.tcl]

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# The timer's cells by the database's names, which escape brackets
set cell_of {}
foreach cell [get_cells -hierarchical *] {
  dict set cell_of [get_full_name $cell] $cell
}
proc sta_cell {inst} {
  return [dict get $::cell_of [string map {\\ {}} [$inst getName]]]
}

# CLOCK NETWORK
# Every cell reached from clk through buffers and clock gates, sorted into parts by name and place
proc part_of {inst drives_sink under_entry} {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    if {[string match u_regfile/* $name]} {
      return "entry gates and copies"
    }
    return "other clock gates"
  }
  if {[regexp {^clkbuf_leaf_[0-9]+$} $name]} {
    return "global-route clock repeaters"
  }
  if {[string match clkbuf_macro_* $name]} {
    return "macro clock buffers"
  }
  if {[string match clkbuf_port_* $name]} {
    return "port register clock buffers"
  }
  if {$under_entry} {
    return "buffers under entry gates"
  }
  if {$drives_sink} {
    return "leaf buffers"
  }
  return "root and trunk buffers"
}

set clock_net [[$block findBTerm clk] getNet]
set parts {}
set sinks {}
set pending [list [list $clock_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net under_entry
  set pending [lrange $pending 1 end]
  set next {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      lappend next [list $inst [$inst findITerm Y] $under_entry]
    } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend next [list $inst [$inst findITerm GCLK] [string match u_regfile/* [$inst getName]]]
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
      set drives_sink 1
    }
  }
  foreach item $next {
    lassign $item inst output below
    set out_net [$output getNet]
    if {$out_net eq "NULL"} {
      continue
    }
    set sink_below 0
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || ([[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
          set sink_below 1
        }
      }
    }
    dict lappend parts [part_of $inst $sink_below $below] $inst
    lappend pending [list $out_net $below]
  }
}

# Cells that drive a clock net but that the walk above did not reach
set reached {}
dict for {part insts} $parts {
  foreach inst $insts {
    dict set reached [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $reached [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict lappend parts "other cells on clock nets" $inst
      break
    }
  }
}

proc power_of {insts scene} {
  set sum {0.0 0.0 0.0 0.0}
  foreach inst $insts {
    set power [sta::instance_power [sta_cell $inst] $scene]
    set updated {}
    foreach total $sum value $power {
      lappend updated [expr {$total + $value}]
    }
    set sum $updated
  }
  return $sum
}

puts [format "CLOCK %-32s %6s %10s %10s %10s %10s" part cells internal switching leakage total]
set all {0.0 0.0 0.0 0.0}
foreach part [lsort [dict keys $parts]] {
  set insts [dict get $parts $part]
  lassign [power_of $insts $scene] internal switching leakage total
  puts [format "CLOCK %-32s %6d %10.4f %10.4f %10.4f %10.4f" $part [llength $insts] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set all [list [expr {[lindex $all 0] + $internal}] [expr {[lindex $all 1] + $switching}] \
    [expr {[lindex $all 2] + $leakage}] [expr {[lindex $all 3] + $total}]]
}
lassign $all internal switching leakage total
puts [format "CLOCK %-32s %6s %10.4f %10.4f %10.4f %10.4f (mW)" "clock network" "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]

# FLOP CLOCK PINS
# The registers' internal power with their data, scan and output pins held still is what the clock pin
# alone costs them.
set flops {}
foreach inst $sinks {
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
lassign [power_of $flops $scene] internal switching leakage total
puts [format "CLOCK %-32s %6d %10.4f %10.4f %10.4f %10.4f" "registers, workload" [llength $flops] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
foreach inst $flops {
  foreach pin [get_pins -of_objects [sta_cell $inst]] {
    if {[lsearch -exact {D SI SE QN Q} [get_property $pin lib_pin_name]] >= 0} {
      set_power_activity -pins $pin -density 0 -duty 0
    }
  }
}
lassign [power_of $flops $scene] internal switching leakage total
puts [format "CLOCK %-32s %6d %10.4f %10.4f %10.4f %10.4f" "registers, inputs still" [llength $flops] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
