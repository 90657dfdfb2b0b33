source [file dirname [info script]]/own_checks.tcl

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set kind $::env(VIEW_SLACKS_KIND)

# DESIGN
# routed: the routed database with the corner's SPEF and the committed SDC. model: the timing
# model in a wrapper, with the mode SDC of the views. netlist: the netlist view with the corner's
# SPEF and the mode SDC of the views.
if {$kind eq "model"} {
  read_liberty -max $::env(VIEW_LIB)
  read_liberty -min $::env(VIEW_LIB_EARLY)
  read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
  read_verilog $::env(VIEW_WRAPPER)
  link_design dalea_ifs_model
} else {
  read_corner_libraries $::env(PLATFORM_DIR) $tag
  if {$kind eq "routed"} {
    read_db $::env(VIEW_ODB)
  } else {
    read_verilog $::env(VIEW_NETLIST)
    link_design dalea_ifs
  }
  read_spef $::env(VIEW_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
puts "READ_SDC $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "READ_SDC_DONE"
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# The model's arcs already carry the block's derates, so the top leaves the model underated.
if {$kind eq "model"} {
  set model [get_lib_cells */dalea_ifs]
  set_timing_derate -cell_delay -early 1.0 $model
  set_timing_derate -cell_delay -late 1.0 $model
}

# PORT SLACKS
set stream [open $::env(VIEW_SLACKS) w]
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend ports [get_full_name $port]
}
foreach port [lsort $ports] {
  set row $port
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [get_property [get_ports $port] slack_${side}_$edge]
      lappend row [expr {$slack eq "INF" || abs($slack) > 1e6 ? "INF" : [format %.3f $slack]}]
    }
  }
  puts $stream [join $row " "]
}
close $stream
puts "PORT_SLACKS_DONE"
