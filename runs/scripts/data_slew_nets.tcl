# PIN LIST
# Pins come from a sign-off max_slew.rpt, so the list is read before the design.
set pins {}
set report [open $::env(DATA_SLEW_PINS) r]
while { [gets $report line] >= 0 } {
  if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    if { [lsearch -exact $pins $name] < 0 } {
      lappend pins $name
    }
  }
}
close $report
if { [llength $pins] == 0 } {
  error "no violated pins in $::env(DATA_SLEW_PINS)"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATA_SLEW_ODB) $::env(DATA_SLEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A named SPEF is read for the slow corner only; without one the global-route estimate is
# used, as repair_design saw it at global route.
if { [info exists ::env(DATA_SLEW_SPEF)] && $::env(DATA_SLEW_SPEF) != "" } {
  read_spef -corner slow $::env(DATA_SLEW_SPEF)
  set parasitics spef
} else {
  if { ![grt::have_routes] } {
    read_guides $::env(RESULTS_DIR)/route.guide
  }
  estimate_parasitics -global_routing
  set parasitics global_route
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene [sta::find_scene slow]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Walk back through buffers and inverters to the first logic cell, register or port.
proc source_of { net } {
  for { set step 0 } { $step < 12 } { incr step } {
    set name [$net getName]
    set driver [driver_iterm $net]
    if { $driver == "" } {
      return "port:$name"
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if { ![regexp {^(BUF|INV|HB)} $cell] } {
      if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell] } {
        return "flop:[[$driver getInst] getName]"
      }
      return "$cell:[[$driver getInst] getName]"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "" } {
      return "$cell:[[$driver getInst] getName]"
    }
    set net $input
  }
  return "deep:[$net getName]"
}

proc input_nets { inst } {
  set names {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend names "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  return [join $names ,]
}

# WIRE LENGTH
# Routed length of the odb wires, global-route length where there are no wires yet.
set nets {}
foreach name $pins {
  lappend nets [get_nets -of_objects [get_pins $name]]
}
set length_file $::env(DATA_SLEW_OUT).length.csv
if { [grt::have_detailed_route $block] } {
  report_wire_length -net $nets -detailed_route -file $length_file
} else {
  report_wire_length -net $nets -global_route -file $length_file
}
set lengths [dict create]
set report [open $length_file r]
while { [gets $report line] >= 0 } {
  if { [regexp {^\S+:\s+(\S+)\s+([0-9.]+)\s+} $line -> net_name length] } {
    dict set lengths $net_name $length
  }
}
close $report

proc wire_length { name } {
  if { ![dict exists $::lengths $name] } {
    error "no wire length for $name in $::length_file"
  }
  return [dict get $::lengths $name]
}

# The other input of the AND term in an AO cell (A1 for A2, B2 for B1) names the data or
# storage bit that the select or write enable gates.
proc partner_source { iterm } {
  set pin_name [[$iterm getMTerm] getName]
  if { ![regexp {^([A-C])([12])$} $pin_name -> group index] } {
    return "-"
  }
  set other [$iterm getInst]
  set partner [$other findITerm $group[expr { 3 - $index }]]
  if { $partner == "NULL" || [$partner getNet] == "NULL" } {
    return "-"
  }
  return [source_of [$partner getNet]]
}

# PER PIN
set out [open $::env(DATA_SLEW_OUT) w]
puts $out [join {pin slew_ps driver_slew_ps net driver driver_cell fanout wire_um hpwl_um wire_ff
  pin_ff load_cell driver_inputs driver_source partner_source} "\t"]
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set net_name [$net getName]
  set driver [driver_iterm $net]
  set driver_inst [$driver getInst]
  set driver_cell [[$driver_inst getMaster] getName]

  set fanout 0
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      incr fanout
    }
    set box [$load getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu }]

  set length [wire_length $net_name]

  set sta_net [get_nets -of_objects $pin]
  set wire_cap [expr { [$sta_net wire_capacitance $scene max] * 1e15 }]
  set pin_cap [expr { [$sta_net pin_capacitance $scene max] * 1e15 }]

  set driver_slew [get_property [get_pins -of_objects $sta_net -filter "direction==output"] slew_max]

  puts $out [join [list $name [format %.1f $slew] [format %.1f $driver_slew] $net_name \
    [$driver_inst getName]/[[$driver getMTerm] getName] $driver_cell $fanout \
    $length [format %.1f $hpwl] [format %.2f $wire_cap] [format %.2f $pin_cap] \
    [[[$iterm getInst] getMaster] getName] [input_nets $driver_inst] [source_of $net] [partner_source $iterm]] "\t"]
}
close $out
puts "DATA_SLEW [llength $pins] pins with $parasitics parasitics written to $::env(DATA_SLEW_OUT)"
