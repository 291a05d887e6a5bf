# The design's sign-off entries that both speed grades share: macros, crossings, scan and power. Each grade's own
# configuration includes this file with its locked limits.

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous port resets, each synchronised in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req", "u_config.cfg_ack"]
reason = "four-phase request and acknowledge of the configuration crossing, each through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.q"]
reason = "the compute domain's reset state, synchronised in the ring domain so that the node answers retry"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_write", "u_ring_node.cfg_address", "u_ring_node.cfg_wdata"]
reason = "held by the ring side while the request is high and taken when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_retry", "u_config.cfg_rdata"]
reason = "held by the compute side until the request falls and taken when the synchronised acknowledge rises"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk to clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# POWER
[power]
workload = "test=workload"
