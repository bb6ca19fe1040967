# Cluster sign-off configuration
include = ["signoff/svu_cluster.limits.toml", "constraints/svu_cluster_power_sources.toml"]
design = "designs/svu_cluster.json"
patience = 4

[files]
synth = "build/svu_cluster/orfs/results/asap7/svu_cluster/base/1_2_yosys.v"
odb = "build/svu_cluster/final.odb"
gds = "build/svu_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svu_cluster_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "svu_lane"
lef = "build/svu_lane/svu_lane.lef"
gds = "build/svu_lane/final.gds"
lib = { slow = "build/svu_lane/svu_lane_SS.lib", typical = "build/svu_lane/svu_lane_TT.lib", fast = "build/svu_lane/svu_lane_FF.lib" }

# Scan ports in the functional mode: the tester's pins, held by the SDC to 100 ps of outside delay
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# Shift mode keeps the stream and status budgets of the functional mode
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["stat_*"]
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Scan pins at 10 ns take 40% of the period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters through the reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
