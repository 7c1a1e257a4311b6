# SCAN ENABLE BY UNIT
# scan_en reaches every scan flop and clock gate. Each unit gets a buffer of its own at the centre of its loads, so
# that the tree that repair then builds under it stays inside the unit and no branch crosses the block. Sourced after
# stitching, before repair.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# The net behind the port's input buffer
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}

# The placer's timing repair has already buffered the net across the block. Its buffers go, and every load returns
# to the net behind the port buffer.
set loads {}
set buffers {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match place* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $scan_enable} { odb::dbNet_destroy $net }
}
foreach iterm $loads {
  if {[$iterm getNet] ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}
utl::report "scan_enable: [llength $buffers] placement buffers removed, [llength $loads] loads"

set unit_loads [dict create]
foreach iterm $loads {
  if {![regexp {^(u_[a-z]+)/} [[$iterm getInst] getName] -> unit]} continue
  dict lappend unit_loads $unit $iterm
}

dict for {unit loads} $unit_loads {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master "$unit/scan_enable_buffer"]
  set net [odb::dbNet_create $block "$unit/scan_enable"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  utl::report "scan_enable: $unit/scan_enable_buffer drives [llength $loads] loads"
}

# SUPPLIES OF THE NEW BUFFERS
global_connect
