# PLACED TIMING
# Reads a placed database with the committed SDC in mode flow, and writes the violating paths of each corner, one
# endpoint a line, for scripts/triage_timing.py. Parasitics come from the global routes if the database holds them,
# else from placement. Clocks are propagated once the database holds the tree builder's buffers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHEST_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$::clock_tree_built} {
  # Clock wires at the M5 figure, as the tree was built
  set_wire_rc -clock -layer M5
}
read_sdc $::env(CHEST_SDC)
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$::clock_tree_built} {
  report_clock_skew -digits 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
}

set out [open $::env(CHEST_PATHS) w]
puts $out "corner\tcheck\tclock\tslack_ps\tstartpoint\tendpoint"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach clock {clk_core clk_reg} {
      # Every violating endpoint of the clock, and at least its 100 worst
      set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -group_path_count 50000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
      if {[llength $paths] < 100} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -group_path_count 100 \
          -endpoint_path_count 1 -sort_by_slack]
      }
      foreach path $paths {
        puts $out [join [list $corner $check $clock [format %.1f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
      }
    }
  }
}
close $out
