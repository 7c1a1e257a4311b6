kind = "block"
kit = "asap7"
cells = 234000                 # ceiling on synthesized logic cells: twice the 117,000 of the first synthesis at 12 tracks

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs: within one clk_core period

# SCAN SHIFT, BOTH CLOCK PORTS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FUNCTIONAL
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS, EACH INTERFACE'S FIGURE IN BOTH DIRECTIONS
# The budgets are absolute, so they hold at the shift clock too.
[[timing.port]]
name = "est_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.509]
output_ns = [0.0, 0.509]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.07]
output_ns = [0.0, 4.07]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN PORTS: THE TESTER HOLDS A FIFTH OF THE CHAIN'S CLOCK PERIOD
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# EVERY MACRO IS ACTIVE IN THE WORKLOAD: 3 MW EACH
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# THROUGHPUT AND LATENCY, FROM THE BENCH'S FIGURE LINES
[[goal]]
figure = "bench_max_occasion_cycles"
max = 4352

[[goal]]
figure = "latency_margin_cycles"
value = "5120 + 128 * max(bench_tracks - 16, 0) - bench_max_latency_cycles"
min = 0

# OUTLINE FROZEN WITH THE RTL: 56% STARTING UTILIZATION AT 12 TRACKS, 1.4 TO 1
[[goal]]
figure = "die_area_um2"
min = 51738.0
max = 51739.5

[[goal]]
figure = "die_width_um"
min = 269.13
max = 269.14

[[goal]]
figure = "die_height_um"
min = 192.23
max = 192.25
