# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest register that shared its net before the tree.
foreach {iterm registers} $::chest_macro_clocks {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set distance 1e18
  foreach register $registers {
    set box [$register getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $register
    }
  }
  $iterm connect [[$nearest findITerm CLK] getNet]
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] assoc_members.tcl]
detailed_placement
check_placement -verbose
