# ASSOCIATION REGION MEMBERS
# Repair buffers join no group, so those inserted under u_assoc are added here before each legalization, which then
# keeps them in the region with the rest of the unit.
set group [[ord::get_db_block] findGroup assoc_group]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "u_assoc/*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr added
  }
}
utl::report "assoc_members: $added cells joined assoc_group"
