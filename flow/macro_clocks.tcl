# SRAM CLOCK PINS
# Each SRAM clock pin that pre_cts.tcl held back gets a buffer of its own beside the pin, a twin of the nearest leaf
# buffer of its old net and fed from that leaf buffer's input, so the SRAM is clocked with the registers. An SRAM
# clock pin loads 25 fF, as much as fifty flops. Hung on a leaf net at the end of its wire, one was clocked 100 ps
# after the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach {iterm registers} $::chest_macro_clocks {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # The leaf buffer nearest the pin among those that clock the registers of its old net
  set leaf ""
  set distance 1e18
  foreach register $registers {
    set driver ""
    foreach sink [[[$register findITerm CLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} { set driver [$sink getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set leaf $driver
    }
  }
  if {$leaf eq ""} {
    # No tree buffer to copy, as on a small gated net: the pin joins the first register's clock net
    $iterm connect [[[lindex $registers 0] findITerm CLK] getNet]
    continue
  }

  # The twin goes in the channel just outside the pin's macro edge
  set macro [[$iterm getInst] getBBox]
  set master [$leaf getMaster]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set buffer_x [expr {[$macro xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$added"]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr added
}
global_connect
utl::report "macro_clocks: [expr {[llength $::chest_macro_clocks] / 2}] SRAM clock pins, $added on buffers of their own"
