# Lane detailed route

source [file join [file dirname [info script]] setup.tcl]
read_stage 7_grt
set_lane_wires

# Route
detailed_route \
  -output_drc $report_dir/8_route_drc.rpt -output_maze $report_dir/8_route_maze.log -verbose 1

# Check antennas after routing
# As at global route, the kit states no antenna rules, so a clean report is expected.
repair_antennas
check_antennas -report_file $report_dir/8_route_antennas.rpt

set seconds [write_stage 8_route]
puts "Detailed route took $seconds s"
