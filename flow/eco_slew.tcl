# SLEW ECO (trial: make eco-slew-trial)
# A last repair of data and clock slew, on the routed and filled database (5_3_fillcell.odb)
# before the Vt ECO (flow/eco.tcl), against the parasitics extracted from that database. In R20
# the edits routed clean, but the incremental route took their new nets five to six times their
# half-perimeter round the packed register file, and the result was worse on every figure
# (runs/r20_slew_eco.rst); it is not part of make signoff. Global route estimated the register file's long nets
# 1.2 to 1.6 times too low (runs/r13_data_slew.rst), so the repairs before detailed route left
# them over the limit; here they are seen as sign-off sees them.
#
# The extraction is read from the SPEF that flow/eco_extract.tcl wrote in a session of its own,
# because extract_parasitics drops the detailed router's wire patches from the database of the
# session it runs in. The edits follow the ECO sequence: fillers out, incremental global route
# started before the first edit, the edits, detailed placement with the unchanged cells locked,
# wires destroyed on every net whose pins changed or moved, incremental global route ended,
# detailed route, fill and supply connection. Nothing is extracted here; flow/eco_extract.tcl
# judges the result in a session of its own.
#
# Edits:
# - clock: a leaf driven by a buffer whose register clock pins read slower than
#   ECO_CLOCK_SLEW_PS at the slow corner is split in two by location (flow/clock_split.tcl), since
#   on R19's routed database the worst leaf read 89.2 ps and a buffer of twice the drive left
#   81.0 ps on the same wire: the slew is the wire's. Any other driver still over the figure takes
#   the next drive of its family, up to three steps, until its pins read under it on the same wire;
# - data: repair_design at ECO_SLEW_MARGIN percent under the Liberty limits.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] eco_lib.tcl]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell_eco.spef
}
set before [slack_figures]
report_slack before $before
set slew_pins [sta::max_slew_violation_count]
puts "ECO slew: $slew_pins pins over the slew limit before the edits"

# NOTHING TO REPAIR
# A miss is judged at the limits, as sign-off judges it, and repaired to the margin. With no pin
# over the slew limit and no register clock pin over ECO_CLOCK_SLEW_PS, the database is copied
# unchanged (as a file, since a database written here would carry the parasitics read above).
set clock_limit $::env(ECO_CLOCK_SLEW_PS)
set clock_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_limit} {
    incr clock_pins
  }
}
if {$slew_pins == 0 && $clock_pins == 0} {
  puts "ECO slew: no pin over the slew limits, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_5_slew.odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_5_slew.sdc
  exit
}

set cells_before [cell_footprints $block]
set nets_before [net_places $block]

# INCREMENTAL ROUTING
# The router is started before the first edit: its database callback marks the nets of every
# changed cell, and with no routing grid it crashes on the first one.
remove_fillers
if {![grt::have_routes]} {
  error "ECO slew: the routed database holds no global route guides"
}
global_route -start_incremental -allow_congestion
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK EDITS
# Drives in the order of each family's Liberty names; the DC clock gates are left out.
set ::drive_ladder {
  ICG {1 2 3 4 5}
  BUF {2 3 4 5 6f 8 10 12 12f 16f 24}
}

proc stronger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICG|BUF)x([0-9]+f?)_ASAP7_75t_(L|SL|R)$} $name -> family drive vt]} {
    return ""
  }
  set ladder [dict get $::drive_ladder $family]
  set index [lsearch -exact $ladder $drive]
  foreach next [lrange $ladder [expr {$index + 1}] end] {
    set master [[ord::get_db] findMaster ${family}x${next}_ASAP7_75t_$vt]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

proc worst_clock_pin_slew {cell} {
  set worst 0.0
  set pins [get_pins -of_objects [get_nets -of_objects \
    [get_pins -of_objects $cell -filter "direction==output"]] -filter "direction==input"]
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

source [file join [file dirname [info script]] clock_split.tcl]
set clock_splits [split_wide_clock_leaves $clock_limit 2 0]
set clock_drivers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    # Buffer-driven leaves over the figure were split above; their nets keep the extracted
    # parasitics of the whole leaf until they are routed again, so they are not judged here.
    if {[string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    dict set clock_drivers [[sta::sta_to_db_inst $cell] getName] $cell
  }
}
set clock_edits 0
dict for {name cell} $clock_drivers {
  set inst [$block findInst $name]
  set start [[$inst getMaster] getName]
  set slew [worst_clock_pin_slew $cell]
  for {set step 0} {$step < 3 && $slew > $clock_limit} {incr step} {
    set master [stronger_master $inst]
    if {$master eq "NULL" || $master eq ""} {
      break
    }
    $inst swapMaster $master
    set slew [worst_clock_pin_slew $cell]
    incr clock_edits
  }
  puts [format "ECO slew clock %s %s -> %s, worst clock pin %.1f ps" $name $start \
    [[$inst getMaster] getName] $slew]
}
puts "ECO slew: $clock_splits clock leaves split, $clock_edits clock drive steps on [dict size $clock_drivers]\
  other drivers"

# DATA EDITS
# Unchanged nets keep their extracted parasitics; the nets that repair splits are estimated from
# placement, which reads low, hence the margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0 -verbose
puts "ECO slew: [sta::max_slew_violation_count] pins over the slew limit after repair_design"

# WIRE-BOUND DATA NETS
# repair_design buffers a net by its Steiner estimate, which for the register file's detoured nets
# reads far below their routed length (R19: 320 um routed for 77 um of half-perimeter), so it
# leaves them over the limit: on R19's database, 49 pins of five nets, two scan-enable branches
# (BUFx24, 24 ps at the driver and up to 440 ps at the far gates) and three read-select and decode
# nets behind placement buffers (145 to 187 ps at the driver, up to 577 ps at the far pins). Each
# net still over the limit, if one buffer drives it, is split in two by location as a wide clock
# leaf is: its loads are cut across the longer side of their box, the far half moves to a copy of
# the buffer driven from the same input net, and each buffer stands at the centre of its half, so
# that both wires are short.
proc find_iterm {block name} {
  # The report prints names without the escapes that the database keeps on brackets inside a name
  regsub -all {([][])} [string map {\\ {}} $name] {\\\1} escaped
  foreach candidate [list $name [string map {\\ {}} $name] $escaped] {
    set slash [string last / $candidate]
    set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
    }
  }
  return "NULL"
}

proc slow_data_nets {block} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [find_iterm $block $name]
    if {$iterm eq "NULL"} {
      puts "ECO slew: $name over the slew limit is no instance pin, left"
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc split_data_net {block net index} {
  set driver ""
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [$iterm getInst]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $driver] != 1 || [llength $sinks] < 2 || [llength [$net getBTerms]] > 0
      || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
    puts "ECO slew: [$net getName] has no single buffer driver and two loads, left"
    return 0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set far [lrange $sinks $half end]

  set parent [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] eco_slew_buf_$index]
  set copy_net [odb::dbNet_create $block eco_slew_net_$index]
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {inst group} [list $driver $near $copy $far] {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  puts [format "ECO slew: %s (%s, %d loads over %.1f x %.1f um) split, %d loads to %s" \
    [$net getName] [[$driver getMaster] getName] [llength $sinks] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $far] [$copy getName]]
  return 1
}

set data_splits 0
foreach net [slow_data_nets $block] {
  incr data_splits [split_data_net $block $net $data_splits]
}
puts "ECO slew: $data_splits wire-bound data nets split"
puts "ECO slew: [sta::max_slew_violation_count] pins over the slew limit after the edits, new nets\
  without parasitics"
report_slack edits [slack_figures]

legalize_changed $block $cells_before
reroute_changed $block $nets_before "ECO slew"
route_and_fill 5_5_slew "ECO slew"

orfs_write_db $::env(RESULTS_DIR)/5_5_slew.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_slew.sdc
