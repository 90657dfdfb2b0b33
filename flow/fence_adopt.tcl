# FENCE MEMBERS
# Repair puts buffers inside a fence after its members were chosen, and the detailed placer keeps
# every cell that is not a member out of a fence. Movable cells whose centre lies inside one join it.
set block [ord::get_db_block]
set adopted 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      $group addInst $inst
      $region addInst $inst
      incr adopted
    }
  }
}
puts "Fence members: $adopted cells added"
