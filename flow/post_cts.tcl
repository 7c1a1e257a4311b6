source [file join [file dirname [info script]] macro_clocks.tcl]

# HOLD BUFFERS
# The platform bars every *xp* cell, which takes the HB delay cells too. Hold repair gets them back, since HB4xp67
# delays about 36 ps at FF against 15 ps for BUFx2.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] assoc_members.tcl]
detailed_placement
check_placement -verbose
