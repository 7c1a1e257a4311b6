source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES
# The flow defines only slow and fast, so the typical list is built from the platform's, with the SRAMs' own views.
set corner $::env(CHEST_CORNER)
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
# Run-time copies of the sequential libraries, whose clock gates pass the clock in every mode (flow/timing_setup.tcl)
source [file join [file dirname [info script]] timing_setup.tcl]
foreach library [chest_liberty $libraries $::env(CHEST_VIEWS)/../lib_icg_timed_$corner] {
  read_liberty $library
}
read_db $::env(CHEST_DB)

# PARASITICS
# Only detailed routes can be extracted. A database from global routing, used to try the views before routing has
# finished, gets estimates from its routes instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(CHEST_VIEWS)/chest_$corner.spef
if {$routed} {
  chest_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The timer sees extracted parasitics only through a SPEF
  write_spef $spef
  read_spef $spef
} else {
  utl::warn FLW 902 "[file tail $::env(CHEST_DB)] has no detailed routes: the $corner views rest on estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing -spef_file $spef
}

# MODEL
set ::clock_tree_built 1
read_sdc $::env(CHEST_VIEW_SDC)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name chest_$corner -cell_name chest $::env(CHEST_VIEWS)/chest_$corner.lib
