# SPACING AROUND THE ECO'S WIRING
# The ECO routes its nets with every other net held as fixed special wiring (flow/eco_route_held.tcl). The router
# applies neither corner spacing nor end-of-line keep-out between a net that it routes and a held net, so the routed
# database can hold such markers where a routed wire ends on the track beside a held wire's end (revision B's first
# release run: 83 at sign-off, every one between a rerouted and a held net, 31 of them corner spacing on M2 and 48 on
# M3). flow/eco_spacing_check.tcl finds them with the router's own check_drc on the database, where every net is
# regular wiring, and flow/eco_spacing_patch.tcl mends them by lengthening one wire end along its track until the two
# wires run side by side, which turns a corner-to-corner gap into the side-to-side spacing of two neighbouring tracks.
# These are the procedures that both sessions share.

# Shapes of NET's regular wiring on its routing layers, each as {layer x0 y0 x1 y1 kind} in database units, kind being
# "wire" or the via's name. A via gives one shape for each of its layers.
proc chest_net_shapes {net} {
  set out {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $out }
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set path_itr [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend out [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] [$via getName]]
        }
      } else {
        lappend out [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $out
}

proc chest_read_names {file} {
  set names {}
  if {![file exists $file]} { return $names }
  set source [open $file]
  foreach name [split [read $source] \n] {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $source
  return $names
}

# Boxes to check around NETS' shapes: the die is cut into windows of CHEST_ECO_CHECK_WINDOW um (54x48 by default);
# in each window that holds their shapes, the extent of those shapes within it, grown by MARGIN database units on
# every side, so that neighbouring boxes overlap and every shape lies at least MARGIN inside one of them.
proc chest_spacing_boxes {block nets margin} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [split [expr {[info exists ::env(CHEST_ECO_CHECK_WINDOW)] ? $::env(CHEST_ECO_CHECK_WINDOW) : "54x48"}] x] \
    width height
  set width [expr {int($width * $dbu)}]
  set height [expr {int($height * $dbu)}]
  set die [$block getDieArea]
  set extents {}
  foreach net $nets {
    foreach shape [chest_net_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      for {set wx [expr {$x0 / $width}]} {$wx <= $x1 / $width} {incr wx} {
        for {set wy [expr {$y0 / $height}]} {$wy <= $y1 / $height} {incr wy} {
          set cx0 [expr {max($x0, $wx * $width)}]
          set cy0 [expr {max($y0, $wy * $height)}]
          set cx1 [expr {min($x1, ($wx + 1) * $width)}]
          set cy1 [expr {min($y1, ($wy + 1) * $height)}]
          if {$cx0 > $cx1 || $cy0 > $cy1} continue
          set key "$wx,$wy"
          if {[dict exists $extents $key]} {
            lassign [dict get $extents $key] ex0 ey0 ex1 ey1
            dict set extents $key [list [expr {min($ex0, $cx0)}] [expr {min($ey0, $cy0)}] \
              [expr {max($ex1, $cx1)}] [expr {max($ey1, $cy1)}]]
          } else {
            dict set extents $key [list $cx0 $cy0 $cx1 $cy1]
          }
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort -dictionary [dict keys $extents]] {
    lassign [dict get $extents $key] x0 y0 x1 y1
    lappend boxes [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
      [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
  }
  return $boxes
}
