# CI GATE AFTER GLOBAL PLACEMENT
# Reads the placed database with the committed SDC in mode flow. The make target fails on a 'ci_checks: FAIL' line,
# and on any warning between the SDC markers, which is how a constraint that matches nothing shows.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

puts "ci_checks: SDC BEGIN"
read_sdc $::env(CHEST_SDC)
puts "ci_checks: SDC END"

set failures 0
proc fail {message} {
  global failures
  puts "ci_checks: FAIL $message"
  incr failures
}

# Unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup is not clean"
}

# Supplies: every supply pin on its net, and each net's grid in one piece with the macros and taps on it. The grid
# has no pins of its own, since sign-off feeds it at the bumps.
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} { puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "ci_checks: FAIL $failures checks"
} else {
  puts "ci_checks: pass"
}
