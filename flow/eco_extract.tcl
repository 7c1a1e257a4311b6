# Parasitics of a routed database, for the ECO stages that time it. Extraction reorders the database's wires and
# drops their patches, so this session writes only the SPEF, never the database.
read_db $::env(CHEST_EXTRACT_DB)

# The technology LEF gives the cuts no resistance; the platform's RC settings give each cut's, in kilohms.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "eco_extract: no cut resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CHEST_EXTRACT_SPEF)
