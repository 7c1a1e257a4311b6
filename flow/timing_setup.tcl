# TIMING SET-UP SHARED BY THE ECO STAGES AND THE HAND-OFF VIEWS
# Sourced by scripts that time a routed database outside the flow's own stages.

# The ICG cells' CLK to GCLK fall arcs carry a condition on ENA and SE. Where case analysis holds ENA or SE at 1,
# OpenSTA then passes no rising edge through the gate and leaves the registers behind it untimed, while the sign-off
# command times them. chest_liberty returns the library files with each sequential library replaced by a run-time
# copy, in COPIES, without that condition.
proc chest_liberty {files copies} {
  file mkdir $copies
  set result {}
  foreach lib_file $files {
    if {[string match *_SEQ_* [file tail $lib_file]]} {
      set source [open $lib_file]
      set text [read $source]
      close $source
      set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
      if {$removed == 0} {
        error "chest_liberty: no conditional ICG arc in $lib_file"
      }
      set lib_file $copies/[file tail $lib_file]
      set copy [open $lib_file w]
      puts -nonewline $copy $text
      close $copy
    }
    lappend result $lib_file
  }
  return $result
}

# The technology LEF gives the cuts no resistance; the platform's RC settings give each cut's, in kilohms.
proc chest_cut_resistance {} {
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
    error "chest_cut_resistance: no cut resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
}
