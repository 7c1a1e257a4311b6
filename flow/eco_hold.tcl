source $::env(SCRIPTS_DIR)/load.tcl

# START DATABASE
set start $::env(CHEST_HOLD_START)
read_db $start
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(0.27 * $dbu)}]
set group [$block findGroup assoc_group]
set fence [lindex [[$block findRegion assoc_region] getBoundaries] 0]
set delay_master [[ord::get_db] findMaster $::env(CHEST_HOLD_CELL)]

# Database names escape the brackets of a register's name, and the list does not.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DELAY CELLS
# Each listed register input gets a delay cell of its own, fed from the input's old net and placed beside the
# register. Only that net and the new one change.
set touched {}
set added {}
set source [open $::env(CHEST_HOLD_LIST)]
set count 0
foreach line [split [read $source] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set pin_name [lindex $line 0]
  set slash [string last / $pin_name]
  set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_hold: no register [string range $pin_name 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_hold: no net on $pin_name"
  }
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $delay_master "hold_eco_$count"]
  set new_net [odb::dbNet_create $block "hold_eco_net_$count"]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  lassign [centre $inst] x y
  $buffer setLocation $x [expr {$y / $row * $row}]
  $buffer setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $buffer
  }
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
  dict set added [$buffer getName] [list $buffer $x $y]
  incr count
}
close $source
utl::report "eco_hold: $count delay cells of $::env(CHEST_HOLD_CELL)"

# PLACEMENT
# Fill goes around each new cell, and every other cell is locked while the legalizer runs.
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [centre $inst] x y
  dict lappend fill_by_row [expr {$y / $row}] [list $x $inst]
}
set window [expr {round(2.0 * $dbu)}]
dict for {name entry} $added {
  lassign $entry buffer x y
  set target_row [expr {$y / $row}]
  for {set r [expr {$target_row - 2}]} {$r <= $target_row + 2} {incr r} {
    if {![dict exists $fill_by_row $r]} continue
    set kept {}
    foreach fill [dict get $fill_by_row $r] {
      lassign $fill fill_x inst
      if {abs($fill_x - $x) < $window} {
        odb::dbInst_destroy $inst
      } else {
        lappend kept $fill
      }
    }
    dict set fill_by_row $r $kept
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name entry} $added {
  lassign $entry buffer x y
  lassign [centre $buffer] bx by
  set moved [expr {max($moved, abs($bx - $x) + abs($by - $y))}]
}
utl::report [format "eco_hold: delay cells legalized at most %.2f um from their registers" [expr {$moved / double($dbu)}]]
global_connect

# ROUTING
# Only the touched nets are routed again. Every other signal net is held as a special net, its wiring copied to
# special wires, so the router keeps it and routes around it, since the whole design would need about 40 GB. Where
# the router cannot clear a violation against a held net, that net is released and routed too, and the round starts
# again.
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set path_itr [odb::new_dbWirePathItr]

proc hold {net} {
  global path path_shape path_itr
  $net clearGuides
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
}

proc release {net} {
  $net destroySWires
  $net clearSpecial
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  hold $net
  dict set held [$net getName] $net
}
utl::report "eco_hold: [dict size $touched] nets to route, [dict size $held] held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $::env(REPORTS_DIR)/eco_hold_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_hold_congestion.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1

  set violations 0
  set blocking {}
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $held $name]} { dict set blocking $name [dict get $held $name] }
    }
  }
  close $report
  utl::report "eco_hold: routing round $round, $violations violations, [dict size $blocking] held nets among them"
  if {!$violations || ![dict size $blocking]} break
  dict for {name net} $blocking {
    release $net
    dict unset held $name
    dict set touched $name $net
  }
}
if {$violations} {
  error "eco_hold: $violations routing violations remain"
}

dict for {name net} $held {
  release $net
}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    error "eco_hold: net $name is not routed"
  }
}

# FILL
filler_placement -prefix HOLD_ECO_FILL_ $::env(FILL_CELLS)
check_placement

# CLOSED DATABASE
set report [open $::env(REPORTS_DIR)/eco_hold_cells.txt w]
puts $report "added $count"
foreach name [lsort [dict keys $added]] {
  puts $report "added $name $::env(CHEST_HOLD_CELL)"
}
puts $report "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
