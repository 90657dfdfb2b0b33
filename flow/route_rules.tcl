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
