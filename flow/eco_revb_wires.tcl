# REVISION B DATABASE
# The routing rounds leave the placed patch with the wiring of every net that they routed (CHEST_ECO_MERGED.odb,
# from flow/eco_route_check.tcl); fill goes into the gaps that the patch left.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHEST_ECO_MERGED).odb
set block [ord::get_db_block]

set names {}
set source [open $::env(CHEST_ECO_ROUTED_ALL)]
foreach name [split [read $source] \n] {
  if {$name ne ""} { dict set names $name 1 }
}
close $source
set unrouted {}
dict for {name one} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_revb_wires: no net $name" }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco_revb_wires: [llength $unrouted] nets are not routed, such as [lindex $unrouted 0]"
}

# Every net that a round routed
set report [open $::env(REPORTS_DIR)/eco_revb_cells.txt a]
puts $report "routed [dict size $names]"
foreach name [lsort [dict keys $names]] {
  puts $report "routed $name"
}
close $report
utl::report "eco_revb_wires: [dict size $names] nets routed in the rounds"

filler_placement -prefix ECO_REVB_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join [file dirname $::env(CHEST_ECO_START)] 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
