# IR TRIAL
# Rebuilds the power grid of a stage database (IR_TRIAL_STAGE, 6_final by default) from the grid
# script in IR_TRIAL_PDN and reports the supply voltage at each macro and the lowest at a standard
# cell, before and after. Signal wires are left as they are, so the database is not written back. The input activity is the
# flow's default guess, not the sign-off workload, so only the comparison between two grids means
# anything; the sign-off command's ir check is the measure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_TRIAL_STAGE).odb $::env(IR_TRIAL_STAGE).sdc
source $::env(PRE_FINAL_REPORT_TCL)
set_power_activity -input -activity 0.2
set ::block [ord::get_db_block]
set ::macros {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macros [$inst getName]
  }
}

proc supply_report {tag} {
  set file $::env(IR_TRIAL_DIR)/$tag.csv
  analyze_power_grid -net VDD -source_type STRAPS -voltage_file $file
  set stream [open $file]
  gets $stream
  set lowest_cell ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$inst in $::macros} {
      puts [format "IR %s %-48s %.4f V" $tag $inst $volts]
    } elseif {$lowest_cell eq "" || $volts < $lowest_cell} {
      set lowest_cell $volts
    }
  }
  close $stream
  puts [format "IR %s lowest standard cell %.4f V" $tag $lowest_cell]
}

file mkdir $::env(IR_TRIAL_DIR)
supply_report before
foreach name {VDD VSS} {
  foreach wire [[$::block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
source $::env(IR_TRIAL_PDN)
pdngen
supply_report after
