# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest register that shared its net before the tree.
foreach {iterm registers} $::chest_macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance 1e18
  foreach register $registers {
    set box [$register getBBox]
    set d [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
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
