include = "signoff/tdoa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tdoa.v"
def = "build/flow/final/tdoa.def"
gds = "build/flow/final/tdoa.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tdoa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tdoa.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "l2_rst_n"]
reason = "asynchronous reset pins, released through reset synchronizers"
