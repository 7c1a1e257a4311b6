source $::env(SCRIPTS_DIR)/load.tcl

# START DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(CHEST_ECO_START)
read_db $start
# The start database's constraints, which the flow keeps beside its filled database
read_sdc [file join [file dirname $start] 6_1_fill.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(CHEST_ECO_PATCH)

# PATCH NETS
# Database names escape the brackets of a register's name, and the netlist that the patch came from does not.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

# The patch names a net of the database by a pin on it or by its port, and its own nets by name.
proc eco_net {reference} {
  global block new_nets
  lassign $reference kind name pin
  switch $kind {
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco_revb: no net on $name/$pin"
      }
      return [[$inst findITerm $pin] getNet]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
  }
  error "eco_revb: unknown net reference $reference"
}

# Every net whose pins change is routed again, so each is recorded here
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

set new_nets {}
set touched {}
set added_cells {}
set flop_place {}

# CLOCK LEAF AND SCAN CHAIN OF THE NEW FLOPS
# A new flop hangs on the leaf of its clock gate that drives the fewest sinks, and joins the scan chain right after
# the first register of that leaf by name.
proc gate_leaves {gate_net} {
  global block
  set leaves {}
  set pending [list [$block findNet $gate_net]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [list $sinks [$net getName] $net]
    }
  }
  return [lsort -integer -index 0 [lsort -index 1 $leaves]]
}

# The scan input pin that a scan output reaches through buffers and inverters
proc chain_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      return $bterm
    }
  }
  error "eco_revb: the chain ends after [$net getName]"
}

# CELLS
# Clock, scan enable and scan input of a new flop are left for the stitching below.
set flops {}
foreach entry $eco_cells {
  lassign $entry name master_name scope connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  dict set added_cells $name $inst
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "clock"} {
      lappend flops [list $inst [lindex $reference 1]]
      continue
    }
    if {[lindex $reference 0] in {scan_in scan_enable}} continue
    set net [eco_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# STITCHING
set scan_links {}
foreach entry $flops {
  lassign $entry inst gate_net
  set leaf [lindex [gate_leaves $gate_net] 0]
  set leaf_net [lindex $leaf 2]
  set neighbour ""
  foreach iterm [$leaf_net getITerms] {
    set candidate [$iterm getInst]
    if {[regexp {^SDF} [[$candidate getMaster] getName]] && [$candidate getName] ne [$inst getName]
        && ($neighbour eq "" || [string compare [$candidate getName] [$neighbour getName]] < 0)} {
      set neighbour $candidate
    }
  }
  [$inst findITerm CLK] connect $leaf_net
  touch $leaf_net
  set scan_enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_enable
  touch $scan_enable

  set successor [chain_successor [[$neighbour findITerm QN] getNet]]
  if {![string match *dbITerm $successor]} {
    error "eco_revb: [$neighbour getName] is the last flop of its chain"
  }
  set chain_in [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $chain_in
  touch $chain_in
  $successor connect [[$inst findITerm QN] getNet]
  lappend scan_links [list $inst $successor]
  utl::report "eco_revb: [$inst getName] on leaf [$leaf_net getName] of [lindex $leaf 0] sinks, after\
    [$neighbour getName] and before [[$successor getInst] getName] in its scan chain"
  dict set flop_place [$inst getName] $neighbour
}

# CHANGED REGISTERS
set swept_nets {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend swept_nets [[$iterm getNet] getName]
  $iterm disconnect
  set net [eco_net $reference]
  $iterm connect $net
  touch $net
}

# DEAD GATES
# A net that lost its last load goes, with the gate that drove it, and so on up the cone.
set removed_cells {}
while {[llength $swept_nets]} {
  set net [$block findNet [lindex $swept_nets 0]]
  set swept_nets [lrange $swept_nets 1 end]
  if {$net eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} {
    dict unset touched [$net getName]
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    touch $net
    continue
  }
  if {$driver ne "" && ![regexp {^(SDF|DFF|ICG|fake)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend swept_nets [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}

# ENABLE DRIVE
# A new flop is an SDFHx1, whose one output is weak, and its loads lie across the association region. On the layout
# of release 1.0.2 that net reached 14 loads in a box of 27 by 71 um and read 372 ps of slew at SS, against 320. A
# buffer beside the flop now drives every load but the scan link, which stays on the flop for the hold timing below.
set drive_master_name BUFx4f_ASAP7_75t_L
foreach link $scan_links {
  lassign $link flop successor
  set output [[$flop findITerm QN] getNet]
  set name [regsub {\$.*$} [$flop getName] {}]_drive
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $drive_master_name] $name]
  set driven [odb::dbNet_create $block ${name}_y]
  set moved_loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getName] eq [[$successor getInst] getName]
        && [[$iterm getMTerm] getName] eq [[$successor getMTerm] getName]} continue
    lappend moved_loads $iterm
  }
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $driven
  touch $output
  touch $driven
  dict set added_cells $name $buffer
  dict set flop_place $name [dict get $flop_place [$flop getName]]
  utl::report "eco_revb: $name ($drive_master_name) drives [llength $moved_loads] loads of [$flop getName]"
}

# SCAN LINK HOLD
# A new flop joins its chain after the delay cells that held revision A's link to the next register, which then
# reaches a register on another leaf straight from the new flop: on the first routed patch that link missed hold by
# 14.6 ps at FF. So the link is timed here, mode flow at the fast corner, on the start's extracted parasitics
# (6_final.spef beside it). The new nets have none, so they read as wires without delay, which underestimates the
# data path and so errs on the safe side for hold. Delay buffers go in ahead of the next register's scan input
# until the link holds scan_hold_margin ps, the margin that the flow's hold repair keeps.
set scan_hold_margin 10.0
set delay_master_name BUFx2_ASAP7_75t_L
set delay_place {}
if {[llength $scan_links]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join [file dirname $start] 6_final.spef]
  }
}

proc link_hold_slack {pin_name} {
  set slack ""
  foreach path [find_timing_paths -path_delay min -corner fast -to [get_pins $pin_name]] {
    set path_slack [get_property $path slack]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  if {$slack eq ""} {
    error "eco_revb: no hold path ends at $pin_name"
  }
  return $slack
}

foreach link $scan_links {
  lassign $link flop successor
  set successor_inst [$successor getInst]
  set pin_name "[$successor_inst getName]/[[$successor getMTerm] getName]"
  set base [regsub {\$.*$} [$flop getName] {}]
  set before [link_hold_slack $pin_name]
  set slack $before
  set count 0
  while {$slack < $scan_hold_margin} {
    if {$count >= 8} {
      error "eco_revb: $pin_name still holds only $slack ps after $count delay buffers"
    }
    set name ${base}_scan_delay$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master_name] $name]
    set link_net [$successor getNet]
    set delayed [odb::dbNet_create $block ${name}_y]
    $successor disconnect
    [$buffer findITerm A] connect $link_net
    [$buffer findITerm Y] connect $delayed
    $successor connect $delayed
    touch $link_net
    touch $delayed
    dict set added_cells $name $buffer
    dict set delay_place $name $successor_inst
    incr count
    set slack [link_hold_slack $pin_name]
  }
  utl::report [format "eco_revb: scan link %s to %s holds %.1f ps at the fast corner, %.1f ps after %d %s" \
    [$flop getName] $pin_name $before $slack $count $delay_master_name]
}
utl::report "eco_revb: [dict size $added_cells] cells added, [llength $removed_cells] removed"

# PLACEMENT
# A new cell starts at the centre of the cells it connects to, inside the association region if it belongs to the
# unit, a new flop beside the register after which it joined the chain, and a delay buffer of its scan link beside
# the register that the link reaches. Fill is cleared only around these
# points, and every other cell is locked while the legalizer runs.
set group [$block findGroup assoc_group]
set fence [lindex [[$block findRegion assoc_region] getBoundaries] 0]
set row [expr {round(0.27 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets {}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $added_cells {
    if {[dict exists $targets $name]} continue
    if {[dict exists $flop_place $name]} {
      dict set targets $name [centre [dict get $flop_place $name]]
      continue
    }
    if {[dict exists $delay_place $name]} {
      dict set targets $name [centre [dict get $delay_place $name]]
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $added_cells $other_name]} {
          if {[dict exists $targets $other_name]} { lappend points [dict get $targets $other_name] }
        } else {
          lappend points [centre [$other getInst]]
        }
      }
    }
    if {![llength $points] && $pass < 3} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set count [expr {max([llength $points], 1)}]
    dict set targets $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

# Fill by row, for the room beside the region and for the clearing
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [centre $inst] x y
  set box [$inst getBBox]
  dict lappend fill_by_row [expr {$y / $row}] [list $x $inst [$box xMin] [$box xMax]]
}

# Whether the clearing around a point outside the region frees a run of fill as wide as the cell in one row
proc room {fill_by_row x y width fence row} {
  set window [expr {round(5.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set target_row [expr {int($y) / $row}]
  for {set r [expr {$target_row - 4}]} {$r <= $target_row + 4} {incr r} {
    if {![dict exists $fill_by_row $r]} continue
    set spans {}
    set fill_y [expr {$r * $row + $row / 2}]
    foreach entry [dict get $fill_by_row $r] {
      lassign $entry fill_x inst xmin xmax
      if {abs($fill_x - $x) >= $window} continue
      if {$fill_x > [$fence xMin] && $fill_x < [$fence xMax] && $fill_y > [$fence yMin] && $fill_y < [$fence yMax]} continue
      lappend spans [list $xmin $xmax]
    }
    set start ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span xmin xmax
      if {$start eq "" || $xmin > $end} {
        set start $xmin
      }
      set end $xmax
      if {$end - $start >= $width} {
        return 1
      }
    }
  }
  return 0
}

dict for {name inst} $added_cells {
  lassign [dict get $targets $name] x y
  set master [$inst getMaster]
  if {[string match "u_assoc/*" $name]} {
    $group addInst $inst
    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
  } elseif {$x > [$fence xMin] - [$master getWidth] && $x < [$fence xMax] && $y > [$fence yMin] - $row
            && $y < [$fence yMax]} {
    # Outside the unit, so out of its region by the shortest way that has room. The track store abuts the region's
    # west side, where a cell pushed out finds no free site.
    set moves [list [list [expr {$x - [$fence xMin] + [$master getWidth]}] x [expr {[$fence xMin] - [$master getWidth]}]] \
      [list [expr {[$fence xMax] - $x}] x [$fence xMax]] \
      [list [expr {$y - [$fence yMin] + $row}] y [expr {[$fence yMin] - $row}]] \
      [list [expr {[$fence yMax] - $y}] y [$fence yMax]]]
    set moves [lsort -real -index 0 $moves]
    lassign [lindex $moves 0] distance axis value
    foreach move $moves {
      lassign $move candidate_distance candidate_axis candidate_value
      set candidate_x [expr {$candidate_axis eq "x" ? $candidate_value : $x}]
      set candidate_y [expr {$candidate_axis eq "y" ? $candidate_value : $y}]
      if {[room $fill_by_row $candidate_x $candidate_y [$master getWidth] $fence $row]} {
        lassign $move distance axis value
        break
      }
      utl::report "eco_revb: $name has no room at ($candidate_x, $candidate_y) beside the region"
    }
    set $axis $value
  }
  dict set targets $name [list $x $y]
  $inst setLocation [expr {int($x)}] [expr {int($y) / $row * $row}]
  $inst setPlacementStatus PLACED
}

# Cells outside the region go among the densely packed register unit, so they get a wider clearing.
set fill_removed 0
dict for {name target} $targets {
  lassign $target x y
  if {[string match "u_assoc/*" $name]} {
    set fill_window [expr {round(2.0 * $dbu)}]
    set rows 2
  } else {
    set fill_window [expr {round(5.0 * $dbu)}]
    set rows 4
  }
  set target_row [expr {int($y) / $row}]
  for {set r [expr {$target_row - $rows}]} {$r <= $target_row + $rows} {incr r} {
    if {![dict exists $fill_by_row $r]} continue
    set kept {}
    foreach entry [dict get $fill_by_row $r] {
      lassign $entry fill_x inst
      if {abs($fill_x - $x) < $fill_window} {
        odb::dbInst_destroy $inst
        incr fill_removed
      } else {
        lappend kept $entry
      }
    }
    dict set fill_by_row $r $kept
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name inst} $added_cells {
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
utl::report [format "eco_revb: %d new cells legalized, at most %.2f um from their targets; %d fill cells cleared" \
  [dict size $added_cells] [expr {$moved / double($dbu)}] $fill_removed]
global_connect

# The placed patch, for checks of the netlist before routing
if {[info exists ::env(CHEST_ECO_PLACED)]} {
  write_db $::env(CHEST_ECO_PLACED)
}

# ROUTED LATER
# The touched nets lose their wires. flow/eco_route_held.tcl routes them in a scratch database read from this DEF,
# with every other net held as it is, and flow/eco_revb_wires.tcl copies their new wiring into this database.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $::env(REPORTS_DIR)/eco_revb_cells.txt w]
puts $report "added [dict size $added_cells]"
foreach name [lsort [dict keys $added_cells]] {
  puts $report "added $name [[[dict get $added_cells $name] getMaster] getName]"
}
puts $report "removed [llength $removed_cells]"
foreach name [lsort $removed_cells] {
  puts $report "removed $name"
}
puts $report "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
set names [open $::env(RESULTS_DIR)/eco_new_cells.txt w]
foreach name [lsort [dict keys $added_cells]] {
  puts $names $name
}
close $names
set names [open $::env(RESULTS_DIR)/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $names $name
}
close $names
write_db $::env(RESULTS_DIR)/eco_placed.odb
write_def $::env(RESULTS_DIR)/eco_placed.def
