# Metal-free ECO on a routed database: drivers of lane inputs over their transition budget, and of pins over
# the slew limit, swapped to LVT
# Run 015's second timing ECO round mended one lane input over its budget (u_lane2/ub_valid, 77.7 ps
# against 70 ps) but its hold repair and full route left -9.6 ps of hold at FF on the status link input.
# This stage starts from a routed database (the second round's, which passes the first round's on when that
# left only lane inputs over budget) and swaps the driver of each such pin to the LVT flavour of the same
# cell. The flavours share their layout but for the threshold implant, so the routes stay and the extracted
# wires of the input stay valid: the stage reads them (SPEF of its input, written by the timing ECO's own
# extraction) and judges the swap on them. It stops on a driver of no known flavour. A driver that is LVT
# already is left, and a pin still over its budget, a setup or hold miss at SS or FF or a slew miss after
# the swap is printed and written to the stage report, and the database is written all the same, so that
# the final stage and sign-off run on it: in run 016 this stage stopped the chain on the first round's
# hold miss, and no sign-off run judged that layout.
# Inputs: SVU_CLUSTER_VT_IN (database), SVU_CLUSTER_VT_SPEF (its extraction), SVU_CLUSTER_VT_OUT.

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
set input $::env(SVU_CLUSTER_VT_IN)
set spef $::env(SVU_CLUSTER_VT_SPEF)
set output $::env(SVU_CLUSTER_VT_OUT)
read_stage $input
foreach corner {SS FF} { read_spef -corner $corner $spef }
read_sdc constraints/svu_cluster_func.sdc
unset_case_analysis [get_ports scan_en]
source flow/svu_cluster/eco_lane_inputs.tcl

proc figures {} {
  return [list setup_SS [sta::worst_slack -corner SS -max] hold_FF [sta::worst_slack -corner FF -min] \
    hold_SS [sta::worst_slack -corner SS -min] slew_violators [sta::max_slew_violation_count] \
    lane_inputs_over [dict size [slew_lane_inputs]]]
}
set before [figures]
puts "before the swap on extracted wires: $before"
set swapped {}
dict for {pin_name slew} [slew_lane_inputs] {
  set db_net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set drivers {}
  foreach iterm [$db_net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } }
  if {[llength $drivers] != 1} { error "eco_vt.tcl: $pin_name has [llength $drivers] drivers" }
  set inst [lindex $drivers 0]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RS]?L?$} $master _ASAP7_75t_L lvt]} {
    error "eco_vt.tcl: the driver [$inst getName] of $pin_name is $master, which is no cell of the library's flavours"
  }
  # A driver that is LVT already has no faster flavour here: the pin stays over its budget, and the stage's
  # miss line below names it. In run 017 the second round's slew split left u_lane0/ctl_side on an LVT
  # BUFx12f, and the stage's stop on it broke the chain.
  if {$lvt eq $master} {
    puts [format "swap: %s at %.1f ps: %s is %s already, left" $pin_name $slew [$inst getName] $master]
    continue
  }
  puts [format "swap: %s at %.1f ps: %s %s -> %s" $pin_name $slew [$inst getName] $master $lvt]
  replace_cell [get_cells [$inst getName]] $lvt
  lappend swapped [$inst getName]
}
# Drivers of pins over the slew limit, swapped the same way
# A later ECO round routes every net afresh, and its route can put a repeater net on other layers than the
# round timed: run 017's second round ended with nine pins over the 320 ps limit (up to 428.7 ps) on nets
# that it had not changed, with RVT drivers. The swap speeds the driver only, so a pin whose wire dominates
# stays over the limit and is named in the miss line below.
foreach {pin_name slew} [slew_violators [file dirname $output]/eco_vt_slew_check.rpt] {
  if {[dict exists [slew_lane_inputs] $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    puts "MISS eco_vt.tcl: [llength $pin] pins named $pin_name, left"
    continue
  }
  set drivers {}
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] { if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } }
  if {[llength $drivers] != 1} {
    puts "MISS eco_vt.tcl: $pin_name has [llength $drivers] drivers, left"
    continue
  }
  set inst [lindex $drivers 0]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RS]?L?$} $master _ASAP7_75t_L lvt] || $lvt eq $master} {
    puts [format "swap: %s at %.1f ps: %s is %s, left" $pin_name $slew [$inst getName] $master]
    continue
  }
  puts [format "swap: %s at %.1f ps: %s %s -> %s" $pin_name $slew [$inst getName] $master $lvt]
  replace_cell [get_cells [$inst getName]] $lvt
  lappend swapped [$inst getName]
}
set after [figures]
puts "after the swap on extracted wires: $after"
set misses {}
dict with after {
  if {$lane_inputs_over} { lappend misses "$lane_inputs_over lane inputs over their budgets" }
  if {$setup_SS < 0 || $hold_FF < 0 || $hold_SS < 0} {
    lappend misses [format "setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup_SS $hold_FF $hold_SS]
  }
  if {$slew_violators} { lappend misses "$slew_violators slew violators" }
}
if {[llength $misses]} {
  puts "MISS eco_vt.tcl: the layout still misses after the swap: [join $misses {; }]; written for sign-off to judge"
} else {
  puts "eco_vt.tcl: no timing, slew or lane input budget miss on the extracted wires after the swap"
}
write_db $output
set extra [list swapped_cells [llength $swapped] misses_left [llength $misses]]
foreach {name value} $before { lappend extra ${name}_before [expr {[string is double $value] ? [format %.1f $value] : $value}] }
write_stage_report [file rootname [file tail $output]] $extra
puts "wrote $output"
