include = "signoff/ransac.limits.toml"
design = "design.json"

[files]
synth = "build/ransac/synth/ransac.v"
def = "build/ransac/final/ransac.def"
gds = "build/ransac/final/ransac.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ransac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ransac_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous port resets, each synchronised in its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# POWER
[power]
workload = "test=workload"
