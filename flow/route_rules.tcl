# CLOCK WIRE RULES
# The tree builder gives the root net of every gated subtree double spacing. The 128 register-file
# entry gates stand together in the centre of the register file, and their spaced root nets took
# ten times the horizontal capacity there, so global routing could not remove the overflow. The
# subtree nets are routed at normal spacing, and only the main trunk from the clock port keeps
# its rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match *u_* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock nets at normal spacing: $cleared"

# LAYER ADJUSTMENTS
# On the first detailed route (runs/r06_first_routing.rst) 60% of the 42,582 violations of the first
# pass were on M2 and 20% on M3, while M4 to M7 carried a third of the wire at a quarter of their
# capacity. Global routing here keeps more of M2 and M3 free, for pin access, and sends the longer
# wires up. The placer keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# CLOCK LAYERS
# The tree is built and repaired with the clock wire of M5 (flow/post_cts.tcl), but global route
# took its nets on M2 and M3 too, round the register file's congested tiles. Routed from scratch on
# R20's database with the clock nets held to CLOCK_MIN_LAYER and above (M4), 0 register clock pins
# read over 60 ps at the slow corner, worst 55.7 ps, where the same route with clock nets from M2
# read 2, worst 102.6 ps; setup and hold moved by +1.4 and +9.1 ps (runs/r21_fresh_route.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Clock nets routed on $::env(CLOCK_MIN_LAYER) to $::env(MAX_ROUTING_LAYER)"

# HOLD CELLS
# Hold repair at global route may use the kit's delay cells as the tree stage does
# (flow/post_cts.tcl).
if {$::env(HOLD_DELAY_CELLS)} {
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
}
