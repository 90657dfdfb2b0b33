# SCAN FLOPS
# Every DFFHQNxN becomes SDFHxN of the same Vt. Both have only QN with the same polarity, so the
# functional path is unchanged. SE joins scan_en now, and SI is connected by the stitch after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|TAPCELL|ICG)} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      utl::error FLW 910 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH"

# CONSTRAINTS ON NEW PINS
# An exception that names a replaced flop pin loses that pin and widens to every path from its
# start, so the rst_n bound would reach the whole test-mode reset. Those exceptions are dropped
# and the SDC is read again onto the new pins.
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
source $::env(DALEA_FLOW_SDC)
