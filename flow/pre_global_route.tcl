# CLOCK WIRES
# Clock nets route on M4 to M7, as the tree was built for the M5 figure. A clock wire on M2 or M3 has more than twice
# the resistance that the repair after the tree assumed.
set_routing_layers -clock M4-M7
set_wire_rc -clock -layer M5

# HOLD BUFFERS
# The stage bars the platform's cells again after this hook. Its pattern *xp* would take the HB delay cells too, so
# it gives way to the list of the other *xp* cells.
set barred {}
foreach cell [get_lib_cells {*xp*_ASAP7*}] {
  if {![string match HB* [get_name $cell]]} {
    lappend barred [get_name $cell]
  }
}
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) {*xp*_ASAP7*}] \
  [lsort -unique $barred]]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
