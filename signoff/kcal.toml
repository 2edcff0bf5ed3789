include = "signoff/kcal.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kcal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcal_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["s_lane0_rst_n", "s_lane1_rst_n", "s_lane2_rst_n", "s_lane3_rst_n", "core_rst_n", "w_rst_n"]
reason = "reset ports are asynchronous outside pins, each taken through its own reset synchronizer"
