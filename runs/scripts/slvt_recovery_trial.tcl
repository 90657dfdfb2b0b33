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
set block [ord::get_db_block]

proc worst {side} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

proc slvt_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name] && ![string match clkbuf* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst setup slack through a cell's outputs, over both corners
proc output_slack {inst} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::db_pin_to_sta $iterm] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set candidates [slvt_cells $block]
set total [llength [$block getInsts]]
puts "RECOVERY before: [llength $candidates] SLVT cells, setup [worst max] ps, hold [worst min] ps"

# Largest slack first, so that the cells with the most room go back first
set keyed {}
foreach inst $candidates {
  lappend keyed [list [output_slack $inst] $inst]
}
set swapped 0
set kept 0
foreach pair [lsort -real -decreasing -index 0 $keyed] {
  lassign $pair slack inst
  if {$slack < $margin} {
    incr kept
    continue
  }
  set old [[$inst getMaster] getName]
  set twin [string range $old 0 end-2]L
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    incr kept
    continue
  }
  $inst swapMaster $master
  if {[output_slack $inst] < $margin} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr kept
  } else {
    incr swapped
  }
}
puts "RECOVERY after: $swapped swapped to LVT, $kept kept, setup [worst max] ps, hold [worst min] ps,\
  [llength [slvt_cells $block]] SLVT cells left"
