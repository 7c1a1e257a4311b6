# CHECK OF A ROUTING ROUND AGAINST THE HELD NETS
# The router takes held nets as fixed special wiring and applies neither corner spacing nor end-of-line keep-out
# between them and the nets that it routes, so a round can end with no violation and still leave such markers. This
# session takes the placed ECO database (eco_placed.odb), in which every held net has its wiring as before, copies
# in the wiring of the round's routed nets from the round's DEF as flow/eco_revb_wires.tcl does, and runs the router's
# check_drc around the routed nets (flow/eco_held_check.tcl). A held net that shares a marker with a routed net is
# added to CHEST_ECO_RELEASED and the session stops, so that the next round routes it too. In the routing session
# itself the check cannot serve: the held nets have no regular wiring left there, and it found none of the markers.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
source [file join [file dirname [info script]] eco_held_check.tcl]
read_db $::env(RESULTS_DIR)/eco_placed.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set names {}
set source [open $::env(CHEST_ECO_ROUTED_NETS)]
foreach name [split [read $source] \n] {
  if {$name ne ""} { dict set names $name 1 }
}
close $source
set copied [chest_wires_from_def $::env(CHEST_ECO_ROUTED_DEF) $names]
if {$copied != [dict size $names]} {
  error "eco_route_check: [dict size $names] routed nets listed, $copied found in $::env(CHEST_ECO_ROUTED_DEF)"
}

set blocking [chest_held_markers $block $names $::env(REPORTS_DIR)/eco_route_check]
if {$chest_held_supply_markers} {
  error "eco_route_check: $chest_held_supply_markers markers between a routed net and a supply net"
}
if {[dict size $blocking]} {
  set out [open $::env(CHEST_ECO_RELEASED) a]
  foreach name [lsort [dict keys $blocking]] {
    puts $out $name
  }
  close $out
  error "eco_route_check: [dict size $blocking] held nets released for the next round"
}
utl::report "eco_route_check: no marker between the [dict size $names] routed nets and a held net"
