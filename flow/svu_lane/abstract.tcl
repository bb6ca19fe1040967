# Lane abstract for the top

source [file join [file dirname [info script]] setup.tcl]
set source_stage $::env(LANE_ABSTRACT_SOURCE)
read_stage $source_stage

if {![info exists ::env(LANE_CORNER)]} {
  # Write the layout view, with every used layer up to M6 blocked except at the pins
  write_abstract_lef -bloat_occupied_layers $build_dir/svu_lane.lef
  puts "Wrote $build_dir/svu_lane.lef from $source_stage"
} elseif {$source_stage eq "final"} {
  # Write one corner's timing view from the routed lane
  # The clock is propagated, so every arc carries the lane's own insertion delay.
  set ::clock_tree_built 1
  read_sdc $build_dir/abstract.sdc
  read_spef $build_dir/final.spef
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib from $source_stage"
} else {
  # Write one corner's timing view from the placed lane, with an ideal clock
  read_sdc $build_dir/abstract.sdc
  set_lane_wires
  estimate_parasitics -placement
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib from $source_stage"
}
