source [file join [file dirname [info script]] scan_common.tcl]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its drive and flavour under the same name, with SE on scan_en. SI stays open until
# placement orders the chains. A register whose D comes straight from another clock's register is a synchronizer's
# first stage and stays a plain flop, so that it feeds only its second stage.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [clock_domain_registers]

set swapped 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {![dict exists $domains $name]} {
    error "scan_swap: $name is clocked by neither clock port"
  }
  set source [driving_register [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict get $domains [$source getName]] ne [dict get $domains $name]} {
    incr synchronizers
    continue
  }

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
utl::report "scan_swap: $swapped scan flops, $synchronizers synchronizer first stages and $plain plain flops in all"
