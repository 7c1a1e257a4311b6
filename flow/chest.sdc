# MODE
# func and shift are the sign-off modes. The flow reads mode flow, which times func but leaves scan_en free, so that
# the scan paths also get hold repair.
if {[info exists ::env(CHEST_MODE)]} {
  set mode $::env(CHEST_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "chest.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 1017.25
  set reg_period 8138
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist only at typical, so their delays get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# TEST CONTROLS
# Case analysis fixes scan_en and test_mode for each sign-off mode. The flow keeps test_mode at 0, because in test
# mode the reset pins drive the reset logic of every register directly.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# REPAIR BOUNDS
# Mode flow only. Repair works on estimated wires, which came out up to 5% short on slew and 12 ps long on hold at
# the SRAM inputs once the routed block was extracted. It therefore works to 280 ps of slew against the library's
# 320, to a fanout of 24, and to 20 ps of hold at every SRAM clock pin, where sign-off checks 10.
if {$mode eq "flow"} {
  set_max_transition 280 [current_design]
  set_max_fanout 24 [current_design]
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
  set_clock_uncertainty -hold 20 [get_pins -of_objects $sram_cells -filter "direction == input && name =~ *clk"]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Estimates, west
set estimate_inputs [get_ports {est_valid est_data[*] est_antenna[*] est_context[*] est_last}]
set_input_delay {*}$core_clock -max 407 $estimate_inputs
set_input_delay {*}$core_clock -min 0 $estimate_inputs
set_output_delay {*}$core_clock -max 407 [get_ports est_ready]
set_output_delay {*}$core_clock -min 0 [get_ports est_ready]

# Descriptors, south
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_clock -max 509 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 509 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# Reconstructed estimates, east
set reconstruction_outputs [get_ports {rec_valid rec_data[*] rec_antenna[*] rec_context[*] rec_last}]
set_output_delay {*}$core_clock -max 458 $reconstruction_outputs
set_output_delay {*}$core_clock -min 0 $reconstruction_outputs
set_input_delay {*}$core_clock -max 458 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rec_ready]

# Register port, south
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 4070 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_output_delay {*}$reg_clock -max 4070 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# Scan ports, south
# The tester holds a fifth of the chain's clock period at the scan ports. Chain 15 is the clk_reg chain.
set scan_budget [expr {0.2 * $core_period}]
set register_scan_budget [expr {0.2 * $reg_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max $register_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock -max $register_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[15]}]

# In mode flow scan_en is free and counts from clk_core; its paths into clk_reg fall under the crossing bound.
if {$mode eq "flow"} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# RESETS
# Outside test mode the reset pins reach only their synchronizers, whose first stage may go metastable: bound the
# wire to one core period and drop the hold check. The tester holds both pins released while it shifts, as every scan
# protocol does. The scan flops take scan_in then and the reset synchronizers are bypassed, so the pins are constant.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]
} else {
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_reg_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
}

# CROSSINGS
# clk_core and clk_reg are asynchronous. Every path between them ends on a synchronizer or on data that a synchronized
# handshake holds steady, so the wire is bounded to one core period and its hold check dropped.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
