# Hold paths by class
#
# Routes a clock tree stage of the top globally, repairs it as the global route stage does up to its hold
# repair, and counts the endpoints under HOLD_MARGIN ps of hold slack at FF by the units of their start and
# end, with the mean clock arrival difference between capture and launch register. Run from the project root:
#   HOLD_DB=build/svu_cluster/6_cts.odb HOLD_MARGIN=10 HOLD_REPAIR=1 SVU_LANE_VIEWS=build/svu_lane \
#   SVU_CLUSTER_VT="LVT RVT" SVU_CLUSTER_DONT_USE="..." NUM_THREADS=4 openroad -exit scripts/hold_classes.tcl
source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
read_stage $::env(HOLD_DB) placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
puts "worst setup SS [sta::worst_slack -corner SS -max] hold FF [sta::worst_slack -corner FF -min]"
if {$::env(HOLD_REPAIR)} {
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 25 -repair_tns 100
  puts "after setup repair: worst setup SS [sta::worst_slack -corner SS -max] hold FF [sta::worst_slack -corner FF -min]"
}
set block [ord::get_db_block]

proc unit_of {pin_name} {
  if {[regexp {^(u_lane\d)/} $pin_name -> lane]} { return lane }
  if {[regexp {^(u_[a-z_]+)/(u_[a-z_]+)/} $pin_name -> a b]} { return $a/$b }
  if {[regexp {^(u_[a-z_]+)/} $pin_name -> a]} { return $a }
  if {![string match */* $pin_name]} { return port }
  return top
}
proc clock_pin_of {pin_name} {
  set inst [file dirname $pin_name]
  foreach name {CLK clk} {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin]} { return $pin }
  }
  return ""
}
proc arrival_ff {pin} {
  if {$pin eq ""} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk FF]} { return "" }
  return [expr {[dict get $times clk FF] * 1e12}]
}
sta::worst_slack -min
set classes {}
set count 0
set scan_links 0
foreach path [find_timing_paths -corner FF -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set launch [arrival_ff [clock_pin_of $start]]
  set capture [arrival_ff [clock_pin_of $end]]
  set key "[unit_of $start] -> [unit_of $end]"
  if {[catch {expr {$capture - $launch}} diff]} { set diff nan }
  dict lappend classes $key [list $slack $diff $start $end]
  incr count
  if {[string match */SI $end]} { incr scan_links }
}
puts "hold endpoints under $::env(HOLD_MARGIN) ps at FF: $count, of which $scan_links end on a scan flop's SI pin"
set rows {}
dict for {key entries} $classes {
  set n [llength $entries]
  set worst 1e9; set dsum 0; set dn 0
  foreach e $entries {
    catch {set worst [expr {min($worst, [lindex $e 0])}]}
    if {![catch {expr {$dsum + [lindex $e 1]}} total]} { set dsum $total; incr dn }
  }
  set example [lindex $entries 0]
  lappend rows [list $n $key $worst [expr {$dn ? $dsum / $dn : 0}] [lindex $example 2] [lindex $example 3]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row n key worst dmean s e
  puts "$n | $key | worst $worst | capture-launch $dmean | e.g. $s -> $e"
}
