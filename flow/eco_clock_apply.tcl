# ECO CLOCK LEAF EDITS
# Makes the edits that flow/eco_clock.tcl chose (5_4_eco_clock_edits_ROUND.tcl) on the ECO's routed
# database, as flow/eco_apply.tcl makes its buffer edits: fillers out, incremental global route
# started before the first edit, the new drivers legalised with every other cell locked, the
# changed nets freed of their wires and routed again, then detailed route and fill. Writes
# 5_4_eco_clock.odb, which the stage copies over 5_4_eco.odb before it judges again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_lib.tcl]

set round $::env(ECO_CLOCK_ROUND)
set stream [open $::env(REPORTS_DIR)/5_4_eco_clock_edits_$round.tcl]
set lines {}
foreach line [split [read $stream] \n] {
  if {[string index [string trim $line] 0] eq "#" || [string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] ne "eco_clone"} {
    error "ECO clock: unknown edit: $line"
  }
  lappend lines $line
}
close $stream
if {[llength $lines] == 0} {
  error "ECO clock: no edit in 5_4_eco_clock_edits_$round.tcl"
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers
if {![grt::have_routes]} {
  error "ECO clock: the ECO's database holds no global route guides"
}
global_route -start_incremental -allow_congestion
set nets_before [net_places $block]
set cells_before [cell_footprints $block]
placement_grid $block

foreach line $lines {
  eco_clone {*}[lrange $line 1 end]
}
puts "ECO clock round $round: [llength $lines] leaf drivers copied"

legalize_changed $block $cells_before
reroute_changed $block $nets_before "ECO clock round $round" \
  $::env(REPORTS_DIR)/5_4_eco_clock_changed_nets_$round.txt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock_unrouted.odb
detail_route_and_fill 5_4_eco_clock "ECO clock round $round"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_clock.sdc
