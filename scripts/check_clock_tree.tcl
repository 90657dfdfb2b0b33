source [file join [file dirname [info script]] own_checks.tcl]
read_pending $::env(CHECK_PENDING)

# The macros' clock pins hang on the register tree and must lie within 30 ps of the mean arrival
# at the flops. The 30 ps bound is the project's own. The port registers are judged by the sign-off
# command, against its own limit.
set window 30.0

if {[catch {
  read_corner_libraries $::env(FLOW_HOME)/platforms/asap7 ss
  read_design $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF) ss
} message]} {
  lappend ::failures "cannot load the design: $message"
  finish check_clock_tree
}
if {![clock_tree_built]} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  lappend ::failures "no clock tree: clk drives [llength [$net getITerms]] pins directly"
  finish check_clock_tree
}
set_propagated_clock [all_clocks]

# ARRIVALS
# A sink's arrival is midway between its early and late rise arrival at SS. A macro pin that
# only samples, such as a write clock, has no clock-to-output arc, so the macros' clock pins are
# taken from their Liberty rather than from the register list.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend ::failures "[get_full_name $pin]: no clock arrival"
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set flops {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macro_masters} {
    set time [arrival $pin]
    if {$time ne ""} {
      dict set flops [get_full_name $cell] $time
    }
  }
}
set macros {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [lindex [get_lib_pins -quiet $master/[get_property $pin lib_pin_name]] 0]
    if {$port ne "" && [get_property $port is_clock]} {
      set time [arrival $pin]
      if {$time ne ""} {
        dict set macros [get_full_name $pin] $time
      }
    }
  }
}
if {[dict size $flops] == 0 || [dict size $macros] == 0} {
  lappend ::failures "[dict size $flops] flop and [dict size $macros] macro clock pins found"
  finish check_clock_tree
}

# INSERTION AND SKEW
set values [lsort -real [dict values $flops]]
set low [lindex $values 0]
set high [lindex $values end]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "clock insertion at SS over %d flops: min %.1f ps, mean %.1f ps, max %.1f ps" \
  [llength $values] $low $mean $high]
puts [format "clock skew among flops %.1f ps (spread of arrivals, no limit in the specification)" [expr {$high - $low}]]
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# MACRO CLOCK PINS
set worst 0.0
dict for {pin arrival} $macros {
  set offset [expr {$arrival - $mean}]
  puts [format "  %-44s %7.1f ps, %+6.1f ps from the mean" $pin $arrival $offset]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin $pin
  }
}
figure clock_macro_balance [expr {abs($worst) <= $window}] \
  [format "%d macro clock pins, worst %+.1f ps from the flop mean (%s), limit %.0f ps" \
  [dict size $macros] $worst $worst_pin $window]

finish check_clock_tree
