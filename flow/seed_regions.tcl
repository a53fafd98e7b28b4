# Seeds each unit's cells in its soft region; sourced by the placement stages
# Soft regions: each unit's cells start spread at random over its region, the rest at the core
# centre, and the placer works from there without fences. The regions so steer the units and leave
# the density to the placer.
expr {srand(1)}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set total 0
  foreach box $boxes {
    incr total [expr {[$box getDX] * [$box getDY]}]
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set pick [expr {rand() * $total}]
      foreach box $boxes {
        set pick [expr {$pick - [$box getDX] * [$box getDY]}]
        if {$pick <= 0} break
      }
      $inst setLocation [expr {[$box xMin] + int(rand() * [$box getDX])}] [expr {[$box yMin] + int(rand() * [$box getDY])}]
      $inst setPlacementStatus PLACED
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    $inst setLocation [$core xCenter] [$core yCenter]
    $inst setPlacementStatus PLACED
  }
}
