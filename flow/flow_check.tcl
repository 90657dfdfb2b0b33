set failures {}
set database $::env(RESULTS_DIR)/$::env(FLOW_CHECK_ODB)
set sdc $::env(FLOW_CHECK_SDC)

# EMPTY QUERIES
# Every object query is wrapped before the SDC is read, so a name that matches nothing is caught
# even where the tool only warns.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::flow_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::flow_check_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::failures "QUERY $args matches nothing"
    }
    return $found
  }]
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Checking $database against [file tail $sdc]"

# CONSTRAINED ENDPOINTS
# A port or endpoint that check_setup lists still counts as constrained when a set_max_delay
# times a path through it, as on the asynchronous reset.
proc bounded {object} {
  sta::redirect_string_begin
  set port [::flow_check_get_ports -quiet $object]
  if {[llength $port]} {
    report_checks -from $port -format end
  } else {
    report_checks -to [::flow_check_get_pins $object] -format end
  }
  return [string match -nocase *slack* [sta::redirect_string_end]]
}

set report $::env(OBJECTS_DIR)/flow_check_[file rootname [file tail $sdc]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $report
if {[env_var_exists_and_non_empty FLOW_CHECK_SKIP_ENDPOINTS]} {
  puts "Endpoints not checked with [file tail $sdc]: $::env(FLOW_CHECK_SKIP_ENDPOINTS)"
} else {
  set stream [open $report]
  set warning ""
  foreach line [split [read $stream] \n] {
    if {[string match Warning* $line] || [string match Error* $line]} {
      set warning $line
    } elseif {[string trim $line] ne "" && ![bounded [string trim $line]]} {
      lappend failures "check_setup: $warning [string trim $line]"
    }
  }
  close $stream
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "$name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

# M8 and M9 carry no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(OBJECTS_DIR)/flow_check_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow-check: [llength $failures] failures with [file tail $sdc]"
  exit 1
}
puts "flow-check: clean with [file tail $sdc]"
