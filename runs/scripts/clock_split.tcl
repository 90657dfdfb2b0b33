# WIDE CLOCK LEAVES
# A leaf buffer of the register tree whose sinks spread wide drives a long wire, and the clock
# slew at its far sinks goes over the sign-off limit (R10: 80 ps at TT against 60 ps, on the
# register-file entry leaves behind their clock gates, fanout 8 or 9 over up to 33 x 41 um).
# Each such leaf is split in two by location: its sinks are cut across the longer side of their
# box, and the far half moves to a copy of the leaf buffer driven from the same net as the
# original, so that both halves keep one buffer level between the gate or branch and the flops.
# Each buffer then stands at the centre of its half; detailed placement legalizes them.
#
# split_wide_clock_leaves limit_ps min_fanout span_um: splits every leaf net driven by a BUF*, with
# at least min_fanout sinks, whose worst sink slew at the slow corner, with the parasitics
# estimated at that moment, is over limit_ps, or whose sinks' box has a half-perimeter over
# span_um (0 leaves the span out). The estimate alone misses many: on the routed R13 the entry leaves read 1.0 to 3.0
# times their placement estimate at SS (median 1.8), up to 118 ps, since their routes ran up to
# twice the sinks' half-perimeter; leaves under 40 um of half-perimeter stayed under 57 ps.
# Returns the number of leaves split. Names: clkbuf_split_N driving clknet_split_N.

set ::clock_split_index 0

proc clock_leaf_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

proc split_wide_clock_leaves {limit_ps min_fanout span_um} {
  set block [ord::get_db_block]
  # All slews are read before the first change.
  set candidates {}
  foreach net [clock_leaf_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] < $min_fanout} {
      continue
    }
    set worst 0.0
    set xs {}
    set ys {}
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$worst > $limit_ps || ($span_um > 0 && $span > $span_um)} {
      set iterms {}
      foreach load $loads {
        lappend iterms [sta::sta_to_db_pin $load]
      }
      lappend candidates [list $driver_inst $iterms $worst]
    }
  }

  set split 0
  foreach candidate $candidates {
    set index $::clock_split_index
    incr ::clock_split_index
    lassign $candidate driver_inst iterms worst

    # Sinks by place, cut across the longer side of their box
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]

    set db_net [[$driver_inst findITerm Y] getNet]
    set parent [[$driver_inst findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_split_$index]
    set copy_net [odb::dbNet_create $block clknet_split_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst group} [list $driver_inst $near $copy $far] {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    puts [format "Clock leaf %s (%s, fanout %d, %.1f x %.1f um, worst %.1f ps) split, %d sinks to %s" \
      [$db_net getName] [[$driver_inst getMaster] getName] [llength $sinks] \
      [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $worst [llength $far] [$copy getName]]
    incr split
  }
  puts "Clock leaves over $limit_ps ps or $span_um um: [llength $candidates], split: $split"
  return $split
}

proc report_clock_pin_slew {limit_ps} {
  set worst 0.0
  set over 0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      incr over
    }
    incr count
  }
  puts [format "Register clock pins: %d, worst slew %.1f ps at the slow corner, %d over %.0f ps" \
    $count $worst $over $limit_ps]
}
