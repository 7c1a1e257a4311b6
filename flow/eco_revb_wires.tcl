# REVISION B DATABASE
# The placed patch (eco_placed.odb from flow/eco_revb.tcl) takes the wiring of the nets that
# flow/eco_route_held.tcl routed, from its DEF, then fill goes into the gaps that the patch left.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_wires.tcl]
read_db $::env(RESULTS_DIR)/eco_placed.odb
set block [ord::get_db_block]

set names {}
set source [open $::env(CHEST_ECO_ROUTED_NETS)]
foreach name [split [read $source] \n] {
  if {$name ne ""} { dict set names $name 1 }
}
close $source
set copied [chest_wires_from_def $::env(CHEST_ECO_ROUTED_DEF) $names]
if {$copied != [dict size $names]} {
  error "eco_revb_wires: [dict size $names] routed nets listed, $copied found in $::env(CHEST_ECO_ROUTED_DEF)"
}
set unrouted {}
dict for {name one} $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco_revb_wires: [llength $unrouted] nets are not routed, such as [lindex $unrouted 0]"
}
utl::report "eco_revb_wires: wiring of $copied nets copied"

# Nets released from hold were routed again too.
set report [open $::env(REPORTS_DIR)/eco_revb_cells.txt a]
puts $report "routed [dict size $names]"
foreach name [lsort [dict keys $names]] {
  puts $report "routed $name"
}
close $report

filler_placement -prefix ECO_REVB_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join [file dirname $::env(CHEST_ECO_START)] 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
