include = "signoff/chest.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/chest/base/1_2_yosys.v"
odb = "build/flow/results/asap7/chest/base/6_final.odb"
gds = "build/flow/results/asap7/chest/base/6_final.gds"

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
