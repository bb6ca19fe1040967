# Lane abstract for the top

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_place

if {![info exists ::env(LANE_CORNER)]} {
  # Write the layout view, with every used layer up to M6 blocked except at the pins
  write_abstract_lef -bloat_occupied_layers $build_dir/svu_lane.lef
  puts "Wrote $build_dir/svu_lane.lef"
} else {
  # Write one corner's timing view
  read_sdc $build_dir/abstract.sdc
  set_lane_wires
  estimate_parasitics -placement
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib"
}
