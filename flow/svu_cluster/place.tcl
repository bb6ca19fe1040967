# Cluster repair and detailed placement

source flow/svu_cluster/load.tcl
read_stage $build/4_gpl.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# Add the new buffers to their regions
join_regions

# Legalize
# Repair puts long-wire buffers on the straight line between pins, which can be the middle of a lane
# or the router quarter, so the legalizer may move a cell further than a lane's half width.
detailed_placement -max_displacement {100 100}
optimize_mirroring

# Repair again on the legal positions
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
join_regions
detailed_placement -max_displacement {100 100}
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $reports/place_timing.rpt
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -corner FF -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set setup_slack [worst_slack SS max]
set hold_slack [worst_slack FF min]
puts "worst setup slack at SS: [format %.1f $setup_slack] ps"
puts "worst hold slack at FF: [format %.1f $hold_slack] ps"
report_tns -digits 1

# Count SLVT cells
lassign [slvt_share] slvt total
set share [expr {100.0 * $slvt / $total}]
puts "SLVT cells: $slvt of $total ([format %.1f $share]%, limit 28%)"
set report [open $reports/place.rpt w]
puts $report "setup_slack_SS_ps [format %.1f $setup_slack]"
puts $report "hold_slack_FF_ps [format %.1f $hold_slack]"
puts $report "slvt_cells $slvt"
puts $report "std_cells $total"
puts $report "slvt_pct [format %.1f $share]"
close $report

write_db $build/5_place.odb
puts "wrote $build/5_place.odb"
