# The Vt swaps that flow/eco.tcl chose, on the routed database as the router left it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set stream [open $::env(REPORTS_DIR)/5_4_eco_edits.tcl]
set swaps 0
foreach line [split [read $stream] \n] {
  if {[string index [string trim $line] 0] eq "#" || [string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] ne "replace_cell"} {
    error "ECO: only Vt swaps can be applied without routing: $line"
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
close $stream
puts "ECO: $swaps Vt swaps applied to the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
