# Parasitics of a routed database, for the ECO stages that time it. Extraction reorders the database's wires and
# drops their patches, so this session writes only the SPEF, never the database.
read_db $::env(CHEST_EXTRACT_DB)

source [file join [file dirname [info script]] timing_setup.tcl]
chest_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CHEST_EXTRACT_SPEF)
