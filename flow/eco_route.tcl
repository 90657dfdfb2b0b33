# ECO ROUTE AGAIN
# Routes an ECO stage's database again after its detailed route stopped with DRT-1231 (a pin
# without access point, see detail_route_and_fill in flow/eco_lib.tcl). Loads ECO_ROUTE_STEM_unrouted.odb,
# the database as it stood before that route, destroys the wires of every net whose pin one of
# the logs in ECO_ROUTE_LOGS named, and routes, fills and writes ECO_ROUTE_STEM.odb in this
# session. The global route guides in the database are kept, as `signoff help closing` advises
# (an ECO of 40 hold buffers routed clean so in 15 minutes).
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ECO_ROUTE_STEM)
load_design ${stem}_unrouted.odb $::env(ECO_ROUTE_SDC)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "ECO route: ${stem}_unrouted.odb holds no global route guides"
}
source [file join [file dirname [info script]] eco_lib.tcl]

set nets [no_access_nets $block $::env(ECO_ROUTE_LOGS)]
set destroyed {}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed [$net getName]
  }
}
if {![llength $destroyed]} {
  error "ECO route: no routed net to free for the pins without access point in $::env(ECO_ROUTE_LOGS)"
}
puts "ECO route $stem: wires of [llength $destroyed] nets destroyed: [lsort $destroyed]"
write_net_names $::env(REPORTS_DIR)/${stem}_route_changed_nets.txt $destroyed
orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
detail_route_and_fill $stem "ECO route $stem"
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
