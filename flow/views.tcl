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

# The values of one output's clock-to-output delay table for a clock edge
proc replace_table {text pin edge loads values} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set at [string first "timing_type : rising_edge;" $text $start]
  if {$start < 0 || $at < 0 || $at > $end} {
    return ""
  }
  set table [string first "cell_$edge\(" $text $at]
  set open [string first "values(\"" $text $table]
  set close [string first "\"" $text [expr {$open + 8}]]
  if {$table < 0 || $close > $end} {
    error "model: no cell_$edge table at $pin"
  }
  if {![regexp {index_1\("([^"]+)"\)} [string range $text $table $open] -> index]
      || [split [string map {" " ""} $index] ,] ne $loads} {
    error "model: the cell_$edge table at $pin has other loads"
  }
  return [string replace $text [expr {$open + 8}] [expr {$close - 1}] [join $values ,]]
}

# The delay of the SDC's driver at an input port, as the top adds it at the model's pin: the
# arrival at the nearest load of the port's net less the arrival at the port
proc driver_delay {name edge side} {
  set port [sta::find_pin $name]
  set start [sta::vertex_worst_arrival_path_rf [lindex [$port vertices] 0] $edge $side]
  set delays {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] $edge $side]
    if {$start ne "NULL" && $path ne "NULL"} {
      lappend delays [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$start arrival]]}]
    }
  }
  $pins finish
  if {![llength $delays]} {
    error "model: no arrival at the loads of $name"
  }
  return [tcl::mathfunc::min {*}$delays]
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
  set stream [open $view_dir/dalea_ifs_$corner.lib]
  set text [read $stream]
  close $stream

  # DRIVEN TIMING
  # The model's margins and clock-to-output tables are timed again with the SDC's driver on every
  # input, as the routed block is signed off, and the driver's own delay at each port is taken out,
  # since the top adds it at the pin. From the ideal ramp that the model is written with, the clk
  # net took 3.6 to 11.5 ps of wire delay and reached the tree's first buffers with a 74 to 99 ps
  # edge instead of 64 to 76 ps, which put the model's clock insertion about 6 ps behind the routed
  # tree at SS (R13).
  unset ::dalea_no_port_driver
  read_sdc $::env(DALEA_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  set period [get_property [get_clocks clk] period]

  if {![regexp {index_1\("([^"]+)"\)} $text -> loads]} {
    error "model: no load index"
  }
  set loads [split [string map {" " ""} $loads] ,]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\")" $text]
    set pattern {^pin\("[^"]+"\) \{\s*direction : output;\s*capacitance : ([\d.]+);}
    if {$start < 0 || ![regexp $pattern [string range $text $start end] -> own($name)]} {
      error "model: no capacitance at output $name"
    }
  }

  # The table's load is the net's total, so an output's own capacitance in the model is taken off
  # the load set at its port. OpenSTA keeps a net's reduced parasitics from the first delay
  # calculation after read_spef, so set_load alone did not move an output below the SDC's load
  # (write_timing_model's own table at res_valid read 14 ps above its arrival at SS, R13). The SPEF
  # is read again at every load.
  set corrected 0
  foreach load $loads {
    foreach port [all_outputs] {
      set_load -pin_load [expr {max(0.0, $load - $own([get_full_name $port]))}] $port
    }
    read_spef $view_dir/dalea_ifs_$corner.spef
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min

    # With no uncertainty, a setup margin is the period and the clock's early arrival at the first
    # load of clk, less the port's arrival at its own first load and its slack. A hold margin is the
    # port's early arrival less the clock's late arrival and the slack.
    if {$load eq [lindex $loads 0]} {
      foreach side {max min} {
        set clock_drive($side) [driver_delay clk rise $side]
      }
      puts [format "model at %s: driver delay at clk %.2f ps late, %.2f ps early" $corner \
        $clock_drive(max) $clock_drive(min)]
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
            # Ports held by case analysis have no arc.
            if {[replace_margin $text $name $type $edge 0] eq ""} {
              puts "model: $name has no $type arc"
              continue
            }
            set arrival [expr {[sta::time_sta_ui [$path arrival]] + \
              [driver_delay $name $edge $side]}]
            if {$side eq "max"} {
              set margin [expr {$period - $arrival + $clock_drive(min) - $slack}]
            } else {
              set margin [expr {$arrival - $clock_drive(max) - $slack}]
            }
            set text [replace_margin $text $name $type $edge $margin]
            incr corrected
          }
        }
      }
    }

    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if {$path eq "NULL" || ![regexp { clk \^ } [$path tag]]} {
            continue
          }
          lappend arrivals($name,$edge,$side) [expr {$load < $own($name) ? "" :
            [sta::time_sta_ui [$path arrival]] - $clock_drive($side)}]
        }
      }
    }
  }
  puts "model at $corner: $corrected input margins from the driven block"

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

  # LATE AND EARLY MODELS
  # The late model takes each output's late arrivals, the early (hold) model its early ones. Loads
  # below the output's own capacitance cannot occur at the top; they are extended in a line from the
  # two smallest loads that can. Both keep write_timing_model's output transitions.
  regsub {^library \(dalea_ifs_[a-z]+\)} $text "library (dalea_ifs_${corner}_early)" early_text
  set replaced 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        if {![info exists arrivals($name,$edge,$side)]} {
          if {[replace_table $text $name $edge $loads {}] ne ""} {
            error "model: no clocked arrival at $name $edge $side"
          }
          continue
        }
        set values $arrivals($name,$edge,$side)
        if {[llength $values] != [llength $loads]} {
          error "model: no clocked arrival at $name $edge $side at every load"
        }
        set first [lsearch -not -exact $values ""]
        if {$first < 0 || $first + 1 >= [llength $loads]} {
          error "model: too few loads above the capacitance of $name"
        }
        set slope [expr {([lindex $values $first+1] - [lindex $values $first]) /
          ([lindex $loads $first+1] - [lindex $loads $first])}]
        set table {}
        foreach load $loads value $values {
          if {$value eq ""} {
            set value [expr {[lindex $values $first] + $slope * ($load - [lindex $loads $first])}]
          }
          lappend table [format %.5f $value]
        }
        if {$side eq "max"} {
          set changed [replace_table $text $name $edge $loads $table]
        } else {
          set changed [replace_table $early_text $name $edge $loads $table]
        }
        if {$changed eq ""} {
          continue
        }
        if {$side eq "max"} {
          set text $changed
        } else {
          set early_text $changed
        }
        incr replaced
      }
    }
  }
  if {!$replaced} {
    error "model: no clock-to-output table replaced"
  }

  set stream [open $view_dir/dalea_ifs_$corner.lib w]
  puts -nonewline $stream $text
  close $stream
  set stream [open $view_dir/dalea_ifs_${corner}_early.lib w]
  puts -nonewline $stream $early_text
  close $stream
  puts "model at $corner: $replaced late and early clock-to-output tables from the driven block"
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
