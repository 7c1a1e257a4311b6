# BUMP FEED POINTS
# The SoC's bumps are 16 um pads, each rail on a 50 um grid and VSS offset by half a pitch in both directions, with
# the array centred on the block. Every M9 strap of a pad's net that runs under the pad gets feed points at the pad's
# centre and 6 um to either side, where the strap reaches, written as the [power] sources of the sign-off configuration.
read_db $::env(CHEST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0

# Whole pairs of pitches that fit, less a pad at each end
set columns [expr {int(($width - $pad - $pitch / 2) / $pitch) + 1}]
set rows [expr {int(($height - $pad - $pitch / 2) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch - $pitch / 2) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch - $pitch / 2) / 2}]

set lines {}
foreach net_name {VDD VSS} offset {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] \
        [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    }
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $offset + $column * $pitch}]
      set y [expr {$y0 + $offset + $row * $pitch}]
      foreach strap [lsort -unique $straps] {
        lassign $strap left right bottom top
        if {$left < $x - $pad / 2 || $right > $x + $pad / 2} continue
        # The straps stop short of the die edge, so a pad of the outer rows may cover only part of one.
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "bump_sources: no M9 strap of $net_name under a pad"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
set out [open $::env(CHEST_SOURCES) w]
puts $out [join $lines "\n"]
close $out
puts "bump_sources: $columns x $rows pads a rail, written to $::env(CHEST_SOURCES)"
