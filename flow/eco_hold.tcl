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

# Global routing follows the edits from here, so that only the nets that they touch get new guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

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
# The touched nets lose their wires and get new guides, and the router routes them on the routed block. Holding every
# other net as a special net would save memory, but the router then crashed writing pin access points back.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_hold_congestion.rpt
set drc_report $::env(REPORTS_DIR)/eco_hold_route_drc.rpt

# The router can stop with DRT-1231 on a pin of an untouched net that it finds no access point for. That net loses
# its wires and gets new guides too, and the route starts again.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1} message]} break
  if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
    error "eco_hold: detailed route stopped: $message"
  }
  set log [open $::env(LOG_DIR)/eco_hold.log]
  set pins {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
    lappend pins [string map {\\ {}} $pin_name]
  }
  close $log
  global_route -start_incremental
  foreach pin_name [lsort -unique $pins] {
    set slash [string last / $pin_name]
    set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    utl::report "eco_hold: route attempt $attempt stopped at $pin_name, net [$net getName] is routed again"
  }
  global_route -end_incremental
}

set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $report
utl::report "eco_hold: $violations routing violations"
if {$violations} {
  error "eco_hold: $violations routing violations remain"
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
