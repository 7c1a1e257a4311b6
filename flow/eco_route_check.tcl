# CHECK OF A ROUTING ROUND AGAINST THE HELD NETS
# The router takes held nets as fixed special wiring and applies neither corner spacing nor end-of-line keep-out
# between them and the nets that it routes, so a round can end with no violation and still leave such markers. This
# session takes the whole wiring as the round before left it (CHEST_ECO_MERGED.odb, or the placed patch,
# eco_placed.odb, after the first round), copies in the wiring of the round's routed nets from the round's DEF, and
# runs the router's check_drc around them (flow/eco_held_check.tcl). In the routing session itself the check cannot
# serve: the held nets have no regular wiring left there, and it found none of the markers.
# The result is written as CHEST_ECO_MERGED.odb and .def, for the next round and the final wiring step. The routed
# nets that share a marker with a held net, with every net that the router's report named (CHEST_ECO_NAMED), are the
# next round's (CHEST_ECO_REROUTE), and the session then stops with an error; with none, the routing is done. The
# held side keeps its wiring. Since the router would take the same path again beside the same held wiring, each
# new marker's box goes into CHEST_ECO_BLOCKAGES, which the next round puts in as routing obstructions on the
# marker's layer. Every marker is kept in CHEST_ECO_MARKERS. Where a marker comes back within CHEST_ECO_RECUR nm (100
# by default) of an earlier one on its layer, the routed net had no way round the obstruction (a pin's only access,
# say): both nets of that marker join CHEST_ECO_HOT, whose nets are routed again in every later round, together, so
# that the router applies corner spacing between them, and no obstruction is put there. Every net routed in any round
# is listed in CHEST_ECO_ROUTED_ALL.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
source [file join [file dirname [info script]] eco_held_check.tcl]
set merged $::env(CHEST_ECO_MERGED)
read_db [expr {[file exists $merged.odb] ? "$merged.odb" : "$::env(RESULTS_DIR)/eco_placed.odb"}]
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

proc read_names {file} {
  set names {}
  if {![file exists $file]} { return $names }
  set source [open $file]
  foreach name [split [read $source] \n] {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $source
  return $names
}

set names [read_names $::env(CHEST_ECO_ROUTED_NETS)]
set copied [chest_wires_from_def $::env(CHEST_ECO_ROUTED_DEF) $names]
if {$copied != [dict size $names]} {
  error "eco_route_check: [dict size $names] routed nets listed, $copied found in $::env(CHEST_ECO_ROUTED_DEF)"
}

lassign [chest_held_markers $block $names $::env(REPORTS_DIR)/eco_route_check] next boxes
if {$chest_held_supply_markers} {
  error "eco_route_check: $chest_held_supply_markers markers between a routed net and a supply net"
}
set marked [dict size $next]

# Markers that come back beside an earlier one: both of their nets join the nets routed in every later round
set dbu [$block getDbUnitsPerMicron]
set recur [expr {([info exists ::env(CHEST_ECO_RECUR)] ? $::env(CHEST_ECO_RECUR) : 100) * $dbu / 1000.0}]
set earlier {}
if {[file exists $::env(CHEST_ECO_MARKERS)]} {
  set source [open $::env(CHEST_ECO_MARKERS)]
  foreach line [split [read $source] \n] {
    if {$line ne ""} { lappend earlier $line }
  }
  close $source
}
set hot [read_names $::env(CHEST_ECO_HOT)]
set recurring 0
set obstructions {}
foreach box $boxes {
  lassign $box layer x0 y0 x1 y1 others routed
  set again 0
  foreach old $earlier {
    lassign $old old_layer ox0 oy0 ox1 oy1
    if {$old_layer eq $layer && abs(($x0 + $x1) - ($ox0 + $ox1)) <= 2 * $recur
        && abs(($y0 + $y1) - ($oy0 + $oy1)) <= 2 * $recur} {
      set again 1
      break
    }
  }
  if {!$again} {
    lappend obstructions [lrange $box 0 4]
    continue
  }
  incr recurring
  foreach name [concat $others $routed] {
    dict set hot $name 1
  }
  utl::report "eco_route_check: a marker on $layer at ([expr {double($x0) / $dbu}], [expr {double($y0) / $dbu}])\
    came back, beside [join $others ,]"
}
# If another round is needed, the hot nets are routed in it again
set named [read_names $::env(CHEST_ECO_NAMED)]
if {[llength $boxes] || [dict size $named]} {
  dict for {name one} $hot {
    dict set next $name 1
  }
}
set out [open $::env(CHEST_ECO_HOT) w]
foreach name [lsort [dict keys $hot]] {
  puts $out $name
}
close $out
utl::report "eco_route_check: $recurring markers came back, [dict size $hot] nets routed in every round from now on"
set out [open $::env(CHEST_ECO_MARKERS) a]
foreach box $boxes {
  puts $out [lrange $box 0 4]
}
close $out

dict for {name one} $named {
  dict set next $name 1
}

set out [open $::env(CHEST_ECO_BLOCKAGES) w]
foreach box $obstructions {
  puts $out $box
}
close $out

write_db $merged.odb
write_def $merged.def
set all [read_names $::env(CHEST_ECO_ROUTED_ALL)]
set all [dict merge $all $names]
set out [open $::env(CHEST_ECO_ROUTED_ALL) w]
foreach name [lsort [dict keys $all]] {
  puts $out $name
}
close $out
utl::report "eco_route_check: [dict size $names] nets routed in this round, [dict size $all] in all rounds"

if {[dict size $next]} {
  set out [open $::env(CHEST_ECO_REROUTE) w]
  foreach name [lsort [dict keys $next]] {
    puts $out $name
  }
  close $out
  error "eco_route_check: $marked routed nets beside [llength $boxes] check markers ($recurring of them beside an\
    earlier one), [dict size $next] nets to route in the next round with those that the router named and the nets\
    routed in every round"
}
utl::report "eco_route_check: no marker between a routed net and a held net, and no router violation"
