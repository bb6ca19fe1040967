# Lane clock tree

set lane_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
read_stage 5_place
set func_sdc $project_root/constraints/svu_lane_func.sdc
read_sdc $func_sdc
set_lane_wires
estimate_parasitics -placement

set block [ord::get_db_block]

# Take the bank clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocked the banks well apart from the registers
# that drive their pins. The banks are hung on the register tree once it is built.
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set clock_net [$iterm getNet]
  lappend bank_pins $iterm
  $iterm disconnect
}
puts "Bank clock pins taken off [$clock_net getName]: [llength $bank_pins]"

# Build the register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Hang each bank on the nearest leaf buffer
# A leaf net is one that the tree builder made and that reaches register clock pins.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set reaches_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set reaches_register 1 }
  }
  if {$reaches_register} { lappend leaves [list $net {*}[[$driver getInst] getLocation]] }
}
foreach iterm $bank_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/clk on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}
repair_clock_nets

# Legalize the tree buffers
detailed_placement

# Constrain the ports against the built tree
# The budgets count from the mean arrival at the registers, which the SDC reads once the tree is built.
set ::clock_tree_built 1
source $func_sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/6_cts_latency.rpt

# Repair setup, then hold at both corners
# scan_en is freed from its case analysis here, so the scan input paths get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
set_hold_sides both
repair_timing -hold -hold_margin 10
set_hold_sides func
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set seconds [write_stage 6_cts]

# Report the tree and timing
set report [open $report_dir/6_cts.rpt w]
puts $report "Lane clock tree"
puts $report "run time                 $seconds s"
foreach scene {SS FF} {
  puts $report "\nCorner $scene, estimated placement parasitics"
  puts $report "worst setup slack        [corner_slack $scene max] ps"
  puts $report "worst hold slack         [corner_slack $scene min] ps"
}
puts $report [timing_text report_clock_skew]
puts $report [timing_text report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts $report [timing_text report_checks -path_delay max -scenes SS -group_path_count 5 -format end]
puts $report [timing_text report_checks -path_delay min -scenes FF -group_path_count 5 -format end]
puts $report [timing_text report_tns]
close $report
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $report_dir/6_cts_setup_path.rpt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 > $report_dir/6_cts_hold_path.rpt
puts "Setup at SS [corner_slack SS max] ps, hold at FF [corner_slack FF min] ps"
