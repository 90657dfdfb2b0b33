# CLOCK LEAF SPLIT TRIAL
# On a tree database (4_cts.odb), splits the register clock leaves whose worst sink slew at the
# slow corner is over CLOCK_SPLIT_PS, as flow/post_cts.tcl did, and reports slew, skew and
# insertion before and after, at placement parasitics with the clock wire on M5. Nothing is
# written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] clock_split.tcl]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach limit {40 50 60} {
  report_clock_pin_slew $limit
}
report_clock_skew -setup
for {set round 0} {$round < $::env(CLOCK_SPLIT_ROUNDS)} {incr round} {
  if {[split_wide_clock_leaves $::env(CLOCK_SPLIT_PS) 4 $::env(CLOCK_SPLIT_SPAN_UM)] == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
foreach limit {40 50 60} {
  report_clock_pin_slew $limit
}
report_clock_skew -setup
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Macro clock pins, with their buffers as built and at BUFx12
proc report_macro_clock_pins {} {
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      puts [format "Macro clock pin %s slew %.1f ps arrival %.1f ps" [get_full_name $pin] \
        [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
  }
}
report_macro_clock_pins
set block [ord::get_db_block]
set bufx12 [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    $inst swapMaster $bufx12
  }
}
estimate_parasitics -placement
report_macro_clock_pins
