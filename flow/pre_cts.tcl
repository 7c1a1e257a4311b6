# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, the M5 figure is 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. Their clock
# pins leave the net here and join the leaf net of the nearest register of the same net after the tree is built.
set ::chest_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach sink [$net getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {![llength $registers]} {
      utl::warn FLW 901 "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
      continue
    }
    lappend ::chest_macro_clocks $iterm $registers
    $iterm disconnect
  }
}
utl::report "pre_cts: [expr {[llength $::chest_macro_clocks] / 2}] SRAM clock pins held back from the tree"

# DUMMY LOADS
# The tree builder balances its branches with unloaded inverters and takes them from any Vt. It gets only LVT cells,
# so every clock cell is LVT. post_cts.tcl hands the other Vts back before timing repair.
set ::chest_cts_vt_patterns {*_ASAP7_75t_R *_ASAP7_75t_SL}
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) $::chest_cts_vt_patterns]
