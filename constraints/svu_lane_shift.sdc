# Lane scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The bank macro has only a typical view, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Mode
# Every scan flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain ports
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# These still reach D pins and leave from flops while shifting, so they keep the same shares of the slow period.
set_input_delay {*}$outside -max 5500 [get_ports {rst_n ctl_* ub_* win_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_* ub_* win_*}]
set_output_delay {*}$outside -max 3500 [get_ports {sts_* wout_*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_* wout_*}]
