source [file join [file dirname [info script]] macro_clocks.tcl]

# OTHER VTS BACK
set barred [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) [lindex $::chest_cts_vt_patterns 0]]
set barred [lsearch -all -inline -not -exact $barred [lindex $::chest_cts_vt_patterns 1]]
set ::env(DONT_USE_CELLS) $barred
foreach cell [get_lib_cells $::chest_cts_vt_patterns] {
  set name [get_name $cell]
  set still_barred 0
  foreach pattern $barred {
    if {[string match $pattern $name]} { set still_barred 1 }
  }
  if {!$still_barred} {
    unset_dont_use $cell
  }
}

# LEAF BUFFERS
# The builder places a leaf buffer where its cluster was formed, which for a small gated branch can be the clock
# gate's position. One such buffer sat 75 um from its 11 registers and broke the clock-pin slew limit. A leaf buffer
# more than 25 um from the centre of its sinks moves there. The legalization below finds it a site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set leaf 1
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} { set leaf 0 }
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf} continue
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over_macro 0
  foreach macro $macro_boxes {
    if {$centre_x > [$macro xMin] - 2 * $dbu && $centre_x < [$macro xMax] + 2 * $dbu
        && $centre_y > [$macro yMin] - 2 * $dbu && $centre_y < [$macro yMax] + 2 * $dbu} { set over_macro 1 }
  }
  if {!$over_macro && abs($centre_x - $x) + abs($centre_y - $y) > 25 * $dbu} {
    $driver setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    $driver setPlacementStatus PLACED
    incr moved
  }
}
utl::report "post_cts: $moved leaf buffers moved to the centre of their sinks"

# HOLD BUFFERS
# The platform bars every *xp* cell, which takes the HB delay cells too. Hold repair gets them back, since HB4xp67
# delays about 36 ps at FF against 15 ps for BUFx2.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] assoc_members.tcl]
detailed_placement
check_placement -verbose
