# GLOBAL-ROUTE FINISHING PROBE
# Runs the global-route hook's finishing rounds (flow/post_grt_procs.tcl) on the global-route
# stage's own database and route, with the stage's routing rules (flow/route_rules.tcl), dont-use
# list, placement padding and propagated clocks, as the stage's hook would run them after its
# passes. It reports the hook's figures before and after, counts the new and changed cells by master
# and writes the result to GRT_PROBE_ODB, never back to the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. .. flow route_rules.tcl]
if {![grt::have_routes]} {
  error "grt_finish_probe: the database holds no global route"
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. .. flow post_grt_procs.tcl]

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
post_grt_report "probe, loaded"
set start [clock seconds]
post_grt_finish
puts "PROBE finishing rounds took [expr {[clock seconds] - $start}] s"
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]]} {
    dict incr counts "new $master"
  } elseif {[dict get $before [$inst getName]] ne $master} {
    dict incr counts "changed to $master"
  }
}
foreach key [lsort [dict keys $counts]] {
  puts "PROBE $key: [dict get $counts $key]"
}
write_db $::env(GRT_PROBE_ODB)
