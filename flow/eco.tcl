source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# ROUTING SETTINGS
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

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

extract_and_read $::env(RESULTS_DIR)/5_4_eco_input.spef
set before [slack_figures]
report_slack before $before

proc total_slack {side} {
  set total 0.0
  foreach corner $::env(CORNERS) {
    set total [expr {$total + [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
  }
  return $total
}

proc worst_slack {side} {
  set worst 1.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return [sta::time_sta_ui $worst]
}

# NOTHING TO REPAIR
# The input files are copied, since a database written here also carries the extracted RC
# network (about 60 MB).
# A miss is judged at zero, as sign-off judges it, and repaired to the margins. A repair only to
# gain margin would cost a second detailed route of the whole block (runs/r13_eco_trials.rst).
if {[worst_slack max] >= 0 && [worst_slack min] >= 0} {
  puts "ECO: no setup or hold miss at any corner, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# PLACES BEFORE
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

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}
set nets_before [net_places $block]

# VT ONLY
# With ECO_EDITS = vt, the only edits are LVT cells on late paths swapped for their SLVT twins,
# which have the same footprint and pins, so every wire stays and no routing follows. Hold misses
# are reported and left. The detailed route after other edits ended R15's ECO at 3.6 million
# violations and a connectivity break (runs/r15_registered_enables.rst).
set ::eco_vt_only [env_var_equals ECO_EDITS vt]
if {$::eco_vt_only} {
  set_dont_use $::env(DONT_USE_CELLS)
  set eco_setup_edits 1
  source [file join [file dirname [info script]] eco_edits.tcl]
  set after [slack_figures]
  report_slack before $before
  report_slack after $after
  dict for {corner sides} $after {
    dict for {side values} $sides {
      set worst [lindex $values 0]
      set worst_before [lindex [dict get $before $corner $side] 0]
      if {$worst < 0 && $worst < $worst_before} {
        error "ECO: $corner $side slack $worst ps, $worst_before ps before the ECO"
      }
    }
  }
  # The swaps are applied to the routed database in a session of its own (flow/eco_apply.tcl),
  # because extract_parasitics drops the wire patches of the detailed route, and R16's database
  # written here lost them (35,895 routing and 23,302 DRC markers at sign-off).
  close $edits
  exit
}

# INCREMENTAL ROUTING
# The routes come from the guides kept in the database. The router must be started before the
# first edit: its database callback marks the nets of every changed cell, and with no routing
# grid it crashes on the first one (signal 11 in grt::GlobalRouter::addDirtyNet).
remove_fillers
if {![grt::have_routes]} {
  error "ECO: the routed database holds no global route guides"
}
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)

# EDITS
# With ECO_EDITS = repair, repair_timing makes the edits and the explicit hold chains take what
# it leaves.
set eco_setup_edits [env_var_equals ECO_EDITS explicit]
if {!$eco_setup_edits} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}
source [file join [file dirname [info script]] eco_edits.tcl]

# PLACEMENT
# Cells that kept their footprint are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# The incremental router may already have taken the wires off the nets it routed again.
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
puts "ECO: $touched nets changed, wires removed from $removed of them, $unrouted nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE AND FILL
# However few nets changed, the router takes pin access for every cell and a first pass over the
# whole block. On R13 that was 17 minutes of pin access and 38 GB at a fifth of the pass, with
# four threads (runs/r13_eco_trials.rst).
set route_args {-verbose 1}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$route_args
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
if {$violations > 0 || ![design_is_routed]} {
  error "ECO: $violations router violations after detailed route, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the wire patches.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unchecked.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_unchecked.sdc

# SLACK AFTER
# The stage fails where it left a missed figure worse than it found it.
extract_and_read $::env(RESULTS_DIR)/5_4_eco.spef
set after [slack_figures]
report_slack before $before
report_slack after $after
dict for {corner sides} $after {
  dict for {side values} $sides {
    set worst [lindex $values 0]
    set worst_before [lindex [dict get $before $corner $side] 0]
    if {$worst < 0 && $worst < $worst_before} {
      error "ECO: $corner $side slack $worst ps, $worst_before ps before the ECO"
    }
  }
}

file rename -force $::env(RESULTS_DIR)/5_4_eco_unchecked.odb $::env(RESULTS_DIR)/5_4_eco.odb
file rename -force $::env(RESULTS_DIR)/5_4_eco_unchecked.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
