# Cluster functional mode

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Mode
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {stat_valid stat_data[*]}]
# OpenSTA's set_max_transition takes no pin, so the lane inputs are held to their transition budgets by the
# lane's timing views, which carry each budget as the pin's max_transition.

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load stream
set_input_delay {*}$outside -max 310 [get_ports {ld_valid ld_last ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_last ld_data[*]}]
set_output_delay {*}$outside -max 310 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# Store stream
set_input_delay {*}$outside -max 310 [get_ports st_ready]
set_input_delay {*}$outside -min 0 [get_ports st_ready]
set_output_delay {*}$outside -max 310 [get_ports {st_valid st_last st_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_last st_data[*]}]

# Status link
set_input_delay {*}$outside -max 490 [get_ports stat_ready]
set_input_delay {*}$outside -min 0 [get_ports stat_ready]
set_output_delay {*}$outside -max 490 [get_ports {stat_valid stat_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_valid stat_data[*]}]

# Scan ports
# The chains carry no functional data, so their ports keep only a nominal budget in this mode.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and only clears the two flops of svu_reset_sync, whose second flop releases it on clk.
# Its path is bounded to half a functional period, and the removal check is dropped because the release is resynchronized.
# Its input delay counts from the clock edge at the port, not from the register mean, because the bound ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 440 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
