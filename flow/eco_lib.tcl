# Procedures shared by the ECO stages after detailed route (flow/eco.tcl, flow/eco_slew.tcl and
# flow/eco_extract.tcl).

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

# PLACES
# A cell whose master changes only in Vt keeps its footprint and pins, so the Vt is left out of
# the footprint, and its nets keep their wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} name
  return $name
}

proc net_places {block} {
  set places {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# A cell's footprint and place, so that a cell that an edit moved counts as changed
proc cell_place {inst} {
  return [list [footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_footprints {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_place $inst]
  }
  return $cells
}

# PLACEMENT
# Cells that kept their footprint and place are locked, so that only new, resized and moved cells
# move.
proc legalize_changed {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Where a grown cell finds no room among locked neighbours (DPL-0036), the neighbours are freed
  # and placed again; those that move count as changed, and their nets are routed again.
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "ECO placement with the unchanged cells locked failed ($message); placed again with\
      them free"
    detailed_placement
  }
  check_placement -verbose
}

# TOUCHED NETS
# Wires are destroyed on every net whose pins changed or moved (the incremental router may already
# have taken them off the nets it routed again), and the incremental global route is ended.
proc reroute_changed {block nets_before label} {
  set touched 0
  set removed 0
  dict for {name pins} [net_places $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
      continue
    }
    incr touched
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr unrouted
    }
  }
  puts "$label: $touched nets changed, wires removed from $removed of them, $unrouted nets to route"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_[string map {" " _} [string tolower $label]].rpt
}

# DETAILED ROUTE AND FILL
# However few nets changed, the router takes pin access for every cell and a first pass over the
# whole block. On R13 that was 17 minutes of pin access and 38 GB at a fifth of the pass, with
# four threads (runs/r13_eco_trials.rst). Any router violation or unrouted net stops the stage.
#
# The router can stop with DRT-1231 on a pin of an untouched cell that a new or grown neighbour
# left without an access point. The database is therefore written just before the detailed route
# (<stem>_unrouted.odb), and on DRT-1231 the stage fails; flow/eco_route.tcl then destroys the
# wires of the named pins' nets on that database and routes it in a session of its own. A second
# detailed_route in the session that stopped reads the stopped route's state: on R20 it stalled at
# 11,192 violations (shorts on every layer) that no later iteration touched.
proc route_args {} {
  set route_args {-verbose 1}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

proc route_and_fill {stem label} {
  orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
  detail_route_and_fill $stem $label
}

proc detail_route_and_fill {stem label} {
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_$stem.log \
        {*}[route_args]} message]} {
    if {[string first DRT-1231 $message] >= 0} {
      error "$label: detailed route stopped on a pin without access point (DRT-1231); route\
        ${stem}_unrouted.odb again with flow/eco_route.tcl"
    }
    error $message
  }
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
    close $report
  }
  if {$violations > 0 || ![design_is_routed]} {
    error "$label: $violations router violations after detailed route, see $drc_report"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Nets of the pins that DRT-1231 named in the given logs. The router prints the database's
# name, whose brackets may carry escapes of their own.
proc no_access_nets {block logs} {
  set nets {}
  foreach path $logs {
    set log [open $path]
    set text [read $log]
    close $log
    foreach line [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]] {
      regexp {^Pin (\S+) does not have access point} $line -> name
      set iterm "NULL"
      foreach candidate [list $name [string map {\\ {}} $name]] {
        set slash [string last / $candidate]
        set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
          break
        }
      }
      if {$iterm eq "NULL"} {
        error "no instance pin for the pin $name without access point"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return [dict values $nets]
}
