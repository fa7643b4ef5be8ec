include = "signoff/tdoa_fast_eco.limits.toml"
design = "design.json"
patience = 3

# ECO RESULT
# The RTL is unchanged, so the synthesized netlist stays the base's and the equivalence check proves the
# ECO's final netlist against it. The ECO's own netlist is the hand-off copy without fill.
[vars]
layout = "build/eco/tdoa_eco.def"
gds_file = "build/eco/tdoa_eco.gds"
netlist = "build/eco/tdoa_eco.v"

[files]
synth = "build/flow/synth/tdoa.v"
def = "$layout"
gds = "$gds_file"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tdoa.sdc", "constraints/eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tdoa.sdc", "constraints/eco.sdc"]

# FROZEN LAYOUT
# From release 1.4 the ECO is made in metal: it connects spare cells of the routed base. From release 1.5
# every other wire is held and the new connections are routed on M2 to M4, so every cell, fill included,
# keeps its master and place, and nothing above M4 changes.
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets in_* and res_* in functional mode only. The scan ports get a fifth of their
# chain clock's period on each side (0.1628 ns on core_clk at this grade), and the functional ports
# keep their budgets in shift mode.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]

[[timing.port]]
name = ["in_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_pointer", "u_result_fifo.flush_request", "u_result_fifo.read_pointer", "u_result_fifo.flush_answer", "u_result_fifo.read_active"]
reason = "Gray packet pointers and flush handshake levels of the result FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.header_store*", "u_result_fifo.beat_store*"]
reason = "packet storage, read on l2_clk only after the write pointer of a committed packet has passed its synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "reserved bits of the result packet, 0 in every beat by the interface"

# POWER
# The workload runs at this grade's period. The bench takes the first +period_ns that it is given.
[power]
workload = "test=workload +period_ns=0.8138"

# GOALS BEYOND THE SPECIFICATION'S
# The binned part has one power envelope, so the faster grade keeps the 90 mW of the slower grade's
# goal. Release 1.3 gates the delay ways of FFT stages 3 to 5 to meet it.
[[goal]]
figure = "power_mw"
max = 90
