# LIBRARIES
# One corner a session, since with both corners loaded the fast model takes the slow corner's
# clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set view_dir $::env(VIEW_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# The value of one scalar setup or hold margin of an input pin in a written model
proc replace_margin {text pin type edge value} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0 || $at > $end} {
    return ""
  }
  set at [string first "${edge}_constraint(scalar)" $text $at]
  set open [string first "values(\"" $text $at]
  set close [string first "\"" $text [expr {$open + 8}]]
  if {$at < 0 || $close > $end} {
    error "model: no $edge constraint in the $type arc of $pin"
  }
  return [string replace $text [expr {$open + 8}] [expr {$close - 1}] [format %.5f $value]]
}

# DESIGN
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
file mkdir $view_dir

# ABSTRACT AND NETLIST
if {$kind eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dalea_ifs_full.lef
  set stream [open $view_dir/dalea_ifs_full.lef]
  set text [read $stream]
  close $stream
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  proc um {value} {
    set text [format %.3f [expr {double($value) / $::units}]]
    return [regsub {\.?0+$} $text ""]
  }

  # SUPPLY PINS
  # The chip's M9 straps run on over the block's own M9 straps, same net and width. Each pin is
  # the middle 0.6 um of a 1.6 um strap, so that the pin with its 0.5 um spacing fills the strap
  # exactly: pdngen then carries a chip strap of the same net across it, where it cuts a strap at
  # a full-width pin and leaves the pin unjoined. The straps carry no via to the chip, so the
  # narrower pin loses no connection.
  set pin_width [expr {round(0.6 * $units)}]
  set columns {}
  foreach net {VDD VSS} {
    set port "      LAYER M9 ;\n"
    set listed {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend columns [list [$box xMin] [$box xMax]]
        lappend listed [format "        RECT  %s %s %s %s ;\n" [um [$box xMin]] [um [$box yMin]] \
          [um [$box xMax]] [um [$box yMax]]]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        append port [format "        RECT  %s %s %s %s ;\n" [um [expr {$middle - $pin_width / 2}]] \
          [um [$box yMin]] [um [expr {$middle + $pin_width / 2}]] [um [$box yMax]]]
      }
    }
    # The written pin must be exactly the block's M9 straps of the net, in some order.
    if {![regexp "\n  PIN $net\n.*?    PORT\n(.*?)    END\n  END $net\n" $text -> written]} {
      error "the abstract has no supply pin $net"
    }
    set found [lsort [regexp -all -inline {RECT[^;]*;} $written]]
    set expected [lsort [regexp -all -inline {RECT[^;]*;} [join $listed ""]]]
    if {![regexp {^      LAYER M9 ;\n(        RECT [^\n]*\n)+$} $written] || $found ne $expected} {
      error "the abstract's $net pin is not the block's M9 straps"
    }
    set text [string map [list $written $port] $text]
  }
  if {![llength $columns]} {
    error "no M9 supply strap in the block"
  }

  # M9 OBSTRUCTION
  # M9 is obstructed except within 1.2 um of each strap, since pdngen keeps a 1.6 um strap 1.0 um
  # from any obstruction and adds 0.04 um around it. The 1.6 um between a VSS and a VDD strap
  # stays open, where no M9 wire fits.
  set clearance [expr {round(1.2 * $units)}]
  set gaps {}
  set left [$die xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column x_min x_max
    if {$x_min - $clearance > $left} {
      lappend gaps [list $left [expr {$x_min - $clearance}]]
    }
    set left [expr {max($left, $x_max + $clearance)}]
  }
  if {$left < [$die xMax]} {
    lappend gaps [list $left [$die xMax]]
  }
  set obstruction "    LAYER M9 ;\n"
  foreach gap $gaps {
    append obstruction [format "     RECT  %s %s %s %s ;\n" [um [lindex $gap 0]] [um [$die yMin]] \
      [um [lindex $gap 1]] [um [$die yMax]]]
  }
  set whole [format "    LAYER M9 ;\n     RECT  0 0 %s %s ;\n" [um [$die xMax]] [um [$die yMax]]]
  if {[string first $whole $text] < 0} {
    error "the abstract has no whole-outline M9 obstruction to replace"
  }
  set stream [open $view_dir/dalea_ifs.lef w]
  puts -nonewline $stream [string map [list $whole $obstruction] $text]
  close $stream
  file delete $view_dir/dalea_ifs_full.lef
  puts "abstract: [llength $columns] M9 supply pins, M9 obstructed in [llength $gaps] rectangles"

  # Taps, fill and decaps have no model, so they are left out, as in the scan check's netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/dalea_ifs.v
  exit
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS and FF files hold the same values.
if {[info exists ::env(VIEW_EXTRACT)] && $::env(VIEW_EXTRACT)} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/dalea_ifs_$corner.spef
}
read_spef $view_dir/dalea_ifs_$corner.spef

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
set slew_file $::env(VIEW_WORK)/port_slews_$corner.tcl
if {$kind eq "model"} {
  # The model is written without a port driver, because the driver's delay would otherwise be
  # counted into every arc from the clock port. The driver's slew stays: each input port gets the
  # transition that the driver gave it in the functional SDC.
  set ::dalea_no_port_driver 1
}
read_sdc $::env(DALEA_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# The top adds its own uncertainty, so the model's arcs carry none.
if {$kind eq "model"} {
  source $slew_file
  set_clock_uncertainty 0 [all_clocks]
  write_sdc -no_timestamp $view_dir/dalea_ifs_model_$corner.sdc
  set stream [open $view_dir/dalea_ifs_model_$corner.sdc]
  set text [read $stream]
  close $stream
  if {[string first set_driving_cell $text] >= 0} {
    error "the SDC for the model sets a port driver"
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name dalea_ifs_$corner $view_dir/dalea_ifs_$corner.lib

  # write_timing_model sets the derates aside, so its setup and hold margins miss the 5% on the
  # data and clock paths inside. Each clocked input's margins are taken again from its derated
  # slack: with no uncertainty and the clock at the port at 0, a setup margin is the period less
  # the port's arrival and slack, and a hold margin is the arrival less the slack.
  set period [get_property [get_clocks clk] period]
  sta::worst_slack_cmd max
  set stream [open $view_dir/dalea_ifs_$corner.lib]
  set text [read $stream]
  close $stream
  set corrected 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} type {setup_rising hold_rising} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || ![regexp { clk [v^] } [$path tag]]} {
          puts "model: $name $edge $side not clocked ([expr {$path eq "NULL" ? "no path" : [$path tag]}])"
          continue
        }
        set slack [get_property $port slack_${side}_$edge]
        if {$slack eq "INF" || abs($slack) > 1e6} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        set margin [expr {$side eq "max" ? $period - $arrival - $slack : $arrival - $slack}]
        set changed [replace_margin $text $name $type $edge $margin]
        # Ports held by case analysis have no arc.
        if {$changed eq ""} {
          puts "model: $name has no $type arc"
          continue
        }
        set text $changed
        incr corrected
      }
    }
  }
  # The supply ports come out as signal inputs, which the netlist does not have.
  if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
    error "model: no nominal voltage"
  }
  foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    set pattern "pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    if {[string first $pattern $text] < 0} {
      error "model: no $net pin to turn into a supply pin"
    }
    set text [string map [list $pattern \
      "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"] $text]
    regsub {(nom_voltage\s*:\s*[\d.]+;\n)} $text "\\1  voltage_map ($net, $level);\n" text
  }

  set stream [open $view_dir/dalea_ifs_$corner.lib w]
  puts -nonewline $stream $text
  close $stream
  puts "model at $corner: $corrected input margins taken from derated slack"

  # HOLD MODEL
  # write_timing_model gives each output one clock-to-output table, from the late path, which is
  # up to 157 ps too late for hold at the top (R13). The hold model is the same text with each
  # output's delay tables taken from its early arrival, at every load of the table. Its output
  # transitions are still those of the late path.
  if {![regexp {index_1\("([^"]+)"\)} $text -> loads]} {
    error "model: no load index"
  }
  set loads [split [string map {" " ""} $loads] ,]
  # Delays are found afresh at every load, since an incremental update keeps a change below its
  # tolerance and leaves the small loads with one value.
  foreach load $loads {
    set_load -pin_load $load [all_outputs]
    sta::delays_invalid
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        if {$path eq "NULL" || ![regexp { clk \^ } [$path tag]]} {
          continue
        }
        lappend early($name,$edge) [format %.5f [sta::time_sta_ui [$path arrival]]]
      }
    }
  }
  regsub {^library \(dalea_ifs_[a-z]+\)} $text "library (dalea_ifs_${corner}_early)" early_text
  set replaced 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\")" $early_text]
    set end [string first "pin(" $early_text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $early_text]
    }
    set at [string first "timing_type : rising_edge;" $early_text $start]
    if {$start < 0 || $at < 0 || $at > $end} {
      continue
    }
    foreach edge {rise fall} {
      if {![info exists early($name,$edge)] || [llength $early($name,$edge)] != [llength $loads]} {
        error "model: no early clocked arrival at $name $edge"
      }
      set table [string first "cell_$edge\(" $early_text $at]
      set open [string first "values(\"" $early_text $table]
      set close [string first "\"" $early_text [expr {$open + 8}]]
      if {$table < 0 || $close > $end} {
        error "model: no cell_$edge table at $name"
      }
      set early_text [string replace $early_text [expr {$open + 8}] [expr {$close - 1}] \
        [join $early($name,$edge) ,]]
      incr replaced
    }
  }
  if {!$replaced} {
    error "model: no clock-to-output table for the hold model"
  }
  set stream [open $view_dir/dalea_ifs_${corner}_early.lib w]
  puts -nonewline $stream $early_text
  close $stream
  puts "hold model at $corner: $replaced clock-to-output tables from the early path"
  exit
}

# PORT SLEWS
if {$mode eq "func"} {
  file mkdir $::env(VIEW_WORK)
  set stream [open $slew_file w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      foreach side {max min} {
        puts $stream [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side \
          [get_property $port slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  close $stream
}

# MODE SDC
# The integrator's tools see no register inside the block, so each port delay is written as a
# number from the clock edge at the port instead of from the reference register: that register's
# early or late arrival is added to an input delay and taken from an output delay.
set reference [dict get [at_mean_arrival clk] -reference_pin]
sta::worst_slack_cmd max
set vertex [lindex [$reference vertices] 0]
foreach side {max min} {
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $reference]"
  }
  set arrival($side) [sta::time_sta_ui [$path arrival]]
}
puts [format "reference %s: clock arrival %.2f ps late, %.2f ps early" \
  [get_full_name $reference] $arrival(max) $arrival(min)]

set raw $view_dir/dalea_ifs_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set stream [open $raw]
set lines [split [read $stream] \n]
close $stream
file delete $raw

set resolved {}
set count 0
set pin_words [format { -reference_pin [get_pins {%s}]} [get_full_name $reference]]
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction delay rest]} {
    set at [string first $pin_words $rest]
    if {$at < 0 || ![regexp -- {-clock \[get_clocks \{clk\}\]} $rest] || [regexp -- {-clock_fall} $rest]
        || ![regexp -- {-(max|min) } $rest -> side]} {
      error "unexpected port delay: $line"
    }
    set rest [string replace $rest $at [expr {$at + [string length $pin_words] - 1}]]
    if {$direction eq "input"} {
      set delay [expr {$delay + $arrival($side)}]
    } else {
      set delay [expr {$delay - $arrival($side)}]
    }
    set line [format "set_%s_delay %.4f %s" $direction $delay $rest]
    incr count
  }
  if {[regexp {^\s*source } $line]} {
    error "the written SDC sources a file: $line"
  }
  lappend resolved $line
}
if {!$count} {
  error "no port delay in the $mode SDC"
}

set stream [open $view_dir/dalea_ifs_${mode}_$corner.sdc w]
puts $stream "# Generated by make views (flow/views.tcl) from constraints/$mode.sdc, on the routed block at $corner."
puts $stream "# Port delays count from the clock edge at the clk port. The reference register of the budgets,"
puts $stream "# [get_full_name $reference], sees the clock [format %.2f $arrival(max)] ps late and [format %.2f $arrival(min)] ps early."
puts $stream "set_units -time ps -capacitance fF"
puts $stream [join $resolved \n]
close $stream
puts "mode $mode at $corner: $count port delays resolved"
