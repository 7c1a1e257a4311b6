# MENDING OF SPACING MARKERS BESIDE THE ECO'S WIRING
# Takes the markers that flow/eco_spacing_check.tcl found (CHEST_ECO_SPACING_MARKERS) and mends each corner-to-corner
# marker between two wires on neighbouring tracks: one wire end is lengthened along its track, by a patch rectangle
# of the wire's width added to its net's wiring, until it passes the other wire's end by CHEST_ECO_PATCH_OVERLAP
# database units (4 by default). The two wires then run side by side at the tracks' spacing, and neither corner faces
# the other. A mend is tried in up to three ways, in order: the end of the wire of a net that the ECO routed grows
# (or, where both nets or neither are the ECO's, the first that the marker names), then the other net's end, then
# both ends, each by half the gap. The plan (CHEST_ECO_SPACING_PLAN) keeps each marker with its way and patches across
# rounds; a marker that the check finds again at a mended place, or a new one that lies within 100 nm of a patch,
# moves that place on to its next way. Every round starts from the routed database before any patch
# (eco_unpatched.odb) and applies the whole plan, so a way given up leaves nothing behind. An end-of-line or
# parallel spacing marker whose one side is an area patch of the router (a rectangle that lengthens a short wire to
# the layer's minimum area) is mended by moving that patch to the other side of its point, at the same length; the
# net's wiring is then written again from its routed DEF text (CHEST_ECO_ROUTED_DEF for the ECO's nets, CHEST_ECO_DEF
# for held nets), since the database's path iterator does not give such rectangles back. A marker of another kind,
# one whose two wires are not diagonal neighbours, or a place that has used all its ways, stops the session.
# Writes RESULTS_DIR/6_1_fill.odb and the nets that carry a patch (CHEST_ECO_PATCHED).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_spacing.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
read_db $::env(RESULTS_DIR)/eco_unpatched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set overlap [expr {[info exists ::env(CHEST_ECO_PATCH_OVERLAP)] ? $::env(CHEST_ECO_PATCH_OVERLAP) : 4}]
set near 100
# A marker's box lies between the two wires' corners, though not always from corner to corner: the wires are looked
# for within this many database units of it on every side, so their ends may lie as far apart along the track as the
# box is long and this much more at each end. On M4 the box of a corner marker can lie well inside the gap (on the
# layout of release 1.0.2, boxes 39 and 16 long between ends 68 apart).
set reach 50
set ways 3
set routed [chest_read_names $::env(CHEST_ECO_ROUTED_NETS)]

# Plan entries: {layer x0 y0 x1 y1 nets way patches}, each patch {net layer x0 y0 x1 y1}
set plan {}
if {[file exists $::env(CHEST_ECO_SPACING_PLAN)]} {
  set source [open $::env(CHEST_ECO_SPACING_PLAN)]
  foreach line [split [read $source] \n] {
    if {$line ne ""} { lappend plan $line }
  }
  close $source
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {max($dx, $dy)}]
}

# Each marker of the last check: a place already in the plan moves on to its next way; a new place joins the plan.
set bumped {}
set earlier [llength $plan]
set source [open $::env(CHEST_ECO_SPACING_MARKERS)]
set markers {}
foreach line [split [read $source] \n] {
  if {$line ne ""} { lappend markers $line }
}
close $source
foreach marker $markers {
  lassign $marker type layer x0 y0 x1 y1 nets
  set box [list $x0 $y0 $x1 $y1]
  # A marker that names one net only lies within that net's own wiring; see flow/eco_spacing_check.tcl.
  if {[llength $nets] < 2} continue
  set hits {}
  set same 0
  set index 0
  foreach entry $plan {
    lassign $entry elayer ex0 ey0 ex1 ey1 enets way patches
    set hit [expr {$elayer eq $layer && [box_distance $box [list $ex0 $ey0 $ex1 $ey1]] <= $near}]
    if {$index >= $earlier} {
      # A place that this round's markers already added: the same two nets there are one place
      if {$hit && [lsort $enets] eq [lsort $nets]} { set same 1 }
      incr index
      continue
    }
    foreach patch $patches {
      lassign $patch pnet player px0 py0 px1 py1
      if {$player eq $layer && [box_distance $box [list $px0 $py0 $px1 $py1]] <= $near} { set hit 1 }
    }
    if {$hit} { lappend hits $index }
    incr index
  }
  if {[llength $hits]} {
    foreach index $hits {
      if {[dict exists $bumped $index]} continue
      dict set bumped $index 1
      lset plan $index 6 [expr {[lindex $plan $index 6] + 1}]
      utl::report "eco_spacing_patch: $type on $layer at ($x0 $y0 $x1 $y1) by the place of plan entry $index, which\
        moves on to way [lindex $plan $index 6]"
    }
    continue
  }
  if {$same} continue
  if {[llength $nets] != 2} { error "eco_spacing_patch: $type on $layer at ($x0 $y0 $x1 $y1) names [join $nets ,]" }
  if {$type eq "Corner Spacing"} {
    set kind corner
  } elseif {$type in {Lef58EolKeepOut Lef58SpacingEndOfLine {Metal Spacing}}} {
    set kind end
  } else {
    error "eco_spacing_patch: no mend for $type on $layer at ($x0 $y0 $x1 $y1) between [join $nets ,]"
  }
  lappend plan [list $layer $x0 $y0 $x1 $y1 $nets 0 {} $kind]
}

# The two wires of a marker: a shape of each net on its layer that touches the marker's box, lying on neighbouring
# tracks with a gap between their ends. Returns {horizontal shape_a shape_b} or an empty list.
proc marker_pair {layer box net_a net_b} {
  global tech reach
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  lassign $box x0 y0 x1 y1
  set extent [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
  set touching {}
  foreach net [list $net_a $net_b] {
    set list {}
    foreach shape [chest_net_shapes $net] {
      lassign $shape slayer sx0 sy0 sx1 sy1
      if {$slayer ne $layer || $sx1 < $x0 - $reach || $sx0 > $x1 + $reach || $sy1 < $y0 - $reach
          || $sy0 > $y1 + $reach} continue
      lappend list [lrange $shape 1 4]
    }
    lappend touching $list
  }
  set best {}
  set best_gap 0
  foreach a [lindex $touching 0] {
    foreach b [lindex $touching 1] {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$horizontal} {
        set along [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set across [expr {max($ay0, $by0) - min($ay1, $by1)}]
      } else {
        set along [expr {max($ay0, $by0) - min($ay1, $by1)}]
        set across [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
      }
      if {$along < 0 || $along > $extent + 2 * $reach || $across <= 0 || $across > $reach} continue
      if {![llength $best] || $along + $across < $best_gap} {
        set best [list $horizontal $a $b]
        set best_gap [expr {$along + $across}]
      }
    }
  }
  return $best
}

# The patch that lengthens shape FROM along its track to pass the near end of shape TO by REACH (the far end of the
# patch), as {x0 y0 x1 y1}
proc grow_to {horizontal from to reach} {
  lassign $from fx0 fy0 fx1 fy1
  lassign $to tx0 ty0 tx1 ty1
  if {$horizontal} {
    if {$fx1 <= $tx0} { return [list [expr {$fx1 - 1}] $fy0 $reach $fy1] }
    return [list $reach $fy0 [expr {$fx0 + 1}] $fy1]
  }
  if {$fy1 <= $ty0} { return [list $fx0 [expr {$fy1 - 1}] $fx1 $reach] }
  return [list $fx0 $reach $fx1 [expr {$fy0 + 1}]]
}

# The near ends of two diagonal neighbours along their track: FROM's end that faces TO, and TO's end that faces FROM
proc facing_ends {horizontal from to} {
  lassign $from fx0 fy0 fx1 fy1
  lassign $to tx0 ty0 tx1 ty1
  if {$horizontal} {
    return [expr {$fx1 <= $tx0 ? [list $fx1 $tx0 1] : [list $fx0 $tx1 -1]}]
  }
  return [expr {$fy1 <= $ty0 ? [list $fy1 $ty0 1] : [list $fy0 $ty1 -1]}]
}

# END-TO-END MARKERS
# Two wire ends on one track closer than the layer's end-of-line keep-out (revision B's first release run: an M4 end
# of u_assoc/_05064_ 45 nm from one of u_assoc/_04072_, where 48 nm are needed). Where the near end of one of them is
# an area patch that the router added (a RECT after a point in its DEF), the patch goes to the other side of its
# point, as long as the net's wire on that track was with it, so that the end draws back and the area stays. The
# net's wiring is then encoded anew from its DEF statement, with that one patch changed.

# The tokens of NAME's statement: in the routing rounds' DEF for a net that the ECO routed, in the placed patch's DEF
# (CHEST_ECO_DEF) for a held net, whose wiring is revision A's. An empty list where there is none.
proc net_tokens {name} {
  set file [expr {[dict exists $::routed $name] ? $::env(CHEST_ECO_ROUTED_DEF) : $::env(CHEST_ECO_DEF)}]
  set entries [chest_def_net_entries $file [dict create $name 1]]
  if {![dict exists $entries $name]} { return {} }
  return [regexp -all -inline {\S+} [dict get $entries $name]]
}

# The area patches of a statement's tokens on LAYER, each as {token_index point_x point_y x0 y0 x1 y1}, absolute
proc rect_patches {tokens layer} {
  set out {}
  set current ""
  set x 0
  set y 0
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token in {ROUTED NEW}} {
      set current [lindex $tokens $i+1]
    } elseif {$token eq "("} {
      set values [lrange $tokens $i+1 [lsearch -start $i $tokens )]-1]
      if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
      if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
    } elseif {$token eq "RECT" && $current eq $layer} {
      lassign [lrange $tokens $i+2 $i+5] dx0 dy0 dx1 dy1
      lappend out [list $i $x $y [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      set i [expr {$i + 6}]
    }
  }
  return $out
}

# Moves NAME's area patch on LAYER whose end faces the marker box to the other side of its point. Returns the new
# patch {x0 y0 x1 y1}, or an empty list where NAME has no such patch.
proc move_rect {name layer box} {
  global tech block reach
  set tokens [net_tokens $name]
  if {![llength $tokens]} { return {} }
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  lassign $box mx0 my0 mx1 my1
  set mid [expr {$horizontal ? ($mx0 + $mx1) / 2.0 : ($my0 + $my1) / 2.0}]
  foreach patch [rect_patches $tokens $layer] {
    lassign $patch at px py rx0 ry0 rx1 ry1
    if {$rx1 < $mx0 - $reach || $rx0 > $mx1 + $reach || $ry1 < $my0 - $reach || $ry0 > $my1 + $reach} continue
    # Along the track: the point, the patch, and the net's other shapes on that track that reach the point
    if {$horizontal} {
      lassign [list $px $rx0 $rx1 $ry0 $ry1] point lo hi side0 side1
    } else {
      lassign [list $py $ry0 $ry1 $rx0 $rx1] point lo hi side0 side1
    }
    set wire_lo $point
    set wire_hi $point
    foreach shape [chest_net_shapes [$block findNet $name]] {
      lassign $shape slayer sx0 sy0 sx1 sy1
      if {$slayer ne $layer} continue
      if {$horizontal} {
        lassign [list $sx0 $sx1 $sy0 $sy1] a b c d
      } else {
        lassign [list $sy0 $sy1 $sx0 $sx1] a b c d
      }
      if {$d <= $side0 || $c >= $side1 || $b < $point || $a > $point} continue
      set wire_lo [expr {min($wire_lo, $a)}]
      set wire_hi [expr {max($wire_hi, $b)}]
    }
    set length [expr {max($hi, $wire_hi) - min($lo, $wire_lo)}]
    # The patch faces the marker on the side where it passes the wire
    if {$hi > $wire_hi && abs($hi - $mid) < abs($lo - $mid)} {
      set new_lo [expr {$wire_hi - $length}]
      set new [list [expr {$new_lo - $point}] 0]
    } elseif {$lo < $wire_lo && abs($lo - $mid) < abs($hi - $mid)} {
      set new_hi [expr {$wire_lo + $length}]
      set new [list 0 [expr {$new_hi - $point}]]
    } else {
      continue
    }
    lassign [lrange $tokens $at+2 $at+5] dx0 dy0 dx1 dy1
    if {$horizontal} {
      lassign [list [lindex $new 0] $dy0 [lindex $new 1] $dy1] dx0 dy0 dx1 dy1
    } else {
      lassign [list $dx0 [lindex $new 0] $dx1 [lindex $new 1]] dx0 dy0 dx1 dy1
    }
    set tokens [lreplace $tokens $at+2 $at+5 $dx0 $dy0 $dx1 $dy1]
    set file [file join $::env(RESULTS_DIR) eco_spacing_net.def]
    set out [open $file w]
    puts $out "NETS 1 ;\n[join $tokens { }]\nEND NETS"
    close $out
    if {[chest_wires_from_def $file [dict create $name 1]] != 1} { error "eco_spacing_patch: $name not rewritten" }
    file delete $file
    return [list [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}]]
  }
  return {}
}

set patched {}
set count 0
# End-to-end places first, since they encode a net's wiring anew; lengthening patches are added to wiring after that.
foreach kind {end corner} {
set index -1
foreach entry $plan {
  incr index
  lassign $entry layer x0 y0 x1 y1 nets way patches entry_kind
  if {$entry_kind ne $kind} continue
  if {$way >= $ways || ($kind eq "end" && $way >= 2)} {
    error "eco_spacing_patch: the place on $layer at ($x0 $y0 $x1 $y1) between [join $nets ,] is not mended after\
      $way ways"
  }
  lassign $nets name_a name_b
  # The ECO's own net first
  if {![dict exists $routed $name_a] && [dict exists $routed $name_b]} {
    lassign [list $name_b $name_a] name_a name_b
  }
  set net_a [$block findNet $name_a]
  set net_b [$block findNet $name_b]
  if {$net_a eq "NULL" || $net_b eq "NULL"} { error "eco_spacing_patch: no net $name_a or $name_b" }
  if {$kind eq "end"} {
    set name [expr {$way == 0 ? $name_a : $name_b}]
    set rect [move_rect $name $layer [list $x0 $y0 $x1 $y1]]
    if {![llength $rect]} {
      # No patch of that net faces the place: the other net's is tried
      if {$way > 0} {
        error "eco_spacing_patch: on $layer at ($x0 $y0 $x1 $y1), $name has no area patch that faces the end of\
          $name_a"
      }
      lset plan $index 6 [incr way]
      set name $name_b
      set rect [move_rect $name $layer [list $x0 $y0 $x1 $y1]]
      if {![llength $rect]} {
        error "eco_spacing_patch: on $layer at ($x0 $y0 $x1 $y1), neither $name_a nor $name_b has an area patch that\
          faces the other's end"
      }
    }
    lset plan $index 7 [list [list $name $layer {*}$rect]]
    dict set patched $name 1
    incr count
    utl::report "eco_spacing_patch: $layer area patch of $name moved to ($rect), way $way, for the place at ($x0 $y0\
      $x1 $y1) beside [expr {$name eq $name_a ? $name_b : $name_a}]"
    continue
  }
  set pair [marker_pair $layer [list $x0 $y0 $x1 $y1] $net_a $net_b]
  if {![llength $pair]} {
    error "eco_spacing_patch: on $layer at ($x0 $y0 $x1 $y1), $name_a and $name_b have no wires on neighbouring\
      tracks with a gap between their ends"
  }
  lassign $pair horizontal shape_a shape_b
  lassign [facing_ends $horizontal $shape_a $shape_b] end_a end_b sign
  set patches {}
  switch -- $way {
    0 { lappend patches [list $name_a $net_a [grow_to $horizontal $shape_a $shape_b [expr {$end_b + $sign * $overlap}]]] }
    1 { lappend patches [list $name_b $net_b [grow_to $horizontal $shape_b $shape_a [expr {$end_a - $sign * $overlap}]]] }
    2 {
      set middle [expr {($end_a + $end_b) / 2}]
      lappend patches [list $name_a $net_a [grow_to $horizontal $shape_a $shape_b \
        [expr {$middle + $sign * ($overlap / 2 + 1)}]]]
      lappend patches [list $name_b $net_b [grow_to $horizontal $shape_b $shape_a \
        [expr {$middle - $sign * ($overlap / 2 + 1)}]]]
    }
  }
  set kept {}
  foreach patch $patches {
    lassign $patch name net rect
    lassign $rect px0 py0 px1 py1
    set px [expr {($px0 + $px1) / 2}]
    set py [expr {($py0 + $py1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $px $py
    $encoder addRect [expr {$px0 - $px}] [expr {$py0 - $py}] [expr {$px1 - $px}] [expr {$py1 - $py}]
    $encoder end
    lappend kept [list $name $layer $px0 $py0 $px1 $py1]
    dict set patched $name 1
    incr count
    utl::report "eco_spacing_patch: $layer patch ($px0 $py0 $px1 $py1) on $name, way $way, for the place at ($x0 $y0\
      $x1 $y1) beside [expr {$name eq $name_a ? $name_b : $name_a}]"
  }
  lset plan $index 7 $kept
}
}

set out [open $::env(CHEST_ECO_SPACING_PLAN) w]
foreach entry $plan {
  puts $out $entry
}
close $out
set out [open $::env(CHEST_ECO_PATCHED) w]
foreach name [lsort [dict keys $patched]] {
  puts $out $name
}
close $out
utl::report "eco_spacing_patch: [llength $plan] places, $count patches on [dict size $patched] nets"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
