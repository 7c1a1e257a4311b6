# CLOCK TREE BY GROUP
# Reads a database after the tree with propagated clocks and clock wires at the M5 figure, and prints the insertion
# delay of every clock group: the registers free on the clock port, the registers behind each clock gate, the clock
# gates themselves and the SRAM clock pins. Arrivals are the latest at SS and the earliest at FF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHEST_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The clock gate or port that a clock pin hangs on, through the tree's buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return "undriven"
}

set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {^ICG} $master_name]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {CLK clk}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set key [list [clock_source $iterm] $kind]
    dict lappend groups $key [list $late $early]
  }
}

puts [format "%-58s %-8s %6s %8s %8s %8s %8s %8s" source kind pins "SS min" "SS mean" "SS max" "FF min" "FF max"]
foreach key [lsort -index 0 [dict keys $groups]] {
  set late [lmap entry [dict get $groups $key] {lindex $entry 0}]
  set early [lmap entry [dict get $groups $key] {lindex $entry 1}]
  set count [llength $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  puts [format "%-58s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$key $count [tcl::mathfunc::min {*}$late] $mean \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# Registers only, over every group
foreach clock {clk_core clk_reg} {
  set late {}
  set early {}
  dict for {key entries} $groups {
    if {[lindex $key 1] eq "gate"} continue
    if {($clock eq "clk_reg") != ([lindex $key 0] eq "clk_reg")} continue
    lappend late {*}[lmap entry $entries {lindex $entry 0}]
    lappend early {*}[lmap entry $entries {lindex $entry 1}]
  }
  if {![llength $late]} continue
  puts [format "clock_report: %s sinks %d, SS %.1f to %.1f ps, FF %.1f to %.1f ps" $clock [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$early]]
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "clock_report: hold violations [sta::endpoint_violation_count min], setup violations [sta::endpoint_violation_count max]"
