# Cluster global route

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
read_stage $build/6_cts.odb placement
set block [ord::get_db_block]

# Route signals up to M7
# M1 holds the cell pins only, as in the platform, so signal routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7
set adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $adjustment
file delete -force $reports/congestion_overflow.rpt
# SVU_CLUSTER_GRT_RESISTANCE_AWARE=1 lets the router weigh layer resistance for critical nets. In a trial
# on run 011's tree (4 threads, not routed further) it took setup at SS before repair from -53.6 to
# -16.1 ps and after repair from -62.3 to -6.6 ps, with no overflow; the default stays off until a routed
# run has used it.
set resistance_aware [expr {[info exists ::env(SVU_CLUSTER_GRT_RESISTANCE_AWARE)] && $::env(SVU_CLUSTER_GRT_RESISTANCE_AWARE)}]
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_overflow.rpt -allow_congestion -verbose \
  {*}[expr {$resistance_aware ? "-resistance_aware" : ""}]
estimate_parasitics -global_routing
puts "worst setup slack at SS after global route: [format %.1f [sta::worst_slack -corner SS -max]] ps"
puts "worst hold slack at FF after global route: [format %.1f [sta::worst_slack -corner FF -min]] ps"

# Repair on the routed wires
# Cells that repair adds or moves are legalized and their nets routed again. The slew and setup margins cover
# the gap to the extracted layout, which read slews up to 100 ps higher and setup slack about 25 ps lower than
# this estimate on the same routes (run 008). A hold margin of 25 ps would take over 9,000 endpoints into the
# crowded hub, so hold keeps a 10 ps margin here and is finished on the extracted layout.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
# Input ports get 20 ps more hold margin than the rest. Their budgets count from the mean register clock
# arrival, which the extracted layout puts later than this estimate does: run 010 read +6.1 ps of hold at FF
# here and -18.5 ps at sign-off, worst from scan_in and ld_data ports. The lowered minimum input delays
# live in this session only; later stages read the constraints as written.
set port_hold_margin 20
set port_reference [at_mean_arrival clk]
set input_ports [get_ports {ld_valid ld_last ld_data[*] st_ready stat_ready scan_in[*]}]
set_input_delay {*}$port_reference -min [expr {-$port_hold_margin}] $input_ports
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_input_delay {*}$port_reference -min 0 $input_ports
join_regions
global_route -start_incremental
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

# Repair antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing to mend.
repair_antennas -iterations 3
check_antennas -report_file $reports/7_grt_antennas.rpt

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/7_grt_timing.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 >> $reports/7_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_grt_timing.rpt

# Save the placement and congestion pictures
# The session has no display, so the layout is drawn off screen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $reports/place.png
source flow/svu_cluster/congestion_map.tcl
write_congestion_map $reports/congestion.png $reports/congestion.rpt $adjustment

# Count overflow from the router's own report
set overflow 0
foreach file [list $reports/congestion_overflow.rpt $reports/congestion_repair.rpt] {
  if {![file exists $file]} continue
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} { incr overflow }
  }
  close $handle
}
write_stage_report 7_grt [list overflow_markers $overflow]

write_db $build/7_grt.odb
puts "wrote $build/7_grt.odb"
