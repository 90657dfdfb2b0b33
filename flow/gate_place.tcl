# ENTRY CLOCK GATES
# The placer leaves the register-file entry gates up to 55 um from their own flops. Before the tree
# is built, every gate in u_regfile that clocks registers is moved to the centroid of its registers
# (runs/r13_gate_place_trial.rst).
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

# Nearest row position
# The location is snapped to the site grid of the nearest row, with its orientation, so that
# detailed placement only has to clear overlaps.
proc place_on_row {inst x y step} {
  set best ""
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set distance [expr {$dx + abs($y - [$box yMin])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $step) * $step}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GATE SPLIT
# An entry's 16 registers spread over most of the register file, so the registers of each entry
# gate are bisected by location into GATE_SPLIT groups, and every group but the first gets a copy of
# the gate with the same clock, enable and scan enable (runs/r15_gate_split_trial.rst). A group
# still wider than GATE_SPLIT_SPAN_UM is bisected again (runs/r17_density.rst).
proc register_groups {items depth} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  if {$depth <= 0} {
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$::env(GATE_SPLIT_SPAN_UM) <= 0 || $span <= $::env(GATE_SPLIT_SPAN_UM)} {
      return [list $items]
    }
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [register_groups [lrange $items 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [register_groups [lrange $items $half end] [expr {$depth - 1}]]]
}

set split_depth [expr {int(round(log($::env(GATE_SPLIT)) / log(2)))}]
set split_gates 0
if {$split_depth > 0} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICGx1* [[$inst getMaster] getName]] && [string match u_regfile/* [$inst getName]]
        && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set clock_net [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $registers [$iterm getInst]]} {
        lassign [centre [$iterm getInst]] x y
        lappend items [list $iterm $x $y]
      }
    }
    if {[llength $items] < 2 * $::env(GATE_SPLIT)} {
      continue
    }
    set groups [register_groups $items $split_depth]
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      set net [odb::dbNet_create $block "[$clock_net getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach item [lindex $groups $index] {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centre $inst] x y
      place_on_row $copy $x $y $site_width
      incr split_gates
    }
  }
  global_connect
}
puts "Entry gate copies: $split_gates"

# GATES TO THEIR REGISTERS
set moved_gates 0
set shifts {}
set spans {}
foreach inst [$block getInsts] {
  if {![string match ICGx1* [[$inst getMaster] getName]] || ![string match u_regfile/* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $registers [$iterm getInst]]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre $inst] old_x old_y
  lappend shifts [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  lappend spans [list [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
  set master [$inst getMaster]
  place_on_row $inst [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}] $site_width
  incr moved_gates
}

# Spread of the registers behind each gate
proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set widths {}
set heights {}
set perimeters {}
foreach span $spans {
  lassign $span width height
  lappend widths $width
  lappend heights $height
  lappend perimeters [expr {$width + $height}]
}
if {$moved_gates} {
  # The line still counts the enable registers, which stay where the placer put them, so that it
  # reads as in the logs of earlier runs.
  puts [format "Entry gates moved: %d, by %.1f um median and %.1f um at most; enable registers moved: 0" \
    $moved_gates [percentile $shifts 0.5] [percentile $shifts 1.0]]
  puts [format "Registers behind a gate span %.1f x %.1f um median, %.1f x %.1f um at most, half-perimeter\
    %.1f um median and %.1f um at most" [percentile $widths 0.5] [percentile $heights 0.5] \
    [percentile $widths 1.0] [percentile $heights 1.0] [percentile $perimeters 0.5] [percentile $perimeters 1.0]]
} else {
  puts "Entry gates moved: 0"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
