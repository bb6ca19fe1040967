# Cluster global route

source flow/svu_cluster/load.tcl
read_stage $build/5_place.odb

# Route signals up to M7
# M1 holds the cell pins only, as in the platform, so signal routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7
set adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $adjustment
file delete -force $reports/congestion_overflow.rpt
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_overflow.rpt -allow_congestion -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_checks -corner SS -path_delay max -group_path_count 5 -digits 1 > $reports/grt_timing.rpt
set setup_slack [worst_slack SS max]
puts "worst setup slack at SS after global route: [format %.1f $setup_slack] ps"

# Save the placement and congestion pictures
# The session has no display, so the layout is drawn off screen.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $reports/place.png
source flow/svu_cluster/congestion_map.tcl
write_congestion_map $reports/congestion.png $reports/congestion.rpt $adjustment

write_db $build/7_grt.odb
puts "wrote $build/7_grt.odb"
