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

# Budget file
# The path counts from the project root, because the flow and sign-off both read this file from there.
set budget_file [open constraints/svu_lane_budgets.toml]
set budgets [read $budget_file]
close $budget_file

# Drivers and loads
# Sign-off wants a driving cell on every input, and OpenSTA then ignores set_input_transition, so each input
# bus with a transition budget gets it as the input transition of its BUFx4.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
foreach {line bus transition} [regexp -all -inline -line {^(\w+)_transition_ns = "([0-9.]+)"$} $budgets] {
  set edge [expr {1000 * $transition}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise $edge -input_transition_fall $edge [get_ports $bus]
}
set_load 4 [all_outputs]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# Each entry of the budget file names a group of ports and the top's least and most time outside the lane
# in ns, taken from the eight routed lane contexts. The least is negative where the top's capture clock
# is late, and it is the hold side's outside delay.
foreach line [split $budgets \n] {
  if {[regexp {^name = \[(.*)\]$} $line -> names]} { set ports [get_ports [string map {\" "" , ""} $names]] }
  if {[regexp {^(input|output)_ns = \[ *(-?[0-9.]+), *(-?[0-9.]+)\]$} $line -> direction least most]} {
    set_${direction}_delay {*}$outside -max [expr {1000 * $most}] $ports
    set_${direction}_delay {*}$outside -min [expr {1000 * $least}] $ports
  }
}
