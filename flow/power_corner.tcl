# POWER AT ONE CORNER
# Power of the final database at the corner whose Liberty files are given, with the pin activity of
# the bench's sustained workload that sign-off's power check simulated on the final netlist
# (activity/activity.tcl in its output folder: toggle rate per second and duty for each pin and
# input port). Sign-off reports power at TT only; this gives the same workload at SS or at TT,
# and the TT figure is compared with sign-off's to show that the activity was applied in full.
#
# Environment: POWER_LIBS (Liberty files), POWER_ODB, POWER_SDC, POWER_SPEF, POWER_ACTIVITY and
# POWER_LABEL. The session fails if any pin named in the activity is not found, or if fewer than
# 95% of the design's pins get an activity.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# The activity names a pin as its instance path and pin with every separator written as a dot,
# and without escapes.
proc activity_key {name} {
  return [string map {/ . \\ {}} $name]
}

set pins 0
set found 0
set seen {}
foreach pin [get_pins -hierarchical *] {
  incr pins
  set key [activity_key [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) rate duty
    # -density is in transitions per time unit of the Liberty files (ps)
    set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
    incr found
    dict set seen $key 1
  }
}
set ports 0
foreach port [get_ports *] {
  set key [activity_key [get_full_name $port]]
  if {[info exists ::so::activity($key)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($key) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
    incr ports
    dict set seen $key 1
  }
}
set unmatched {}
foreach key [array names ::so::activity] {
  if {![dict exists $seen $key] && [string first . $key] >= 0} {
    lappend unmatched $key
  }
}
puts [format "POWER %s: activity on %d of %d pins and %d input ports, %d activity pins unmatched" \
  $::env(POWER_LABEL) $found $pins $ports [llength $unmatched]]
if {[llength $unmatched]} {
  error "power: activity pins not in the design, for example [lrange $unmatched 0 4]"
}
if {$found < 0.95 * $pins} {
  error "power: activity on $found of $pins pins, under 95%"
}

report_power -digits 6
