# ASSOCIATION REGION
# The association unit gets an exclusive region east of the track store. Its synthesized cells fill 55% of it, so
# that after the placer's and the repairs' buffers it stays under the 60% cap, and the free space takes the
# revision B change without moving anything outside the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill 0.55

set members {}
set area 0
foreach inst [$block getInsts] {
  if {[string match "u_assoc/*" [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {![llength $members]} {
  error "regions: no cell under u_assoc"
}

# Middle band between the profile rows, and the track store's east edge
set band_y0 0
set band_y1 [[$block getCoreArea] yMax]
set track_x1 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[$box yMax] < [[$block getCoreArea] yCenter]} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
      } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
      }
    }
    fakeram7_64x256 {
      set track_x1 [expr {max($track_x1, [$box xMax])}]
    }
  }
}

# Rows are 0.27 um and sites 0.054 um; the region keeps 2.16 um from the macros on every side.
set row [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set margin [expr {8 * $row}]
set x0 [expr {(($track_x1 + $margin) / $site + 1) * $site}]
set y0 [expr {(($band_y0 + $margin) / $row + 1) * $row}]
set y1 [expr {(($band_y1 - $margin) / $row) * $row}]
set width [expr {int(ceil($area / $fill / ($y1 - $y0) / $site)) * $site}]
set x1 [expr {$x0 + $width}]

set region [odb::dbRegion_create $block assoc_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region assoc_group]
foreach inst $members {
  $group addInst $inst
}
utl::report [format "regions: u_assoc, %d cells of %.0f um2 in %.2f x %.2f um at (%.2f, %.2f)" [llength $members] \
  [expr {$area / $dbu / $dbu}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
