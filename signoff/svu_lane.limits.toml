# Lane limits
kind = "block"
kit = "asap7"

# Twice the estimate of 24,000 cells
cells = 48000

[limits]
# Lane share of the 2.5% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# SRAM power estimate
[power]
macro_mw.fakeram7_256x32 = 1.5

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

# Outline at 54% starting utilization of the scan-inserted netlist:
# 9,027.5 um2 at RTL freeze, with 3% for the last RTL changes
[[goal]]
figure = "die_area_um2"
max = 9300
