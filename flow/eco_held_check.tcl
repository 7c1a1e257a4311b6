# CHECK OF ROUTED NETS AGAINST HELD NETS
# The router takes a held net as fixed special wiring and does not apply corner spacing or end-of-line keep-out
# between it and a net that it routes, so a round can end with no violation and still leave such markers, found only
# with the held nets as regular wiring (revision B's first release run: 83 at sign-off, every one between a rerouted
# and a held net). chest_held_markers runs the router's own check_drc in windows around the routed nets' shapes: the
# die is cut into windows of CHEST_ECO_CHECK_WINDOW um (54 x 48 um by default; the 8 windows around revision B's
# patch took 2 min 13 s and 10.6 GB at 8 threads in a session of their own), and each window that holds routed shapes is checked over those shapes' extent,
# grown by CHEST_ECO_CHECK_MARGIN um. It returns two lists: a dict of the routed nets that share a marker with
# another net, each with its marker count, and the boxes of those markers, each as its layer, four coordinates in
# database units, the list of the other nets that it names and the list of the routed nets that it names. Every window's report is written to DIR. A marker between a routed net and a supply net
# cannot be mended by routing again; those are counted in the global chest_held_supply_markers and listed in the log.

# Bounding boxes, in database units, of each wire and via shape of NET's regular wiring
proc chest_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set path_itr [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Windows to check: the extent of the routed nets' shapes, grown by the margin, within each window of the die grid
proc chest_check_windows {block routed_nets} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [split [expr {[info exists ::env(CHEST_ECO_CHECK_WINDOW)] ? $::env(CHEST_ECO_CHECK_WINDOW) : "54x48"}] x] \
    width height
  set width [expr {int($width * $dbu)}]
  set height [expr {int($height * $dbu)}]
  set margin [expr {int(([info exists ::env(CHEST_ECO_CHECK_MARGIN)] ? $::env(CHEST_ECO_CHECK_MARGIN) : 1.0) * $dbu)}]
  set die [$block getDieArea]
  set extents {}
  foreach net $routed_nets {
    foreach box [chest_wire_boxes $net] {
      lassign $box x0 y0 x1 y1
      set x0 [expr {max([$die xMin], $x0 - $margin)}]
      set y0 [expr {max([$die yMin], $y0 - $margin)}]
      set x1 [expr {min([$die xMax], $x1 + $margin)}]
      set y1 [expr {min([$die yMax], $y1 + $margin)}]
      for {set wx [expr {$x0 / $width}]} {$wx <= $x1 / $width} {incr wx} {
        for {set wy [expr {$y0 / $height}]} {$wy <= $y1 / $height} {incr wy} {
          # The part of the grown shape inside this window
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
  return [lmap key [lsort -dictionary [dict keys $extents]] { dict get $extents $key }]
}

# ROUTED_NAMES: dict of the routed nets' names. Every other net with regular wiring counts as held. The database's
# nets must all be regular wiring.
proc chest_held_markers {block routed_names dir} {
  global chest_held_supply_markers
  set chest_held_supply_markers 0
  file mkdir $dir
  set routed_nets [lmap name [dict keys $routed_names] { $block findNet $name }]
  set windows [chest_check_windows $block $routed_nets]
  utl::report "eco_held_check: [llength [dict keys $routed_names]] routed nets, [llength $windows] windows to check"
  set dbu [$block getDbUnitsPerMicron]
  set blocking {}
  set boxes {}
  set index 0
  foreach window $windows {
    incr index
    set file [file join $dir window_$index.rpt]
    file delete -force $file
    set start [clock seconds]
    drt::check_drc -box $window -output_file $file
    if {![file exists $file]} { error "eco_held_check: check_drc wrote no report for window $window" }
    set source [open $file]
    set text [read $source]
    close $source
    # Each marker: its type, the nets that it names and its box on its layer
    set entries {}
    foreach line [split $text \n] {
      if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
        lappend entries [list $type {} {} {}]
      } elseif {[regexp {^\s*srcs:} $line]} {
        # Names as the database has them, bus brackets escaped (net:taps_bin\[14\]), as findNet takes them
        lset entries end 1 [lmap name [regexp -all -inline {net:\S+} $line] { string range $name 4 end }]
      } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lset entries end 2 $layer
        lset entries end 3 [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
      }
    }
    set found 0
    foreach entry $entries {
      lassign $entry type names layer box
      if {$layer eq ""} { error "eco_held_check: a marker of $type in $file has no box" }
      set routed {}
      set others {}
      foreach name $names {
        if {[dict exists $routed_names $name]} { lappend routed $name } else { lappend others $name }
      }
      if {![llength $routed] || ![llength $others]} continue
      incr found
      foreach name $others {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_held_check: marker names an unknown net $name" }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
          incr chest_held_supply_markers
          utl::warn FLW 1 "eco_held_check: $type between routed [join $routed ,] and supply or special $name"
          continue
        }
        utl::report "eco_held_check: $type on $layer between routed [join $routed ,] and held $name"
      }
      foreach name $routed {
        dict incr blocking $name
      }
      lappend boxes [list $layer {*}$box $others $routed]
    }
    utl::report [format "eco_held_check: window %d of %d (%.1f %.1f %.1f %.1f um): %d markers, %d between a routed\
      and another net, %d s" $index [llength $windows] {*}[lmap v $window { expr {double($v) / $dbu} }] [llength $entries] $found \
      [expr {[clock seconds] - $start}]]
  }
  return [list $blocking $boxes]
}
