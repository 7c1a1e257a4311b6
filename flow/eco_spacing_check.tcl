# CHECK OF THE ECO'S WIRING
# Runs the router's check_drc on the ECO's database (RESULTS_DIR/6_1_fill.odb, every net regular wiring) in boxes
# around the shapes of the nets that the ECO routed (CHEST_ECO_ROUTED_NETS) and of the nets whose wiring
# flow/eco_spacing_patch.tcl lengthened (CHEST_ECO_PATCHED). A box is the extent of those shapes within a window of
# the die grid, grown by 1 um; check_drc cuts wires at the box's edge, so a marker less than 0.2 um from an edge that
# is not the die's is dropped, as another box, which overlaps this one by 1 um, covers that place. Every marker that
# names one of those nets is written to CHEST_ECO_SPACING_MARKERS, one Tcl list a line: type, layer, box in database
# units, sources, for the markers that name two sources. A marker that names one net only lies within that net's own
# wiring, between its own shapes (a notch, or a via's enclosure beside its wire); those are listed in the log and not
# mended here, and the sign-off run's routing check judges the database whatever this check finds. The session does
# not write the database. With CHEST_ECO_SPACING_FINAL set to 1, a marker between two nets left stops it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_spacing.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set dbu [$block getDbUnitsPerMicron]

set names [chest_read_names $::env(CHEST_ECO_ROUTED_NETS)]
if {![dict size $names]} { error "eco_spacing_check: no routed nets in $::env(CHEST_ECO_ROUTED_NETS)" }
set names [dict merge $names [chest_read_names $::env(CHEST_ECO_PATCHED)]]
set nets {}
dict for {name one} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_spacing_check: no net $name" }
  lappend nets $net
}
# The check needs no routing guides; the session does not write the database.
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set boxes [chest_spacing_boxes $block $nets $dbu]
set edge [expr {$dbu / 5}]
set die [$block getDieArea]
set dir $::env(REPORTS_DIR)/eco_spacing_check
file mkdir $dir
utl::report "eco_spacing_check: [dict size $names] nets, [llength $boxes] boxes to check"

set markers {}
set index 0
foreach box $boxes {
  incr index
  lassign $box bx0 by0 bx1 by1
  set file [file join $dir box_$index.rpt]
  file delete -force $file
  set start [clock seconds]
  drt::check_drc -box $box -output_file $file
  if {![file exists $file]} { error "eco_spacing_check: check_drc wrote no report for box $box" }
  set source [open $file]
  set text [read $source]
  close $source
  set entries {}
  foreach line [split $text \n] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      lappend entries [list $type {} {} {}]
    } elseif {[regexp {^\s*srcs:} $line]} {
      # Names as the database has them, bus brackets escaped (net:taps_bin\[14\]), as findNet takes them
      # Other sources (an instance, a pin or an obstruction) are kept as the report names them.
      lset entries end 1 [lmap src [lrange [regexp -all -inline {\S+} $line] 1 end] {
        expr {[string match net:* $src] ? [string range $src 4 end] : $src}
      }]
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lset entries end 2 $layer
      lset entries end 3 [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
    } elseif {[string trim $line] ne ""} {
      error "eco_spacing_check: line not understood in $file: $line"
    }
  }
  set kept 0
  foreach entry $entries {
    lassign $entry type srcs layer marker
    if {$layer eq ""} { error "eco_spacing_check: a marker of $type in $file has no box" }
    set ours 0
    foreach src $srcs {
      if {[dict exists $names $src]} { set ours 1 }
    }
    if {!$ours} continue
    lassign $marker x0 y0 x1 y1
    if {($bx0 > [$die xMin] && $x0 - $bx0 < $edge) || ($by0 > [$die yMin] && $y0 - $by0 < $edge)
        || ($bx1 < [$die xMax] && $bx1 - $x1 < $edge) || ($by1 < [$die yMax] && $by1 - $y1 < $edge)} continue
    set key [list $type $layer {*}$marker [lsort $srcs]]
    if {[dict exists $markers $key]} continue
    dict set markers $key 1
    incr kept
    utl::report [format "eco_spacing_check: %s on %s at (%.3f, %.3f) - (%.3f, %.3f) um: %s" $type $layer \
      {*}[lmap v $marker { expr {double($v) / $dbu} }] [join $srcs ", "]]
  }
  utl::report [format "eco_spacing_check: box %d of %d (%.1f %.1f %.1f %.1f um): %d markers, %d kept, %d s" $index \
    [llength $boxes] {*}[lmap v $box { expr {double($v) / $dbu} }] [llength $entries] $kept \
    [expr {[clock seconds] - $start}]]
}

set out [open $::env(CHEST_ECO_SPACING_MARKERS) w]
set between 0
foreach key [dict keys $markers] {
  if {[llength [lindex $key 6]] < 2} continue
  puts $out $key
  incr between
}
close $out
set own [expr {[dict size $markers] - $between}]
utl::report "eco_spacing_check: $between markers between the ECO's wiring and another net, $own within one net's own\
  wiring (not mended)"
if {[info exists ::env(CHEST_ECO_SPACING_FINAL)] && $::env(CHEST_ECO_SPACING_FINAL) ne "" && $between} {
  error "eco_spacing_check: $between markers left between the ECO's wiring and another net"
}
