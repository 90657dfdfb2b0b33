source [file join [file dirname [info script]] own_checks.tcl]
read_pending $::env(CHECK_PENDING)
set corners {ss ff}

if {[catch {
  read_corner_libraries $::env(FLOW_HOME)/platforms/asap7 $corners
  read_design $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SPEF) $corners
} message]} {
  lappend ::failures "cannot load the design: $message"
  finish check_regfile_timing
}
if {[clock_tree_built]} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated through the built tree"
} else {
  puts "ideal clocks, no tree in the database"
}

proc data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
  }
  return $pins
}

proc worst_slack {pins corner delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# ENDPOINTS
# A read ends at the port's data registers and at the enable of their clock gate. A write ends at
# the tile entries and their gates. The three write ports meet in one AND-OR at every entry, so
# they are timed together.
set groups {}
foreach port {r0 r1 r2 r3} {
  dict set groups regfile_read_$port [concat [data_pins u_regfile/${port}_data*] \
    [get_pins -quiet u_regfile/u_gate_$port/u_cell/ENA]]
}
dict set groups regfile_write [concat [data_pins u_regfile/g_tile*] [get_pins -quiet u_regfile/g_tile*u_gate/u_cell*/ENA]]

# SLACK
dict for {key pins} $groups {
  if {[llength $pins] < 2} {
    lappend ::failures "$key: [llength $pins] endpoints found"
    continue
  }
  set figures {}
  set worst ""
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      set found [worst_slack $pins $corner $delay]
      if {$found eq ""} {
        lappend ::failures "$key: no $check path at $corner into [llength $pins] endpoints"
        continue
      }
      lassign $found slack start
      lappend figures "$check $corner [format %.1f $slack]"
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_start $start
      }
    }
  }
  if {$worst eq ""} {
    continue
  }
  figure $key [expr {$worst >= 0}] "[llength $pins] endpoints, slack ps [join $figures {, }], worst from $worst_start"
}

finish check_regfile_timing
