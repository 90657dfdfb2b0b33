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
