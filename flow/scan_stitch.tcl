# SCAN CHAINS
# Eight chains, one for each eighth of the scan flops from west to east. Each chain climbs the
# west half of its strip and comes back down the east half, so it starts and ends near the south
# edge where its ports are. Within a strip the flops go clock domain by clock domain, a domain
# being the clock gate that drives them or the ungated clock: of the shift paths between two
# domains three quarters needed hold buffers after the tree, and of those inside one domain 4%
# (runs/r11_macro_clocks_and_grt_repair.rst).
set block [ord::get_db_block]
set chain_count 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_position {axis direction insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $direction $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [by_position 0 -increasing $flops]

# CLOCK DOMAINS
# Before the tree, a gated flop's clock net is driven by its clock gate, and an ungated flop's
# clock net is the clock port's.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Flops of one half strip, domain by domain in the order of the domains' mean height, and by
# height inside a domain
proc by_domain {direction insts} {
  set members {}
  foreach inst $insts {
    dict lappend members [clock_domain $inst] $inst
  }
  set keyed {}
  dict for {domain flops} $members {
    set sum 0
    foreach flop $flops {
      incr sum [lindex [centre $flop] 1]
    }
    lappend keyed [list [expr {$sum / [llength $flops]}] $domain]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $direction $keyed] {
    lappend sorted {*}[by_position 1 $direction [dict get $members [lindex $pair 1]]]
  }
  return $sorted
}

# STRIPS
set chains {}
set total [llength $flops]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $total / $chain_count}]
  set last [expr {($strip + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set up [by_domain -increasing [lrange $members 0 [expr {$half - 1}]]]
  set down [by_domain -decreasing [lrange $members $half end]]
  set chain [concat $up $down]

  # A synchronizer stage must not drive a scan output, so such a flop moves one place up.
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match *u_reset_sync/* [[lindex $chain $end] getName]]} {
    set chain [lreplace $chain [expr {$end - 1}] $end [lindex $chain $end] [lindex $chain [expr {$end - 1}]]]
    incr end -1
  }
  lappend chains $chain
}

# PORTS
# Chains go to the port pairs in the order the pairs sit along the south edge.
set pairs {}
for {set i 0} {$i < $chain_count} {incr i} {
  set x 0
  foreach port [list scan_in\[$i\] scan_out\[$i\]] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr x [expr {[$box xMin] + [$box xMax]}]
  }
  lappend pairs [list $x $i]
}
set ports {}
foreach pair [lsort -integer -index 0 $pairs] {
  lappend ports [lindex $pair 1]
}

# PORT BUFFER
# Each scan output gets a buffer of its own, the smallest LVT one, as the flow's port buffering
# gives the other outputs; the chains are stitched after that buffering has run.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} {
  error "Scan stitch: no BUFx2_ASAP7_75t_L for the scan output ports"
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [expr {[$core xMax] - [$port_buffer_master getWidth]}]
set core_y1 [expr {[$core yMax] - [$port_buffer_master getHeight]}]

# STITCH
set record [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
foreach chain $chains index $ports {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $previous
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$flop getId]]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan outputs low. The tie cell goes once the output has a chain.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  # The last flop of the chain drives the port buffer, not the port's load.
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$box xMin], $core_x0), $core_x1)}] \
    [expr {min(max([$box yMin], $core_y0), $core_y1)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  puts $record "chain $index [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $chain {
    puts $record "  [$flop getName]"
  }
}
close $record

puts "Scan stitch: [llength $chains] chains over $total flops"
