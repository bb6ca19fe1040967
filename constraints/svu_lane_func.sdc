# Lane functional mode

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The bank macro has only a typical view, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Mode
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and pass control
set_input_delay {*}$outside -max 489 [get_ports {rst_n ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_*}]

# Lane status
set_output_delay {*}$outside -max 311 [get_ports {sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_*}]

# Unitary broadcast
set_input_delay {*}$outside -max 489 [get_ports {ub_*}]
set_input_delay {*}$outside -min 0 [get_ports {ub_*}]

# Word ports
set_input_delay {*}$outside -max 489 [get_ports {win_*}]
set_input_delay {*}$outside -min 0 [get_ports {win_*}]
set_output_delay {*}$outside -max 311 [get_ports {wout_*}]
set_output_delay {*}$outside -min 0 [get_ports {wout_*}]

# Scan chain ports
# The paths into SI pins and out of each chain's last flop exist in this mode too, so the chain ends
# get the same shares of the period as the other ports.
set_input_delay {*}$outside -max 489 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 311 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
