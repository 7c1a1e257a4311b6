source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] assoc_members.tcl]
