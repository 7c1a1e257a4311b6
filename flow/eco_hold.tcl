# HOLD ECO ON THE ROUTED DATABASE
# The last hold misses of revision A lie on register-to-register paths, mostly a flop's output straight into the
# next scan input, whose slack fell by more than the flow's 10 ps repair margin once the routed wires were extracted.
# Each such launching flop takes its RVT twin: the same layout, pin shapes and size, with a slower clock-to-output.
# No cell moves and no wire changes, so the routed database, its DRC and its LVS stay as they are; only the GDS is
# written again.
#
# The stage times the routed database itself, extracted with the platform's rules by flow/eco_extract.tcl, at the
# flow's corners (slow, fast) in mode func, and picks the launching flop of every register input with less than
# CHEST_HOLD_MARGIN ps of hold slack at the fast corner. A swap stands only if the swapped flop keeps at least
# CHEST_HOLD_SETUP_KEEP ps of setup slack at the slow corner on every path that it launches or captures. The inputs
# and flops are written to reports/.../eco_hold_cells.txt. The stage fails if a register-to-register hold miss
# remains; misses from input ports are listed there, since the sign-off modes judge them against the ports' budgets.
source $::env(SCRIPTS_DIR)/load.tcl

# LIBERTY
# Run-time copies of the sequential libraries, whose clock gates pass the clock in every mode
# (flow/timing_setup.tcl).
source [file join [file dirname [info script]] timing_setup.tcl]
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file [chest_liberty $::env([string toupper $corner]_LIB_FILES) $::env(OBJECTS_DIR)/lib_icg_timed] {
    read_liberty -corner $corner $lib_file
  }
}

set start $::env(CHEST_HOLD_START)
read_db $start
set block [ord::get_db_block]
# The libraries time in picoseconds.
set margin $::env(CHEST_HOLD_MARGIN)
set setup_keep $::env(CHEST_HOLD_SETUP_KEEP)

# Constraints of mode func, with the tree built
set ::env(CHEST_MODE) func
set ::clock_tree_built 1
source $::env(CHEST_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# flow/eco_extract.tcl extracts the same database in a session of its own, since extraction reorders the wires of the
# database it runs in and drops their patches.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHEST_HOLD_SPEF)
}

# Database names escape the brackets of a register's name, and the timer's do not.
proc db_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc rvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  return $twin
}

# Register inputs below the margin at the fast corner, worst first, with the flop that launches each worst path
proc hold_misses {} {
  global margin
  set found {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end_pin [get_property [get_property $path endpoint] full_name]
    set start [get_property $path startpoint]
    set start_pin [get_property $start full_name]
    lappend found [list $end_pin $start_pin $slack]
  }
  return [lsort -real -index 2 $found]
}

# Worst setup slack on every path that the flop launches or captures: the RVT twin is slower to its output and asks
# for more setup time at its inputs.
proc flop_setup {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set misses [hold_misses]
utl::report "eco_hold: [llength $misses] register inputs within $margin ps of a hold miss at the fast corner"

set swapped {}
set kept_out {}
foreach miss $misses {
  lassign $miss end_pin start_pin slack
  set slash [string last / $start_pin]
  set inst_name [string range $start_pin 0 [expr {$slash - 1}]]
  if {[dict exists $swapped $inst_name] || [dict exists $kept_out $inst_name]} continue
  set inst [db_inst $inst_name]
  if {$slash < 0 || $inst eq "NULL"} {
    dict set kept_out $start_pin "not a cell output"
    continue
  }
  set master [$inst getMaster]
  set twin_name [rvt_twin [$master getName]]
  set twin [expr {$twin_name eq "" ? "NULL" : [[ord::get_db] findMaster $twin_name]}]
  if {![regexp {^(SDF|DFF)} [$master getName]] || $twin eq "NULL"} {
    dict set kept_out $inst_name "[$master getName] has no RVT twin or is not a flop"
    continue
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    dict set kept_out $inst_name "$twin_name is not the same size"
    continue
  }
  replace_cell [get_cells $inst_name] $twin_name
  set setup [flop_setup $inst_name]
  if {$setup < $setup_keep} {
    replace_cell [get_cells $inst_name] [$master getName]
    dict set kept_out $inst_name [format "setup slack %.1f ps at the slow corner with RVT" $setup]
    continue
  }
  dict set swapped $inst_name [list [$master getName] $twin_name $end_pin $slack $setup]
}

# The misses after the swaps
set left [hold_misses]
set below_zero {}
# A path from an input port is judged against the port's budget and the clock's arrival at the port, which the
# flow's SDC does not model as the sign-off modes do, so only register-to-register misses stop the stage.
foreach miss $left {
  if {[lindex $miss 2] < 0 && [string first / [lindex $miss 1]] >= 0} { lappend below_zero $miss }
}

set report [open $::env(REPORTS_DIR)/eco_hold_cells.txt w]
puts $report "# Hold ECO of $start: launching flops swapped to their RVT twins (flow/eco_hold.tcl)"
puts $report "# flop, old master, new master, capture input, its hold slack before (ps, fast), flop's setup slack after (ps, slow)"
puts $report "swapped [dict size $swapped]"
dict for {name entry} $swapped {
  lassign $entry old new end_pin slack setup
  puts $report [format "swapped %s %s %s %s %.1f %.1f" $name $old $new $end_pin $slack $setup]
}
puts $report "kept [dict size $kept_out]"
dict for {name reason} $kept_out {
  puts $report "kept $name: $reason"
}
puts $report "within_margin_after [llength $left]"
foreach miss $left {
  lassign $miss end_pin start_pin slack
  puts $report [format "after %s %s %.1f" $end_pin $start_pin $slack]
}
close $report
utl::report "eco_hold: [dict size $swapped] flops swapped to RVT, [dict size $kept_out] kept,\
  [llength $left] inputs within the margin after, [llength $below_zero] from registers below zero"
if {[llength $below_zero]} {
  error "eco_hold: [llength $below_zero] register-to-register hold misses remain at the fast corner, such as [lindex $below_zero 0]"
}

# CLOSED DATABASE
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
