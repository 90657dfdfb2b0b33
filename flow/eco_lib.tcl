# Procedures of flow/eco.tcl, also read by runs/scripts/eco_extract.tcl

# PARASITICS
# The rules hold one process corner, so one extraction serves both timing corners.
proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

proc slack_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set scene [sta::find_scene $corner]
      dict set figures $corner $side [list [ps [sta::worst_slack_scene $scene $side]] \
        [ps [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return $figures
}

proc report_slack {label figures} {
  dict for {corner sides} $figures {
    dict for {side values} $sides {
      puts [format "ECO %-6s %-5s %-3s worst %8s ps  total %10s ps" $label $corner $side {*}$values]
    }
  }
}

# CLOCK LEAVES
# Drivers of the clock nets that reach a register clock pin over a slew (ps) at the slow corner,
# the first of CORNERS, which reads higher than sign-off's TT limit.
proc clock_leaf_drivers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "ECO: clock pin [get_full_name $pin] has [llength $driver] drivers"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  puts "ECO clock: [llength $drivers] leaf drivers with a register clock pin over $limit ps"
  return $drivers
}

# Drivers of the nets with a pin over its Liberty slew limit, from report_check_types; every
# violation line must be read.
proc slew_violation_drivers {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers {}
  set lines 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr lines
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  if {$lines != [regexp -all {\(VIOLATED\)} $text]} {
    error "ECO: [regexp -all {\(VIOLATED\)} $text] slew violations, $lines read"
  }
  puts "ECO slew: $lines pins over the slew limit, [llength $drivers] drivers"
  return $drivers
}

proc clock_leaf_worst {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
