# Cluster sign-off configuration
include = "signoff/svu_cluster.limits.toml"
design = "designs/svu_cluster.json"
patience = 4

[files]
synth = "build/svu_cluster/1_synth.v"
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
