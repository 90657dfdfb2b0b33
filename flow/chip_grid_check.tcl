# CHIP
# The block alone in an empty chip, at an origin on the chip's 10.8 um strap grid.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHIP_GRID_LEF)
read_verilog $::env(DALEA_ROOT)/tests/cases/chip_grid/chip_top.v
link_design chip_top
initialize_floorplan -die_area {0 0 302.4 237.6} -core_area {0 0 302.4 237.6} -site asap7sc7p5t
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instance [$block findInst u_ifs]
$instance setOrigin [expr {round(43.2 * $units)}] [expr {round(43.2 * $units)}]
$instance setPlacementStatus FIRM
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# SUPPLY
add_global_connection -net VDD -inst_pattern u_ifs -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_ifs -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHIP GRID
# M8 across and M9 up, 1.6 um wide, each net at 10.8 um. The M9 straps stand at the block's pitch
# and at CHIP_GRID_OFFSET from its origin, so they run on over the block's own M9 straps.
set offset $::env(CHIP_GRID_OFFSET)
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset [expr {$offset + 43.2}]
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114
pdngen

# The short case runs each M9 strap over the whole height, as a grid drawn without the abstract.
if {[info exists ::env(CHIP_GRID_BLIND)] && $::env(CHIP_GRID_BLIND)} {
  set top [[$block getDieArea] yMax]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set columns {}
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          dict set columns [$box xMin] [$box xMax]
        }
      }
      dict for {x_min x_max} $columns {
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] $x_min 0 $x_max $top STRIPE
      }
    }
  }
}

# SHAPES
# Each as {net layer xMin yMin xMax yMax} in database units
# The block stands unturned, so its shapes only move by its origin.
proc shape {net layer box origin} {
  lassign $origin x y
  return [list $net $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}

if {[$instance getOrient] ne "R0"} {
  error "the block is placed [$instance getOrient]"
}
set transform [$instance getOrigin]
set obstructions {}
foreach box [[$instance getMaster] getObstructions] {
  lappend obstructions [shape - [[$box getTechLayer] getName] $box $transform]
}
set pins {}
foreach mterm [[$instance getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [shape [$mterm getName] [[$box getTechLayer] getName] $box $transform]
    }
  }
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "chip grid: [llength $straps] strap segments, [llength $pins] block supply pin shapes,\
  [llength $obstructions] block obstructions"

proc overlap {first second} {
  lassign $first - layer x0 y0 x1 y1
  lassign $second - other u0 v0 u1 v1
  return [expr {$layer eq $other && min($x1, $u1) > max($x0, $u0) && min($y1, $v1) > max($y0, $v0)}]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

set failures {}

# CONNECTION
# Every supply pin of the block lies wholly under a chip strap of its own net and layer. Each pin
# is the middle of a block strap, so the chip strap must also be centred on it.
set joined 0
foreach pin $pins {
  lassign $pin net layer x0 y0 x1 y1
  set covered ""
  foreach strap $straps {
    lassign $strap other_net other_layer u0 v0 u1 v1
    if {$other_net eq $net && $other_layer eq $layer && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
      set covered $strap
      break
    }
  }
  if {$covered eq ""} {
    lappend failures "block $net pin on $layer at x [um $x0] to [um $x1] um has no chip $net strap over it"
  } elseif {[lindex $covered 2] + [lindex $covered 4] != $x0 + $x1} {
    lappend failures "chip $net strap on $layer at x [um [lindex $covered 2]] to [um [lindex $covered 4]] um\
      is not centred on the block's pin at x [um $x0] to [um $x1] um"
  } else {
    incr joined
  }
}
puts "chip grid: $joined of [llength $pins] block supply pin shapes under a chip strap of their net"

# SHORTS
# No chip strap overlaps a block obstruction, or a block supply pin of the other net.
foreach strap $straps {
  lassign $strap net layer u0 v0 u1 v1
  foreach obstruction $obstructions {
    if {[overlap $strap $obstruction]} {
      lappend failures "chip $net strap on $layer at x [um $u0] to [um $u1] um crosses a block obstruction"
      break
    }
  }
  foreach pin $pins {
    if {[lindex $pin 0] ne $net && [overlap $strap $pin]} {
      lappend failures "chip $net strap on $layer at x [um $u0] to [um $u1] um shorts the block's [lindex $pin 0] pin"
      break
    }
  }
}

# POWER GRID
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# The first few of each kind
set shown {}
foreach failure $failures {
  regsub -all {[0-9.]+} $failure {} kind
  dict incr shown $kind
  if {[dict get $shown $kind] <= 5} {
    puts "FAIL $failure"
  }
}
puts "chip_grid_check: [expr {[llength $failures] ? "FAIL ([llength $failures] failures)" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
