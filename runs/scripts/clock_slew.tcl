# CLOCK SLEW REVIEW
# Clock pins of registers whose slew at the slow corner exceeds CLOCK_SLEW_PS on the routed
# database with its extracted parasitics, grouped by the leaf net that drives them, with the
# driver, the fanout and the box that the sinks span. The sign-off limit is 60 ps at TT; the slow
# corner reads higher, so the list is a superset of what sign-off finds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set limit $::env(CLOCK_SLEW_PS)
set over {}
set count 0
foreach pin [all_registers -clock_pins] {
  incr count
  if {[get_property $pin slew_max] > $limit} {
    dict lappend over [get_nets -of_objects $pin] $pin
  }
}
puts [format "SLEW %d of %d register clock pins over %.0f ps at the slow corner, on %d leaf nets" \
  [llength [concat {*}[dict values $over]]] $count $limit [dict size $over]]
dict for {net pins} $over {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set xs {}
  set ys {}
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  puts [format "SLEW %-72s %s fanout %d, worst %.1f ps, %d over, sinks over %.1f x %.1f um" \
    [get_full_name $net] [get_property [get_cells -of_objects $driver] ref_name] [llength $xs] \
    $worst [llength $pins] [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
