# Cluster global route

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
read_stage $build/6_cts.odb placement
set block [ord::get_db_block]

# Route signals up to M7
# M1 holds the cell pins only, as in the platform, so signal routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7
# Tracks held back from the global router on each layer
# M2 and M3 hold the cells' pin access and keep 0.25. M4 to M6 cross the channels between lanes, where the
# cells stand at 5 to 12% of the area, and M7 crosses the lanes themselves, where no cell needs access. With
# 0.25 on every layer, run 013's first route needed 12 extra iterations and sent the nets of u_lane6,
# u_lane7 and the st_data ports round the notch corner (setup -236.9 ps at SS before repair); after repair
# the routed estimate could not be made free of overflow there (below). With 0.15 on M4 to M6 and 0.05 on
# M7, the same tree routed in 7 extra iterations with no overflow and read -87.0 ps before repair (trial on
# run 013's clock tree stage, 7 threads).
set adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.05}
foreach {layer value} $adjustments { set_global_routing_layer_adjustment $layer $value }
foreach name {congestion_overflow congestion_design congestion_repair congestion_repair2} { file delete -force $reports/$name.rpt }
# SVU_CLUSTER_GRT_RESISTANCE_AWARE=1 lets the router weigh layer resistance for critical nets. In a trial
# on run 011's tree (4 threads, not routed further) it took setup at SS before repair from -53.6 to
# -16.1 ps and after repair from -62.3 to -6.6 ps, with no overflow. On run 017's tree (5 threads) it took
# setup before repair from -119.2 to -38.0 ps, but repair_design then stopped on GRT-0183 (heap underflow in
# the 3D maze route of a net that repair had made), so the default stays off.
set ::resistance_aware [expr {[info exists ::env(SVU_CLUSTER_GRT_RESISTANCE_AWARE)] && $::env(SVU_CLUSTER_GRT_RESISTANCE_AWARE)}]
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_overflow.rpt -allow_congestion -verbose \
  {*}[expr {$::resistance_aware ? "-resistance_aware" : ""}]

# Route clock nets sent far round again ahead of the signal nets (route_clocks_first), then stop on any
# clock net that is still far round
# The channel corner south of u_lane5, where the hub's wires to the west lanes turn, has no horizontal track
# to spare. In run 019 the router sent four clock nets round u_lane1 or u_lane5 to avoid it (358 to 372 um
# against 71 to 122 um of bounding box), which clocked a quarter of the register tree about 200 ps late at FF
# and left 3,428 hold misses down to -223 ps; hold repair was still busy on them after 25 minutes. Each
# clock net's route may run at most twice its bounding box plus 100 um (run 018's longest was 144 um for
# 59 um). Routed alone, with the signal nets held, the same clock nets took 124 um and less.
source flow/svu_cluster/clock_routes.tcl
proc check_clock_routes {stage} {
  set detours [clock_route_detours 2.0 100]
  set handle [open $::reports/clock_detours_$stage.rpt w]
  foreach entry $detours { puts $handle $entry }
  close $handle
  if {[llength $detours]} {
    error "[llength $detours] clock nets routed far round after $stage, worst [lindex $detours 0] (net, bounding box um, route um)"
  }
}
set clock_nets_routed_first [list clock_nets_routed_first_first_route [route_clocks_first 2.0 100]]
check_clock_routes first_route
estimate_parasitics -global_routing
puts "worst setup slack at SS after global route: [format %.1f [sta::worst_slack -corner SS -max]] ps"
puts "worst hold slack at FF after global route: [format %.1f [sta::worst_slack -corner FF -min]] ps"

# Repair on the routed wires, then route every net again
# Cells that repair adds or moves are legalized and every net is routed again from scratch. The slew and
# setup margins cover the gap to the extracted layout, which read slews up to 100 ps higher and setup slack
# about 25 ps lower than this estimate on the same routes (run 008). A hold margin of 25 ps would take over
# 9,000 endpoints into the crowded hub, so hold keeps a 10 ps margin here and is finished on the extracted
# layout.
# An incremental route of the repaired nets served up to run 012. On run 013, whose per-lane feed copies and
# their clock and hold cells fill the channel in front of the lanes to 11 to 12% (4.5% in run 012), it did
# not end in 80 minutes with the tracks held back at 0.25 on every layer; with the adjustments above it
# ended in a minute but sent nets of the channel in front of u_lane1 and u_lane5 on detours of over 400 um
# (up to 25 times their half-perimeter), which read -542 ps of setup at SS and -216 ps of hold at FF on
# u_lane4's inputs. A full route after repair left no overflow and read -121.5 ps on a few broadcast paths
# to the copies of u_lane6 and u_lane7, and a second, setup-led round with a full route took that to
# +5.9 ps (trials on run 013's clock tree stage).
# Hold repair keeps the setup repair's 25 ps of setup slack, for the same gap to the extracted layout: in run
# 017's ECO, hold buffers that spent a stem's setup slack down to 0 on the estimate left it 30.3 ps short
# once extracted (eco.tcl).
# Input ports get 20 ps more hold margin than the rest. Their budgets count from the mean register clock
# arrival, which the extracted layout puts later than this estimate does: run 010 read +6.1 ps of hold at FF
# here and -18.5 ps at sign-off, worst from scan_in and ld_data ports. The lowered minimum input delays
# live in this session only; later stages read the constraints as written.
set port_hold_margin 20
set input_ports [get_ports {ld_valid ld_last ld_data[*] st_ready stat_ready scan_in[*]}]
proc repair_hold {} {
  global port_hold_margin input_ports
  set port_reference [at_mean_arrival clk]
  set_input_delay {*}$port_reference -min [expr {-$port_hold_margin}] $input_ports
  repair_timing -hold -hold_margin 10 -setup_margin 25 -max_buffer_percent 40
  set_input_delay {*}$port_reference -min 0 $input_ports
}
proc route_again {report} {
  join_regions
  detailed_placement -max_displacement {100 100}
  global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion \
    {*}[expr {$::resistance_aware ? "-resistance_aware" : ""}]
  set stage [file rootname [file tail $report]]
  lappend ::clock_nets_routed_first clock_nets_routed_first_$stage [route_clocks_first 2.0 100]
  check_clock_routes $stage
  estimate_parasitics -global_routing
}
# After clock nets were routed ahead of the signal nets, repair_design on the global route estimate legalizes
# its buffers itself, and the legalizer cannot take the new buffers into the hub region: it stopped on
# DPL-0036 with 89 to 90 buffers in the rows between u_lane3 and the hub region (trials on run 019's and
# run 020's tree). It then works on the placement estimate, and route_again legalizes its buffers after
# adding them to their regions and routes every net again, with the clock nets first where they are sent
# round; the routed slews are repaired in the ECO on the extracted wires. The route in between is needed:
# in run 020's stage, repair_timing on the global route estimate straight after the placement-mode
# repair_design crashed the router (signal 11 in GlobalRouter::addDirtyNet), on a net that repair_design
# had made and the router had never routed.
if {[dict get $clock_nets_routed_first clock_nets_routed_first_first_route]} {
  estimate_parasitics -placement
  repair_design -slew_margin 30 -cap_margin 20
  route_again $reports/congestion_design.rpt
  puts "worst setup slack at SS after repair_design and a route: [format %.1f [sta::worst_slack -corner SS -max]] ps"
} else {
  repair_design -slew_margin 30 -cap_margin 20
}
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_hold
route_again $reports/congestion_repair.rpt
puts "worst setup slack at SS after the first repair round: [format %.1f [sta::worst_slack -corner SS -max]] ps"
puts "worst hold slack at FF after the first repair round: [format %.1f [sta::worst_slack -corner FF -min]] ps"
# The second round leaves out repair_design: on the first round's routes its wire buffers over the lanes
# could not be legalized (DPL-0036 in the trial).
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_hold
route_again $reports/congestion_repair2.rpt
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
write_congestion_map $reports/congestion.png $reports/congestion.rpt $adjustments

# Count overflow from the router's report of the routes kept
# The router writes the report only where overflow remains.
set overflow 0
set file $reports/congestion_repair2.rpt
if {[file exists $file]} {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} { incr overflow }
  }
  close $handle
}
write_stage_report 7_grt [concat [list overflow_markers $overflow] $clock_nets_routed_first]

write_db $build/7_grt.odb
puts "wrote $build/7_grt.odb"
