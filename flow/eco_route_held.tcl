# ECO ROUTING WITH HELD NETS
# Routes the nets that an ECO touched (CHEST_ECO_TOUCHED, one name a line) on the placed ECO's DEF (CHEST_ECO_DEF),
# in a scratch database read from that DEF. Every other routed net is held: its wiring is copied to special wires
# and the net made special, so the router keeps it exactly and routes the touched nets around it. (Held so in a
# database read from .odb, the router crashed writing pin access points back.) The held nets that the router reports
# a violation against are added to CHEST_ECO_RELEASED and the session stops; the next session, a new round from the
# same DEF, routes them too (a second global route in one session left their guides unconnected, DRT-0218). The
# scratch database is written as DEF (CHEST_ECO_ROUTED_DEF), from which the ECO's own database takes the routed nets'
# wiring.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CHEST_ECO_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set touched {}
set released 0
foreach {list_file kind} [list $::env(CHEST_ECO_TOUCHED) touched $::env(CHEST_ECO_RELEASED) released] {
  if {$kind eq "released" && ![file exists $list_file]} continue
  set source [open $list_file]
  foreach name [split [read $source] \n] {
    if {$name eq "" || [dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route_held: no net $name" }
    dict set touched $name $net
    if {$kind eq "released"} { incr released }
  }
  close $source
}

set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set path_itr [odb::new_dbWirePathItr]

# Cells that the ECO placed (CHEST_ECO_NEW_CELLS, one name a line), in buckets of 2 um by their outlines, each with
# the layers that its master draws on (M1, and V1 and M2 in flops). The router takes a held net as fixed and does not
# check it against a cell's own shapes, so a held wire on one of those layers over a new cell would short into it
# unseen (the LVS check found two such shorts on the first routed patch): such a net is routed again instead.
proc master_layers {master} {
  set layers {}
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  return [dict keys $layers]
}

set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
set new_boxes {}
set new_cells 0
set source [open $::env(CHEST_ECO_NEW_CELLS)]
foreach name [split [read $source] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_route_held: no new cell $name" }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [master_layers [$inst getMaster]]]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend new_boxes "$bx,$by" $entry
    }
  }
  incr new_cells
}
close $source

# Whether a shape lies in a bucket that holds a new cell
proc near_new_cell {x0 y0 x1 y1} {
  global bucket new_boxes
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {[dict exists $new_boxes "$bx,$by"]} { return 1 }
    }
  }
  return 0
}

# Whether a shape on any of LAYERS overlaps a new cell that draws on that layer
proc over_new_cell {x0 y0 x1 y1 layers} {
  global bucket new_boxes
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $new_boxes "$bx,$by"]} continue
      foreach entry [dict get $new_boxes "$bx,$by"] {
        lassign $entry cx0 cy0 cx1 cy1 cell_layers
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
          foreach layer $layers {
            if {$layer in $cell_layers} { return 1 }
          }
        }
      }
    }
  }
  return 0
}

# Holds a net, or returns 0 where its wiring lies over a new cell on a layer that the cell draws on
proc hold {net} {
  global path path_shape path_itr
  set boxes {}
  odb::dbWirePathItr_begin $path_itr [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        if {[near_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          foreach box [$via getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
          if {[over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layers]} { return 0 }
        }
        lappend boxes [list via $via $x $y]
      } else {
        set layer [$shape getTechLayer]
        if {[over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [list [$layer getName]]]} {
          return 0
        }
        lappend boxes [list wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $boxes {
    if {[lindex $entry 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $entry 1 end] NONE
    }
  }
  return 1
}

proc release {net} {
  $net destroySWires
  $net clearSpecial
}

set held {}
set under 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[hold $net]} {
    dict set held [$net getName] $net
  } else {
    dict set touched [$net getName] $net
    incr under
  }
}
utl::report "eco_route_held: [dict size $touched] nets to route ($under of them over the $new_cells new cells),\
  [dict size $held] held"

source $::env(FASTROUTE_TCL)
set drc_report $::env(REPORTS_DIR)/eco_route_held_drc.rpt
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_held_congestion.rpt
# The count of violations falls for the first passes and then stays where a held net is in the way.
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1

set violations 0
set blocking {}
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} { incr violations }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {[dict exists $held $name]} { dict set blocking $name 1 }
  }
}
close $report
utl::report "eco_route_held: $violations violations, [dict size $blocking] held nets among them"
if {$violations} {
  if {![dict size $blocking]} {
    error "eco_route_held: $violations routing violations among the routed nets"
  }
  set out [open $::env(CHEST_ECO_RELEASED) a]
  foreach name [lsort [dict keys $blocking]] {
    puts $out $name
  }
  close $out
  error "eco_route_held: [dict size $blocking] held nets released for the next round"
}

set unrouted {}
dict for {name net} $touched {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco_route_held: [llength $unrouted] nets are not routed, such as [lindex $unrouted 0]"
}
utl::report "eco_route_held: [dict size $touched] nets routed, $released of them released from hold"

# Only the routed nets' wiring is read from here; the held nets go back to what they were for the DEF.
dict for {name net} $held {
  release $net
}
set names [open $::env(CHEST_ECO_ROUTED_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $names $name
}
close $names
write_def $::env(CHEST_ECO_ROUTED_DEF)
