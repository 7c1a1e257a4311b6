include = "signoff/chest.limits.toml"
name = "chest-revb"
design = "eco/design_revb.json"
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["flow/chest.sdc"]
vars = { CHEST_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/chest.sdc"]
vars = { CHEST_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# CROSSINGS
# The register port is a four-phase handshake. The request level and the done level each cross on a two-flop
# synchronizer, and the address, write flag and data beside them are held steady until the other side has seen
# the level, so each side takes them only when its synchronized level changes.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request", "u_regs.u_core.done"]
reason = "request and done levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_addr", "u_regs.u_port.request_write", "u_regs.u_port.request_wdata"]
reason = "held by clk_reg from the request until the done level returns; clk_core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.done_rdata"]
reason = "held by clk_core from done until the request falls; clk_reg takes it on the synchronized done"

# Resets assert at once and release through their own domain's synchronizer. In test mode the pin drives the
# reset directly, so the entries cover mode func only.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset of clk_core, released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset of clk_reg, released through u_reg_reset_sync"

# The same bump feed points as revision A (written there by flow/bump_sources.tcl): the ECO keeps the grid and the
# outline, which fix them.
[power]
sources.VDD = [["M9", 19.080, 2.620], ["M9", 19.080, 8.620], ["M9", 19.080, 14.620], ["M9", 25.080, 2.620], ["M9", 25.080, 8.620], ["M9", 25.080, 14.620], ["M9", 19.080, 52.620], ["M9", 19.080, 58.620], ["M9", 19.080, 64.620], ["M9", 25.080, 52.620], ["M9", 25.080, 58.620], ["M9", 25.080, 64.620], ["M9", 19.080, 102.620], ["M9", 19.080, 108.620], ["M9", 19.080, 114.620], ["M9", 25.080, 102.620], ["M9", 25.080, 108.620], ["M9", 25.080, 114.620], ["M9", 19.080, 152.620], ["M9", 19.080, 158.620], ["M9", 19.080, 164.620], ["M9", 25.080, 152.620], ["M9", 25.080, 158.620], ["M9", 25.080, 164.620], ["M9", 67.080, 2.620], ["M9", 67.080, 8.620], ["M9", 67.080, 14.620], ["M9", 73.080, 2.620], ["M9", 73.080, 8.620], ["M9", 73.080, 14.620], ["M9", 67.080, 52.620], ["M9", 67.080, 58.620], ["M9", 67.080, 64.620], ["M9", 73.080, 52.620], ["M9", 73.080, 58.620], ["M9", 73.080, 64.620], ["M9", 67.080, 102.620], ["M9", 67.080, 108.620], ["M9", 67.080, 114.620], ["M9", 73.080, 102.620], ["M9", 73.080, 108.620], ["M9", 73.080, 114.620], ["M9", 67.080, 152.620], ["M9", 67.080, 158.620], ["M9", 67.080, 164.620], ["M9", 73.080, 152.620], ["M9", 73.080, 158.620], ["M9", 73.080, 164.620], ["M9", 115.080, 2.620], ["M9", 115.080, 8.620], ["M9", 115.080, 14.620], ["M9", 121.080, 2.620], ["M9", 121.080, 8.620], ["M9", 121.080, 14.620], ["M9", 127.080, 2.620], ["M9", 127.080, 8.620], ["M9", 127.080, 14.620], ["M9", 115.080, 52.620], ["M9", 115.080, 58.620], ["M9", 115.080, 64.620], ["M9", 121.080, 52.620], ["M9", 121.080, 58.620], ["M9", 121.080, 64.620], ["M9", 127.080, 52.620], ["M9", 127.080, 58.620], ["M9", 127.080, 64.620], ["M9", 115.080, 102.620], ["M9", 115.080, 108.620], ["M9", 115.080, 114.620], ["M9", 121.080, 102.620], ["M9", 121.080, 108.620], ["M9", 121.080, 114.620], ["M9", 127.080, 102.620], ["M9", 127.080, 108.620], ["M9", 127.080, 114.620], ["M9", 115.080, 152.620], ["M9", 115.080, 158.620], ["M9", 115.080, 164.620], ["M9", 121.080, 152.620], ["M9", 121.080, 158.620], ["M9", 121.080, 164.620], ["M9", 127.080, 152.620], ["M9", 127.080, 158.620], ["M9", 127.080, 164.620], ["M9", 169.080, 2.620], ["M9", 169.080, 8.620], ["M9", 169.080, 14.620], ["M9", 175.080, 2.620], ["M9", 175.080, 8.620], ["M9", 175.080, 14.620], ["M9", 169.080, 52.620], ["M9", 169.080, 58.620], ["M9", 169.080, 64.620], ["M9", 175.080, 52.620], ["M9", 175.080, 58.620], ["M9", 175.080, 64.620], ["M9", 169.080, 102.620], ["M9", 169.080, 108.620], ["M9", 169.080, 114.620], ["M9", 175.080, 102.620], ["M9", 175.080, 108.620], ["M9", 175.080, 114.620], ["M9", 169.080, 152.620], ["M9", 169.080, 158.620], ["M9", 169.080, 164.620], ["M9", 175.080, 152.620], ["M9", 175.080, 158.620], ["M9", 175.080, 164.620], ["M9", 217.080, 2.620], ["M9", 217.080, 8.620], ["M9", 217.080, 14.620], ["M9", 223.080, 2.620], ["M9", 223.080, 8.620], ["M9", 223.080, 14.620], ["M9", 217.080, 52.620], ["M9", 217.080, 58.620], ["M9", 217.080, 64.620], ["M9", 223.080, 52.620], ["M9", 223.080, 58.620], ["M9", 223.080, 64.620], ["M9", 217.080, 102.620], ["M9", 217.080, 108.620], ["M9", 217.080, 114.620], ["M9", 223.080, 102.620], ["M9", 223.080, 108.620], ["M9", 223.080, 114.620], ["M9", 217.080, 152.620], ["M9", 217.080, 158.620], ["M9", 217.080, 164.620], ["M9", 223.080, 152.620], ["M9", 223.080, 158.620], ["M9", 223.080, 164.620]]
sources.VSS = [["M9", 40.080, 27.620], ["M9", 40.080, 33.620], ["M9", 40.080, 39.620], ["M9", 46.080, 27.620], ["M9", 46.080, 33.620], ["M9", 46.080, 39.620], ["M9", 52.080, 27.620], ["M9", 52.080, 33.620], ["M9", 52.080, 39.620], ["M9", 40.080, 77.620], ["M9", 40.080, 83.620], ["M9", 40.080, 89.620], ["M9", 46.080, 77.620], ["M9", 46.080, 83.620], ["M9", 46.080, 89.620], ["M9", 52.080, 77.620], ["M9", 52.080, 83.620], ["M9", 52.080, 89.620], ["M9", 40.080, 127.620], ["M9", 40.080, 133.620], ["M9", 40.080, 139.620], ["M9", 46.080, 127.620], ["M9", 46.080, 133.620], ["M9", 46.080, 139.620], ["M9", 52.080, 127.620], ["M9", 52.080, 133.620], ["M9", 52.080, 139.620], ["M9", 40.080, 177.620], ["M9", 40.080, 183.620], ["M9", 40.080, 189.620], ["M9", 46.080, 177.620], ["M9", 46.080, 183.620], ["M9", 46.080, 189.620], ["M9", 52.080, 177.620], ["M9", 52.080, 183.620], ["M9", 52.080, 189.620], ["M9", 94.080, 27.620], ["M9", 94.080, 33.620], ["M9", 94.080, 39.620], ["M9", 100.080, 27.620], ["M9", 100.080, 33.620], ["M9", 100.080, 39.620], ["M9", 94.080, 77.620], ["M9", 94.080, 83.620], ["M9", 94.080, 89.620], ["M9", 100.080, 77.620], ["M9", 100.080, 83.620], ["M9", 100.080, 89.620], ["M9", 94.080, 127.620], ["M9", 94.080, 133.620], ["M9", 94.080, 139.620], ["M9", 100.080, 127.620], ["M9", 100.080, 133.620], ["M9", 100.080, 139.620], ["M9", 94.080, 177.620], ["M9", 94.080, 183.620], ["M9", 94.080, 189.620], ["M9", 100.080, 177.620], ["M9", 100.080, 183.620], ["M9", 100.080, 189.620], ["M9", 142.080, 27.620], ["M9", 142.080, 33.620], ["M9", 142.080, 39.620], ["M9", 148.080, 27.620], ["M9", 148.080, 33.620], ["M9", 148.080, 39.620], ["M9", 142.080, 77.620], ["M9", 142.080, 83.620], ["M9", 142.080, 89.620], ["M9", 148.080, 77.620], ["M9", 148.080, 83.620], ["M9", 148.080, 89.620], ["M9", 142.080, 127.620], ["M9", 142.080, 133.620], ["M9", 142.080, 139.620], ["M9", 148.080, 127.620], ["M9", 148.080, 133.620], ["M9", 148.080, 139.620], ["M9", 142.080, 177.620], ["M9", 142.080, 183.620], ["M9", 142.080, 189.620], ["M9", 148.080, 177.620], ["M9", 148.080, 183.620], ["M9", 148.080, 189.620], ["M9", 190.080, 27.620], ["M9", 190.080, 33.620], ["M9", 190.080, 39.620], ["M9", 196.080, 27.620], ["M9", 196.080, 33.620], ["M9", 196.080, 39.620], ["M9", 202.080, 27.620], ["M9", 202.080, 33.620], ["M9", 202.080, 39.620], ["M9", 190.080, 77.620], ["M9", 190.080, 83.620], ["M9", 190.080, 89.620], ["M9", 196.080, 77.620], ["M9", 196.080, 83.620], ["M9", 196.080, 89.620], ["M9", 202.080, 77.620], ["M9", 202.080, 83.620], ["M9", 202.080, 89.620], ["M9", 190.080, 127.620], ["M9", 190.080, 133.620], ["M9", 190.080, 139.620], ["M9", 196.080, 127.620], ["M9", 196.080, 133.620], ["M9", 196.080, 139.620], ["M9", 202.080, 127.620], ["M9", 202.080, 133.620], ["M9", 202.080, 139.620], ["M9", 190.080, 177.620], ["M9", 190.080, 183.620], ["M9", 190.080, 189.620], ["M9", 196.080, 177.620], ["M9", 196.080, 183.620], ["M9", 196.080, 189.620], ["M9", 202.080, 177.620], ["M9", 202.080, 183.620], ["M9", 202.080, 189.620], ["M9", 244.080, 27.620], ["M9", 244.080, 33.620], ["M9", 244.080, 39.620], ["M9", 250.080, 27.620], ["M9", 250.080, 33.620], ["M9", 250.080, 39.620], ["M9", 244.080, 77.620], ["M9", 244.080, 83.620], ["M9", 244.080, 89.620], ["M9", 250.080, 77.620], ["M9", 250.080, 83.620], ["M9", 250.080, 89.620], ["M9", 244.080, 127.620], ["M9", 244.080, 133.620], ["M9", 244.080, 139.620], ["M9", 250.080, 127.620], ["M9", 250.080, 133.620], ["M9", 250.080, 139.620], ["M9", 244.080, 177.620], ["M9", 244.080, 183.620], ["M9", 244.080, 189.620], ["M9", 250.080, 177.620], ["M9", 250.080, 183.620], ["M9", 250.080, 189.620]]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]",
  "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]",
  "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]",
  "desc_data[29]", "desc_data[30]", "desc_data[31]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
  "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits: the descriptor uses [10:0], and no register has a writable field above bit 7"

# Registers that synthesis replaces with tie cells, as in revision A
[[retimed]]
registers = ["fwd_tag[25]", "fit_list_presence[0]", "fit_list_presence[8]", "fit_list_presence[16]",
  "fit_list_presence[24]", "fit_list_presence[32]", "fit_list_presence[40]", "fit_list_presence[48]",
  "fit_list_presence[56]", "fit_list_presence[64]", "fit_list_presence[72]", "fit_list_presence[80]",
  "fit_list_presence[88]", "u_fit.u_track_store.g_macro[0].u_sram.write_data[0]"]
reason = "each is loaded only with 1 and has no reset, so opt_dff replaces it with a tie cell; the forward flag of a reconstruction tag, the current-occasion bit of a fit list entry and the valid bit of a track word"

# FAULTS
# Mutants are drawn over all modules, as in revision A, and the draw seldom lands on the few lines that revision B
# changes. Each change is therefore also broken on purpose in the ECO patch, and the bench must catch it.
[[fault]]
patch = "tb/faults/narrow_every_track.patch"
build = "make revb-rtl"
fails = "bench"

[[fault]]
patch = "tb/faults/narrow_to_zero.patch"
build = "make revb-rtl"
fails = "bench"

[[fault]]
patch = "tb/faults/enable_from_bit3.patch"
build = "make revb-rtl"
fails = "bench"

# LAYOUT
# The revision B database comes from eco/revb.mk on revision A's routed database. revb_flow, revb_layout and
# revb_start name another run of it, such as one on another start database.
[vars]
revb_flow = "build/revb/flow"
revb_layout = "build/revb/flow/results/asap7/chest/eco"
revb_start = "build/flow/results/asap7/chest/closure/6_final.odb"

[files]
synth = "$revb_flow/results/asap7/chest/base/1_2_yosys.v"
odb = "$revb_layout/6_final.odb"
gds = "$revb_layout/6_final.gds"

# FROZEN FROM REVISION A
# Every start cell keeps its place, including those outside the association region, and the grid's own layers
# above the signal layers stay as they were.
[frozen]
start = "$revb_start"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_regs/u_core.cfg_narrow_missed*", "u_assoc._09918_", "u_assoc._09936_", "u_assoc._09937_",
  "u_assoc._09938_", "u_assoc._09939_", "u_assoc._09940_", "u_assoc._09941_", "u_assoc._09942_", "u_assoc._09943_",
  "u_assoc._09944_", "u_assoc._09945_", "u_assoc._09946_", "u_assoc._09947_", "u_assoc._09948_", "u_assoc._09949_",
  "u_assoc._09950_", "u_assoc._09953_", "u_assoc._09954_", "u_assoc._09955_"]
reason = "u_regs/u_core.cfg_narrow_missed is the one new flop, the narrow gate enable, a new sink on its clock gate's leaf; u_regs/u_core.cfg_narrow_missed_drive is the buffer beside it that drives its loads, and u_regs/u_core.cfg_narrow_missed_scan_delay* are the delay buffers that its scan link to the next register of the chain needs for hold; the u_assoc gates are the old gate-flag logic of the start database that the ECO swept once nothing read it (eco_revb_cells.txt of the run lists them)"

# ECO SIZE
# The requirements allow 250 cells added or moved.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[goal]]
figure = "cells_moved"
max = 0
