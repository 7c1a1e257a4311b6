source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHEST_DB)

# Each corner reads its own SPEF, as in sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHEST_VIEWS)/chest_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(CHEST_VIEW_SDC)
write_sdc -no_timestamp -digits 2 $::env(CHEST_VIEWS)/chest_$::env(CHEST_MODE).sdc
