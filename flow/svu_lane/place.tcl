# Lane repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_gpl
read_sdc $project_root/constraints/svu_lane_func.sdc
set_lane_wires
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports and repair slew, capacitance and fanout
# scan_en is freed from its case analysis for these steps, because repair leaves alone a net that case
# analysis holds, and scan_en reaches every scan flop.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Count cells, SLVT share and utilization
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

set seconds [write_stage 5_place]
write_def $build_dir/5_place.def

# Report functional mode timing
set report [open $report_dir/5_place.rpt w]
puts $report "Lane placement"
puts $report [format "cells                    %d (no taps or macros)" $cells]
puts $report [format "taps                     %d" $taps]
puts $report [format "SLVT cells               %d (%.1f%% of cells)" $slvt $slvt_share]
puts $report [format "cell area                %.1f um2 (taps included)" $cell_area]
puts $report [format "utilization              %.1f%% of %.1f um2" $utilization $core_area]
puts $report "run time                 $seconds s"
puts $report "\nFunctional mode at $corner, ideal clock"
puts $report [timing_text report_worst_slack -max]
puts $report [timing_text report_tns]
puts $report [timing_text report_worst_slack -min]
puts $report [timing_text report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts $report [timing_text report_checks -path_delay max -group_path_count 10 -format end]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_place_func_paths.rpt
set func_slack [string trim [timing_text report_worst_slack -max]]

# Report shift mode timing
# The shift constraints get a scene of their own, which replaces the functional one in this session.
# Registers behind clock gates go untimed here, because OpenSTA passes no edge through an ICG whose SE is 1.
read_sdc -mode shift $project_root/constraints/svu_lane_shift.sdc
define_scene shift -mode shift -liberty [lmap library [get_libs *] {get_name $library}]
puts $report "Shift mode at $corner, ideal clock"
puts $report [timing_text report_worst_slack -max]
puts $report [timing_text report_worst_slack -min]
puts $report [timing_text report_checks -path_delay max -group_path_count 3 -format end]
close $report

puts "Functional mode $func_slack, SLVT share [format %.1f $slvt_share]%, utilization [format %.1f $utilization]%"
