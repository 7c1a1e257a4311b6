# ASSOCIATION REGION MEMBERS
# Hold buffers that the repair in global route puts under u_assoc join no group, and its legalization leaves them
# just outside the region. They join the region here, and their nets are routed again.
global_route -start_incremental
source [file join [file dirname [info script]] assoc_members.tcl]
detailed_placement
global_route -end_incremental
