source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CHEST_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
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
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The timer sees extracted parasitics only through a SPEF, so they pass through a file of this session's own.
  set spef $::env(CHEST_RUN)/chest_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  utl::warn FLW 902 "[file tail $::env(CHEST_DB)] has no detailed routes: the $corner model rests on estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

# MODEL
set ::clock_tree_built 1
read_sdc $::env(CHEST_VIEW_SDC)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name chest_$corner -cell_name chest $::env(CHEST_VIEWS)/chest_$corner.lib
