# CLOCK DOMAINS
# Registers reached from a clock port through clock gates, buffers and inverters, as {instance clock_port} pairs.
proc clock_domain_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {clk_core clk_reg} {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set found [$inst getName] $port
        } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [$out getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

# The register that drives a net, through buffers and inverters; empty for a port, a gate or nothing.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} { return $driver }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
