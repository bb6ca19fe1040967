# Lane global route

set lane_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
read_stage 6_cts
set ::clock_tree_built 1
source $project_root/constraints/svu_lane_func.sdc
set_lane_wires

# Route signals up to M6
# The lane's supply pins are the M6 straps, and the top routes over the lane from M7, so M6 is shared
# with the grid. Lower layers keep a quarter of their tracks free for detailed routing.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/7_grt_congestion.rpt -verbose

# Repair on the routed estimate
# The routed estimate read the scan enable's slew at the flops up to 30% below extraction at FF, so slew and
# capacitance are repaired with a margin.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold keeps 20 ps of margin here, because extraction took about 6 ps from the routed estimate and
# flat timing of the top reads a block's hold a few ps worse than the block alone.
set_hold_sides both
repair_timing -hold -hold_margin 20
set_hold_sides func
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_timing.rpt

# Repair antennas
# The ASAP7 technology file states no antenna rules, so this finds nothing today; it stays in the flow
# so that a rule added to the kit is repaired here.
repair_antennas
check_antennas -report_file $report_dir/7_grt_antennas.rpt
check_placement -verbose
estimate_parasitics -global_routing

set seconds [write_stage 7_grt]

# Report the routed estimate
set report [open $report_dir/7_grt.rpt w]
puts $report "Lane global route"
puts $report "run time                 $seconds s"
foreach scene {SS FF} {
  puts $report "\nCorner $scene, global route parasitics"
  puts $report "worst setup slack        [corner_slack $scene max] ps"
  puts $report "worst hold slack         [corner_slack $scene min] ps"
}
puts $report [timing_text report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts $report [timing_text report_checks -path_delay max -scenes SS -group_path_count 5 -format end]
puts $report [timing_text report_checks -path_delay min -scenes FF -group_path_count 5 -format end]
puts $report [timing_text report_tns]
close $report
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $report_dir/7_grt_setup_path.rpt
puts "Setup at SS [corner_slack SS max] ps, hold at FF [corner_slack FF min] ps"
