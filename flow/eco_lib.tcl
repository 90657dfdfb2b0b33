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

# BUFFER EDITS
# An edit that adds a buffer is written to the edits file as one eco_buffer line and made by the
# same procedure in the selection session (flow/eco.tcl) and on the routed database
# (flow/eco_apply.tcl), so that both sessions give the new cells and nets the same names. Pins are
# named as the timer prints them; the new net is marked as a clock net where it carries one.
proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "ECO: no single pin named $name"
  }
  return $pin
}

proc eco_buffer {cell pin_names x y buffer_name net_name clock} {
  set pins {}
  foreach name $pin_names {
    lappend pins [eco_pin $name]
  }
  set net [get_nets -of_objects [lindex $pins 0]]
  foreach pin $pins {
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $net]} {
      error "ECO: the loads of $buffer_name are not on one net"
    }
  }
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name $buffer_name -net_name $net_name
  if {$clock} {
    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
  }
}

# The edit is made and written to the edits file (the channel in ::eco_edits).
proc eco_buffer_edit {cell pin_names x y buffer_name net_name clock} {
  puts $::eco_edits [list eco_buffer $cell $pin_names [format %.3f $x] [format %.3f $y] \
    $buffer_name $net_name $clock]
  eco_buffer $cell $pin_names [format %.3f $x] [format %.3f $y] $buffer_name $net_name $clock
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
# Cells that kept their footprint and place are locked, so that only new cells move.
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
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "ECO: placement of the new cells with the others locked failed: $message"
  }
  check_placement -verbose
}

# TOUCHED NETS
# Wires are destroyed on every net whose pins changed or moved, and the incremental global route
# is ended, which routes those nets on the guides of the rest. Their names go to names_file where
# one is given (flow/eco_clock.tcl judges the clock pins on them).
proc reroute_changed {block nets_before label {names_file ""}} {
  set touched {}
  foreach {name pins} [net_places $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
  puts "$label: [llength $touched] nets changed and freed of their wires: [lsort $touched]"
  if {$names_file ne ""} {
    write_net_names $names_file $touched
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_[string map {" " _} [string tolower $label]].rpt
  return [llength $touched]
}

# DETAILED ROUTE AND FILL
# The arguments of the flow's detailed route. Any router violation or unrouted net stops the
# stage. The router can stop with DRT-1231 on a pin of an untouched cell that a new neighbour left
# without an access point (`signoff help closing`): the database is therefore written just before
# the route (<stem>_unrouted.odb), and flow/eco_route.tcl routes that again in a session of its
# own with the named pins' nets freed too.
proc route_args {} {
  set route_args {-verbose 1}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

proc detail_route_and_fill {stem label} {
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete -force $drc_report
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

# The detailed placer's grid, which insert_buffer needs to legalise a new buffer, with every cell
# locked so that nothing moves.
proc placement_grid {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets with a load pin over its Liberty slew limit, from report_check_types; every violation line
# must be read.
proc slew_violation_nets {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set nets [dict create]
  set lines 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr lines
    set pin [eco_pin $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  if {$lines != [regexp -all {\(VIOLATED\)} $text]} {
    error "ECO: [regexp -all {\(VIOLATED\)} $text] slew violations, $lines read"
  }
  puts "ECO slew: $lines pins over the slew limit on [dict size $nets] nets after the swaps"
  return [dict values $nets]
}

# The farther half of a net's loads from its driver, by Manhattan distance, and the point halfway
# between the driver and their centroid (um); no loads where the net has fewer than two.
proc slew_split {net} {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $driver] != 1 || [llength $loads] < 2} {
    return [list {} 0 0]
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
  set distances {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    lappend distances [list [get_full_name $pin] [expr {abs($px - $dx) + abs($py - $dy)}] $px $py]
  }
  set distances [lsort -integer -decreasing -index 1 $distances]
  set far [lrange $distances 0 [expr {[llength $distances] / 2 - 1}]]
  set x 0
  set y 0
  set names {}
  foreach item $far {
    lassign $item name distance px py
    lappend names $name
    incr x $px
    incr y $py
  }
  set x [expr {($dx + $x / [llength $far]) / 2}]
  set y [expr {($dy + $y / [llength $far]) / 2}]
  return [list $names [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CLOCK PINS ON THE ROUTED RESULT
# Each register clock pin's slew at the slow corner (slew_max, as clock_leaf_drivers reads it), by
# pin name, written before the ECO's edits (flow/eco.tcl) and judged on each routed result that
# the ECO makes (flow/eco_clock.tcl).
proc clock_pin_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set slews [get_full_name $pin] [get_property $pin slew_max]
  }
  return $slews
}

proc write_clock_pin_slews {path} {
  set stream [open $path w]
  puts $stream "# Generated by flow/eco_lib.tcl: register clock pin and slew (ps) at the slow corner"
  dict for {name slew} [clock_pin_slews] {
    puts $stream [list $name $slew]
  }
  close $stream
}

proc read_clock_pin_slews {path} {
  set stream [open $path]
  set slews [dict create]
  foreach line [split [read $stream] \n] {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "ECO clock: unreadable line in $path: $line"
    }
    dict set slews {*}$line
  }
  close $stream
  if {[dict size $slews] == 0} {
    error "ECO clock: no register clock pin in $path"
  }
  return $slews
}

# Names of the nets that an ECO session freed of their wires and routed again, one a line; the
# file is written even where there are none.
proc write_net_names {path names} {
  set stream [open $path w]
  puts $stream "# Generated by flow/eco_lib.tcl: nets routed again by an ECO session"
  foreach name $names {
    puts $stream [list $name]
  }
  close $stream
}

proc read_net_names {paths} {
  set names [dict create]
  foreach path $paths {
    set stream [open $path]
    foreach line [split [read $stream] \n] {
      if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
        dict set names [lindex $line 0] 1
      }
    }
    close $stream
  }
  return $names
}

# Register clock pins over LIMIT ps at the slow corner that the ECO is answerable for: those on a
# net that it routed again, whose wire is new, and those that read more than 1 ps over their
# figure from before the ECO. A pin over LIMIT that the ECO left as it was is listed and kept,
# since flow/eco.tcl has judged it already. Returns a dict from each such pin's net (database
# name) to its pins.
proc clock_pins_over {before changed limit} {
  set over [dict create]
  set count 0
  set worst 0.0
  set worst_name ""
  set above 0
  foreach pin [all_registers -clock_pins] {
    incr count
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
    if {$slew <= $limit} {
      continue
    }
    incr above
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    if {![dict exists $changed $net] && $was ne "" && $slew <= $was + 1.0} {
      puts [format "ECO clock pin kept: %s %.1f ps, %.1f ps before the ECO, on a net it did not route" \
        $name $slew $was]
      continue
    }
    puts [format "ECO clock pin over: %s %.1f ps (%s before the ECO) on %s%s" $name $slew \
      [expr {$was eq "" ? "none" : [format "%.1f ps" $was]}] $net \
      [expr {[dict exists $changed $net] ? ", routed again by the ECO" : ""}]]
    dict lappend over $net $name
  }
  if {$count == 0} {
    error "ECO clock: no register clock pin found"
  }
  puts [format "ECO clock pins: %d register clock pins, worst %.1f ps (%s) at the slow corner, %d over\
    %s ps, %d of them the ECO's on %d nets" $count $worst $worst_name $above $limit \
    [llength [concat {*}[dict values $over]]] [dict size $over]]
  return $over
}

# Centre of an instance pin's shapes (dbu), where a macro's pin lies far from its origin.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return [[$iterm getInst] getLocation]
  }
  return [list $x $y]
}

# A second driver for part of a leaf net: the same master as the net's driver, each input on the
# driver's input net, so that the loads it takes keep the same number of levels from the clock
# gate or branch. It takes the pins over the limit and every load nearer their centroid than the
# driver; where that is every load, the farther half from the driver. It stands at the centroid of
# its loads' pins. Returns the driver's name, the loads as {instance pin} pairs, and the place
# (um); an empty list where the net has a single load.
proc clock_leaf_clone {net_name pin_names} {
  set block [ord::get_db_block]
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    error "ECO clock: no net $net_name"
  }
  set driver "NULL"
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2} {
    return {}
  }
  lassign [iterm_xy $driver] dx dy
  set fx 0
  set fy 0
  set failing {}
  foreach name $pin_names {
    set iterm [sta::sta_to_db_pin [eco_pin $name]]
    lassign [iterm_xy $iterm] px py
    incr fx $px
    incr fy $py
    dict set failing [$iterm getId] 1
  }
  set fx [expr {$fx / [llength $pin_names]}]
  set fy [expr {$fy / [llength $pin_names]}]
  set far {}
  set places {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] px py
    set to_driver [expr {abs($px - $dx) + abs($py - $dy)}]
    lappend places [list $iterm $to_driver $px $py]
    if {[dict exists $failing [$iterm getId]] || abs($px - $fx) + abs($py - $fy) < $to_driver} {
      lappend far [list $iterm $to_driver $px $py]
    }
  }
  if {[llength $far] == [llength $loads]} {
    set places [lsort -integer -decreasing -index 1 $places]
    set far [lrange $places 0 [expr {([llength $places] + 1) / 2 - 1}]]
  }
  set x 0
  set y 0
  set pairs {}
  foreach item $far {
    lassign $item iterm to_driver px py
    lappend pairs [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    incr x $px
    incr y $py
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $far]}]]
  return [list [[$driver getInst] getName] $pairs $x $y]
}

# The edit of clock_leaf_clone on the database, written as one eco_clone line and made by
# flow/eco_clock_apply.tcl.
proc eco_clone {driver_name loads x y name net_name} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    error "ECO clock: no instance $driver_name"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set outputs 0
  foreach iterm [$driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm $pin] connect $net
      incr outputs
    }
  }
  if {$outputs != 1} {
    error "ECO clock: $driver_name has $outputs outputs"
  }
  foreach load $loads {
    lassign $load inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "ECO clock: no pin $pin on $inst_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $copy setPlacementStatus PLACED
  puts [format "ECO clock: %s (%s) beside %s takes %d loads, at (%.1f, %.1f) um" $name \
    [[$driver getMaster] getName] $driver_name [llength $loads] $x $y]
}
