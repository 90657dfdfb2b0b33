# SLVT cells back to LVT on the final database where the slack through them allows, judged on the
# routed parasitics at both corners. Nothing is written. Run through ORFS:
#   make orfs-run RUN_SCRIPT=$PWD/runs/scripts/slvt_recovery_trial.tcl RUN_LOG_NAME_STEM=slvt_recovery \
#     RECOVERY_MARGIN=20
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set margin [expr {$::env(RECOVERY_MARGIN) * 1e-12}]

proc worst {side} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# A cell that drives a clock net moves the clock's arrival, which no slack at its own pins shows
proc clock_cell {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Logic cells in SLVT, with registers, clock cells, fill, decap and taps left out
proc slvt_cells {} {
  set cells {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(FILLER|DECAP|TAP|SDF|DFF|ICG|DHL|DLL)} $ref] || [clock_cell $cell]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# Worst setup slack through a cell's outputs, over both corners
proc output_slack {cell} {
  set worst 1.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates [slvt_cells]
puts "RECOVERY before: [llength $candidates] SLVT logic cells, setup [worst max] ps, hold [worst min] ps"

# Largest slack first, so that the cells with the most room go back first
set keyed {}
foreach cell $candidates {
  lappend keyed [list [output_slack $cell] $cell]
}
set swapped 0
set kept 0
foreach pair [lsort -real -decreasing -index 0 $keyed] {
  lassign $pair slack cell
  if {$slack < $margin} {
    incr kept
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster [string range $old 0 end-2]L]
  if {$master eq "NULL"} {
    incr kept
    continue
  }
  $inst swapMaster $master
  if {[output_slack $cell] < $margin} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr kept
  } else {
    incr swapped
  }
}
puts "RECOVERY after: $swapped swapped to LVT, $kept kept, setup [worst max] ps, hold [worst min] ps,\
  [llength [slvt_cells]] SLVT logic cells left"
