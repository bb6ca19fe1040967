# Lane final database and extraction

set lane_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
read_stage 8_route

# Fill the rows
# Decap cells go first, then fillers close the remaining gaps. Rows of either threshold voltage take
# fill of their own flavour.
set fill_masters {}
foreach vt $::env(LANE_VT) {
  set tag [string map {VT {}} $vt]
  lappend fill_masters DECAP*_ASAP7_75t_$tag FILLER*_ASAP7_75t_$tag
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "Wrote $build_dir/final.odb, final.def and final.v"

# Extract and time both corners
set ::clock_tree_built 1
source $project_root/constraints/svu_lane_func.sdc
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach scene {SS FF} {
  read_spef -corner $scene $build_dir/final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set report [open $report_dir/9_final.rpt w]
puts $report "Lane after detailed route, extracted parasitics"
puts $report [format "cells                    %d (logic, no taps, fill or macros)" $cells]
puts $report [format "SLVT cells               %d" $slvt]
foreach scene {SS FF} {
  puts $report "\nCorner $scene"
  puts $report "worst setup slack        [corner_slack $scene max] ps"
  puts $report "worst hold slack         [corner_slack $scene min] ps"
}
puts $report [timing_text report_clock_skew]
puts $report [timing_text report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts $report [timing_text report_checks -path_delay max -scenes SS -group_path_count 5 -format end]
puts $report [timing_text report_checks -path_delay min -scenes FF -group_path_count 5 -format end]
puts $report [timing_text report_tns]
close $report
puts "Setup at SS [corner_slack SS max] ps, hold at FF [corner_slack FF min] ps"
