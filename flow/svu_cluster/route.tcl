# Cluster detailed route

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
read_stage $build/7_grt.odb global_routing
set block [ord::get_db_block]
if {![grt::have_routes]} { error "7_grt.odb holds no global route" }

# Route up to M7
# The lanes' own wiring reaches M6, which their abstracts block, so only M7 crosses them.
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report $reports/8_route_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# Repair antennas and route again
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -iterations 3
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $reports/8_route_antennas.rpt

# Save the routed database before anything else can fail
write_db $build/8_route.odb
puts "wrote $build/8_route.odb"

# Count the router's remaining markers
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $handle
}
puts "detailed route markers: $markers"

estimate_parasitics -global_routing
write_stage_report 8_route [list drc_markers $markers]
