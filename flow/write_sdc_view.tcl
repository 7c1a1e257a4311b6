source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHEST_DB)
read_spef $::env(CHEST_VIEWS)/chest.spef

set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
write_sdc -no_timestamp -digits 2 $::env(CHEST_VIEWS)/chest_$::env(CHEST_MODE).sdc
