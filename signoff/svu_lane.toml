# Lane sign-off configuration
include = ["signoff/svu_lane.limits.toml", "constraints/svu_lane_budgets.toml"]
design = "designs/svu_lane.json"
patience = 3

[files]
synth = "build/svu_lane/1_synth.v"
odb = "build/svu_lane/final.odb"
gds = "build/svu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svu_lane_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The lane's own pins, EXCHANGE passes among them, which the cluster never issues
[[extra_bench]]
top = "svu_lane_tb"
files = ["tb/svu_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=exchange +seed=1", "+test=held +seed=2", "+test=gate +seed=3", "+test=hold +seed=4", "+test=reset +seed=5"]

# Drivers and loads at the lane pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Shift at 10 ns keeps the same 55% and 35% shares for the top's side
[[timing.port]]
name = ["rst_n", "ctl_*", "ub_*", "win_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["sts_*", "wout_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
