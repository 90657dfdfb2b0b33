# CLOCK WIRE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, so its
# wires are estimated on M5.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] gate_place.tcl]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and register files a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and are hung on the register
# tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend ::macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins off the clock net: $::macro_clock_pins"

# LEAF FANOUT
# TritonCTS clusters sinks only on clock nets of more than 200 sinks, so each 16-flop entry net is
# cut by the H-tree alone, which stops once a branch holds fewer sinks than the fanout limit of its
# buffers (15 when none is set), and every entry gets two leaves of eight flops. A design fanout
# limit of CTS_LEAF_FANOUT (0: none) while the tree is built cuts the entry nets into leaves of four
# flops. It holds for every tree, and post_cts.tcl lifts it again.
if {$::env(CTS_LEAF_FANOUT) > 0} {
  set_max_fanout $::env(CTS_LEAF_FANOUT) [current_design]
}
