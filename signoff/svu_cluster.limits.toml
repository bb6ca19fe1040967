# Cluster top limits
kind = "block"
kit = "asap7"

# Twice the estimate of 15,000 cells of the top's own
cells = 30000

[limits]
# Top share of the 2.5% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Status link to a distant sequencer
[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
load_ff = 10.0

# Load stream from the adjacent router
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Store stream to the adjacent router
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Gate pass of 256 tiles at 8 cycles, with 64 cycles between passes
[[goal]]
figure = "bench_pass_cycles"
max = 2112

# A gate on two lane-select bits keeps the same rate (requirement 3: any target qubits)
[[goal]]
figure = "bench_ls2_gate_cycles"
max = 2112

# The L's bounding box from the lane outline, 12 um channels and the east margin:
# 132,009 um2 at RTL freeze, with 3% for the last RTL changes
[[goal]]
figure = "die_area_um2"
max = 136000
