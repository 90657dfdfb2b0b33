# CLOCK ARRIVAL CENSUS
# Late rise arrival at every register clock pin of the global-route stage's database, at the slow
# corner with global-route parasitics, grouped by the clock gate (ICG) that the pin's branch passes
# through, if any: the free and gated totals, and each gate's mean, minimum and maximum, sorted by
# mean. Run through the ORFS run target on a build, as runs/scripts/grt_finish_probe.tcl is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. .. flow route_rules.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# arrival at each register clock pin, grouped by the gate (ICG) that drives its branch, or "free"
set groups [dict create]
# A timing update first: an arrival query on a graph not yet built crashed the session.
report_worst_slack -max
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![string match *DFF* $master] && ![string match SDF* $master]} { continue }
  set arr [get_property $pin arrival_max_rise]
  set dbinst [sta::sta_to_db_inst $inst]
  set net [[$dbinst findITerm CLK] getNet]
  set gate free
  for {set i 0} {$i < 12} {incr i} {
    if {$net eq "NULL" || $net eq ""} { break }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} { break }
    set dinst [$drv getInst]
    set dm [[$dinst getMaster] getName]
    if {[string match ICG* $dm]} { set gate [$dinst getName]; break }
    set in ""
    foreach it [$dinst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend in $it } }
    if {[llength $in] != 1} { break }
    set net [[lindex $in 0] getNet]
  }
  set kind [expr {$gate eq "free" ? "free" : "gated"}]
  dict lappend groups $kind $arr
  dict lappend groups "g:$gate" $arr
}
foreach k {free gated} {
  set v [lsort -real [dict get $groups $k]]
  set n [llength $v]
  set sum 0; foreach x $v {set sum [expr {$sum + $x}]}
  puts [format "ARR %s: %d pins, min %.1f, p10 %.1f, mean %.1f, p90 %.1f, max %.1f" $k $n [lindex $v 0] [lindex $v [expr {$n/10}]] [expr {$sum/$n}] [lindex $v [expr {$n*9/10}]] [lindex $v end]]
}
set rows {}
foreach k [dict keys $groups g:*] {
  set v [lsort -real [dict get $groups $k]]
  set sum 0; foreach x $v {set sum [expr {$sum + $x}]}
  lappend rows [list [expr {$sum/[llength $v]}] [llength $v] [lindex $v 0] [lindex $v end] $k]
}
puts "GATES [llength $rows]"
foreach r [lsort -real -index 0 $rows] { puts [format "GATE mean %.1f n %d min %.1f max %.1f %s" {*}$r] }
