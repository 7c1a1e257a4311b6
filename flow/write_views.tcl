source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHEST_DB)

# NETLIST
# Taps and fillers carry no logic, so the netlist leaves them out, as the flow's final netlist does. It is flat,
# without supply pins, and matches the names in the SPEF.
write_verilog -remove_cells [find_physical_only_masters] $::env(CHEST_VIEWS)/chest.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(CHEST_VIEWS)/chest.lef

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
  write_spef $::env(CHEST_VIEWS)/chest.spef
} else {
  utl::warn FLW 902 "[file tail $::env(CHEST_DB)] has no detailed routes: chest.spef holds estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing -spef_file $::env(CHEST_VIEWS)/chest.spef
}
