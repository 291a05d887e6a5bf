kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: about twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the supply mesh

[power]
macro_mw.fakeram7_128x64 = 1.5      # assumed power of each SRAM macro
macro_mw.fakeram_256x64 = 1.5

[timing]
max_delay_ns = 1.25                 # crossings are bounded by one compute clock period

# COMPUTE AND RING CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# SOUTH EDGE, FEATURE MATCHER
[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# WEST EDGE, DSP SAMPLES AND STOP
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# NORTH EDGE, POSE SOLVER
[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# EAST EDGE, REGISTER RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# OTHER PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT FROM THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_solver_cycles"      # longest solve of one sample
max = 8192

[[goal]]
figure = "lane_interval_cycles"     # cycles per correspondence in each lane, full-length candidates
value = "bench_candidate_cycles * bench_lanes / bench_candidate_correspondences"
max = 16.1

[[goal]]
figure = "bench_worst_solver_cycles"    # slowest solve over the worst-case sample set
max = 8192

# SQUARE SLOT OF THE SECOND CHIP
# The core is sized for 47% utilization from this level's own netlist after the scan swap, with a 2.16 um margin;
# the die may not exceed the slot.
[[goal]]
figure = "die_area_um2"
max = 27450
