source [file join [file dirname [info script]] scan_common.tcl]

# SCAN CHAINS
# Registers of a clock are cut into strips of equal count from west to east, one chain a strip. A chain climbs the
# west half of its strip and comes back down the east half, so both ends lie at the south edge near its ports.
set block [ord::get_db_block]

# The net that a port's pad-side buffer leaves toward the core, or the port's own net
proc core_side_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The pin or port that a scan output must drive: the output buffer's input if there is one, else the port
proc scan_output_sink {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

# Moves a sink from its old driver, a tie cell in the RTL's stand-in, to a new net
proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $sink connect $net
}

# The RTL ties scan_out low, so the flow put no buffer at these ports. The port gets one beside its pin, and the
# buffer's input is returned as the chain's sink.
proc port_buffer {bterm port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$port"]
  move_sink $bterm [odb::dbNet_create $block "scan_out_net_$port"]
  [$buffer findITerm Y] connect [$bterm getNet]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {2 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch {registers first_port count} {
  set by_x [lsort -integer -index 1 [lmap inst $registers {list $inst {*}[location $inst]}]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]

    set port [expr {$first_port + $chain}]
    set previous [core_side_net "scan_in\[$port\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }
    set sink [scan_output_sink "scan_out\[$port\]"]
    if {[string match *dbBTerm $sink]} {
      set sink [port_buffer $sink $port]
    }
    move_sink $sink $previous
    utl::report "scan_stitch: chain $port has [llength $order] flops"
  }
}

set domains [clock_domain_registers]
set by_clock [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict lappend by_clock [dict get $domains [$inst getName]] $inst
  }
}
lassign $::env(CHEST_SCAN_CHAINS) core_chains register_chains
stitch [dict get $by_clock clk_core] 0 $core_chains
stitch [dict get $by_clock clk_reg] $core_chains $register_chains

# Cells added since the grid was built, such as the port buffers, join the supplies
global_connect
