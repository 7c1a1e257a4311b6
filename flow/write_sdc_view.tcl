source $::env(SCRIPTS_DIR)/util.tcl
# Run-time copies of the sequential libraries, whose clock gates pass the clock in every mode (flow/timing_setup.tcl)
source [file join [file dirname [info script]] timing_setup.tcl]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file [chest_liberty $::env([string toupper $corner]_LIB_FILES) $::env(CHEST_VIEWS)/../lib_icg_timed] {
    read_liberty -corner $corner $lib_file
  }
}
read_db $::env(CHEST_DB)

# Each corner reads its own SPEF, as in sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHEST_VIEWS)/chest_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(CHEST_VIEW_SDC)
write_sdc -no_timestamp -digits 2 $::env(CHEST_VIEWS)/chest_$::env(CHEST_MODE).sdc
