# Hold buffers of one stage's database by the endpoint they serve, with the worst hold path to
# each endpoint. Run through ORFS:
#   make orfs-run RUN_SCRIPT=$PWD/runs/scripts/hold_census.tcl RUN_LOG_NAME_STEM=hold_census \
#     CENSUS_STAGE=4_cts CENSUS_OUT=build/hold_census.txt
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CENSUS_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# HOLD BUFFERS
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc unit_of {name} {
  return [lindex [split $name /] 0]
}

# Sink kind: the pin's role at the endpoint
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {_?\d+$} $pin "" base
    return "macro [$master getName] $base"
  }
  set cell [$master getName]
  if {[string match SDF* $cell]} {
    switch -- $pin {
      SI {return "scan input"}
      SE {return "scan enable"}
      D {return "register data"}
    }
  }
  if {[string match ICG* $cell]} {
    return "gate $pin"
  }
  return "other $cell/$pin"
}

proc source_kind {term} {
  if {$term eq "NULL"} {
    return "none"
  }
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  set inst [$term getInst]
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    return "register [unit_of [$inst getName]]"
  }
  if {[[$inst getMaster] isBlock]} {
    return "macro [$inst getName]"
  }
  return "logic [unit_of [$inst getName]]"
}

set hold_count 0
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_of $input_net]
  if {$driver ne "NULL" && [string match *dbITerm* $driver] && [is_hold [$driver getInst]]} {
    continue
  }
  lappend chains $inst
}

# Walk each chain from its head to the pins it ends on
set groups {}
set endpoints {}
foreach head $chains {
  set buffers 0
  set sinks {}
  set pending [list $head]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr buffers
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  set source [source_kind [driver_of [[$head findITerm A] getNet]]]
  set kinds {}
  set units {}
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      dict set kinds "output port" 1
      dict set units port 1
      lappend endpoints [list [$sink getName] $buffers]
    } else {
      dict set kinds [sink_kind $sink] 1
      dict set units [unit_of [[$sink getInst] getName]] 1
      lappend endpoints [list "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $buffers]
    }
  }
  set kind [join [lsort [dict keys $kinds]] " + "]
  set unit [join [lsort [dict keys $units]] " + "]
  if {[string match "port *" $source]} {
    set kind "from $source to $kind"
  }
  dict incr groups [list $unit $kind $source] $buffers
}

set out [open $::env(CENSUS_OUT) w]
puts $out "stage $stage: $hold_count hold buffers in [llength $chains] chains"
puts $out [format "%-8s  %-24s  %-40s  %s" buffers unit "endpoint kind" source]
set rows {}
dict for {key count} $groups {
  lappend rows [list $count {*}$key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count unit kind source
  puts $out [format "%-8d  %-24s  %-40s  %s" $count $unit $kind $source]
}

# WORST HOLD PATHS
# For every endpoint behind a hold buffer, the worst hold path over both corners: slack, the
# capture clock's arrival at the endpoint's register and the data arrival there, both counted from
# the clock edge at clk, and the path's startpoint.
puts $out ""
puts $out [format "%-70s  %7s  %8s  %8s  %8s  %s" endpoint buffers slack capture arrival start]
foreach endpoint $endpoints {
  lassign $endpoint name buffers
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    continue
  }
  set path_ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {![llength $path_ends]} {
    puts $out [format "%-70s  %7d  unconstrained" $name $buffers]
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  puts $out [format "%-70s  %7d  %8.1f  %8.1f  %8.1f  %s" $name $buffers $slack \
    $capture $arrival $start]
}
close $out
puts "hold census: $hold_count hold buffers, [llength $chains] chains, [llength $endpoints] endpoints"
