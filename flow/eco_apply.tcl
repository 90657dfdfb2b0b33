# The edits that flow/eco.tcl chose, on the routed database as the router left it. Vt swaps keep
# every wire. Where buffers were added, the fillers are taken out, the incremental global router is
# started before the first edit (its callbacks mark the changed nets), the new cells are legalised
# with every other cell locked, the changed nets lose their wires and are routed again on the
# guides of the rest, and the block is routed and filled.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_lib.tcl]

set stream [open $::env(REPORTS_DIR)/5_4_eco_edits.tcl]
set lines {}
foreach line [split [read $stream] \n] {
  if {[string index [string trim $line] 0] eq "#" || [string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] ni {replace_cell eco_buffer}} {
    error "ECO: unknown edit: $line"
  }
  lappend lines $line
}
close $stream
set buffers [llength [lsearch -all -index 0 $lines eco_buffer]]

if {$buffers > 0} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  remove_fillers
  if {![grt::have_routes]} {
    error "ECO: the routed database holds no global route guides"
  }
  global_route -start_incremental -allow_congestion
  set nets_before [net_places $block]
  set cells_before [cell_footprints $block]
  placement_grid $block
}

set swaps 0
foreach line $lines {
  if {[lindex $line 0] eq "eco_buffer"} {
    eco_buffer {*}[lrange $line 1 end]
    continue
  }
  lassign [lrange $line 1 2] name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "ECO: no instance $name or master $master"
  }
  $inst swapMaster $cell
  incr swaps
}
puts "ECO: $swaps Vt swaps and $buffers buffers applied to the routed database"

if {$buffers > 0} {
  legalize_changed $block $cells_before
  reroute_changed $block $nets_before ECO $::env(REPORTS_DIR)/5_4_eco_changed_nets.txt
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  detail_route_and_fill 5_4_eco ECO
}

if {$buffers == 0} {
  write_net_names $::env(REPORTS_DIR)/5_4_eco_changed_nets.txt {}
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
