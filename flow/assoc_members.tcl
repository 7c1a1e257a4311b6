# ASSOCIATION REGION MEMBERS
# Buffers that the timing-driven placer and the repairs insert under u_assoc join no group, and the placer leaves them
# wherever the top level put them. Each joins assoc_group here and moves to the nearest point of the region, because
# the detailed placer searches only within its displacement limit of a cell's location and stops with DPL-0017 on a
# member that lies farther from the region. Sourced after global placement and before each legalization.
set block [ord::get_db_block]
set group [$block findGroup assoc_group]
set fence [lindex [[$block findRegion assoc_region] getBoundaries] 0]

set added 0
foreach inst [$block getInsts] {
  if {![string match "u_assoc/*" [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  $group addInst $inst
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr added
}

set area 0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set fill [expr {$area / ([$fence getDX] * double([$fence getDY]))}]
utl::report [format "assoc_members: %d cells joined assoc_group, which fills %.1f%% of assoc_region" $added \
  [expr {100 * $fill}]]
