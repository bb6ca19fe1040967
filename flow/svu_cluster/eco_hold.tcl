# Hold and slew ECO on the routed database: hold buffers at the endpoints that miss hold or come near it,
# and repeaters on the pins over or near the slew limit, on the setup threshold swap's extracted wires
# Run 028's timing ECO first round left one endpoint at -10.1 ps of hold at FF (u_ld_if/in_data_q[6] QN
# straight into the scan input of u_xbar/out_data_q[233], 0.6 ps of wire, its capture clock 55.4 ps late),
# after its hold repair had read +5.0 ps on its own estimate; no later stage repairs hold, and the wire ECO
# routed the whole design again and ended at -8.7 ps, which sign-off read too. The wire ECO also left one pin
# over the slew limit (its route could not be walked), which sign-off read as u_ustore/ub_data[496] D at
# 361.8 ps: a BUFx12f repeater driving a near load 2 um away and this one 109 um away.
#
# This stage starts from the setup threshold swap stage's database and the wire ECO's extraction, which the
# swap keeps valid (it changes no route):
# - every endpoint whose hold slack at FF or SS is under 4 ps gets a BUFx2 (RVT) at its pin, in rounds of at
#   most three, until the estimate reads 8 ps at both corners. An endpoint whose setup slack at SS is under
#   50 ps, or that is a port, gets no buffer and is named in the log. The full detailed route below moves
#   hold by a few ps either way (run 028's wire ECO: -10.1 to -8.7 ps on the worst endpoint), which is what
#   the 4 ps and 8 ps allow for.
# - every pin over 290 ps of slew at SS (the limit is 320 ps), and every lane input within 5 ps of its
#   transition budget, then gets a BUFx12f repeater (LVT) at the midpoint between its driver and itself,
#   driving that pin alone; a pin within 20 um of its driver has the driver sized up one step instead.
# - the new and resized cells are legalized with every other cell locked, the changed nets are routed
#   globally, incrementally, and every net is routed again in detail on its guide, as in the wire ECO.
# - the output is extracted in a session of its own, and setup and hold at SS and FF, the slew pins and the
#   lane inputs over budget are printed and written to the stage report. A miss is printed as a MISS line,
#   and the database is written all the same, for sign-off to judge.
# Inputs: SVU_CLUSTER_HOLD_IN (database), SVU_CLUSTER_HOLD_SPEF (its extraction), SVU_CLUSTER_HOLD_OUT.

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
set input $::env(SVU_CLUSTER_HOLD_IN)
set spef $::env(SVU_CLUSTER_HOLD_SPEF)
set output $::env(SVU_CLUSTER_HOLD_OUT)
set stage [file rootname [file tail $output]]
read_stage $input
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} { error "$input holds no global route" }
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer value} {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.05} { set_global_routing_layer_adjustment $layer $value }

# Time every net on its extracted wires, over a placement estimate for the nets that the stage changes
proc annotate {file} {
  estimate_parasitics -placement
  foreach corner {SS FF} { read_spef -corner $corner $file }
  # The constraints are read again, because the port budgets count from the mean register clock arrival,
  # which the SDC measures when it is read.
  read_sdc constraints/svu_cluster_func.sdc
  unset_case_analysis [get_ports scan_en]
}
annotate $spef
source flow/svu_cluster/eco_lane_inputs.tcl
proc figures {} {
  return [list setup_SS [sta::worst_slack -corner SS -max] hold_FF [sta::worst_slack -corner FF -min] \
    hold_SS [sta::worst_slack -corner SS -min] slew_violators [sta::max_slew_violation_count] \
    lane_inputs_over [dict size [slew_lane_inputs]]]
}
set before [figures]
puts "before the hold ECO on extracted wires: $before"

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Record each cell's master and place, and each net's pins
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# The incremental global route must start before the edits, or it sees no changed net
global_route -start_incremental

# A new cell's driver: insert_buffer appends a number to the name that it is given and puts the load's
# hierarchy ahead of it, so the new cell is found as the load's driver
proc new_driver {load_name tag} {
  set net [[sta::sta_to_db_pin [get_pins $load_name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[string match *${tag}* $name]} { return $name }
    }
  }
  error "eco_hold.tcl: the cell inserted for $load_name was not found"
}

# The worst slack at one pin, at one corner, on one side
proc pin_slack {pin_name corner side} {
  set paths [find_timing_paths -to [get_pins $pin_name] -corner $corner -path_delay $side -group_path_count 1]
  if {![llength $paths]} { return Inf }
  return [get_property [lindex $paths 0] slack]
}

# Hold buffers
set hold_take 4.0
set hold_goal 8.0
set setup_keep 50.0
set hold_cell BUFx2_ASAP7_75t_R
set hold_buffers 0
set hold_left {}
set hold_count 0
set skipped {}
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  set threshold [expr {$round ? $hold_goal : $hold_take}]
  foreach corner {FF SS} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $threshold] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {$round && ![dict exists $::hold_edited $name]} continue
      if {[dict exists $skipped $name]} continue
      dict set endpoints $name [expr {min([get_property $path slack], [dict exists $endpoints $name] ? [dict get $endpoints $name] : Inf)}]
    }
  }
  if {!$round} { set ::hold_edited {} }
  puts [format "hold round %d: %d endpoints under %.0f ps of hold at FF or SS" $round [dict size $endpoints] $threshold]
  if {![dict size $endpoints]} break
  set inserted 0
  dict for {name slack} $endpoints {
    if {[get_ports -quiet $name] ne ""} { dict set skipped $name port; lappend hold_left "$name (a port)"; continue }
    set setup [pin_slack $name SS max]
    if {$setup < $setup_keep} {
      dict set skipped $name setup
      lappend hold_left [format "%s (hold %.1f ps, setup %.1f ps at SS)" $name $slack $setup]
      continue
    }
    set tag eco_hold_$hold_count
    incr hold_count
    set load [sta::sta_to_db_pin [get_pins $name]]
    insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
      -load_pins [list $name] -location [pin_xy $load] -buffer_name $tag -net_name ${tag}_net
    set cell [new_driver $name $tag]
    puts [format "hold ECO: %s at %.1f ps of hold, %.1f ps of setup at SS: %s (%s)" $name $slack $setup $cell $hold_cell]
    dict set ::hold_edited $name 1
    incr hold_buffers
    incr inserted
  }
  if {!$inserted} break
  annotate $spef
}
# What the last round leaves on the estimate
foreach name [dict keys $::hold_edited] {
  set slack [expr {min([pin_slack $name FF min], [pin_slack $name SS min])}]
  if {$slack < $hold_goal} { lappend hold_left [format "%s (hold %.1f ps on the estimate after three rounds)" $name $slack] }
}
puts "hold ECO: $hold_buffers buffers on [dict size $::hold_edited] endpoints; left: [llength $hold_left] [join $hold_left {; }]"

# Repeaters on slew pins
set ladders {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
             INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set slew_limit 320
set slew_margin 30
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set violators [dict merge [slew_lane_inputs 5] [slew_violators [file dirname $output]/${stage}_slew_before.rpt]]
set_max_transition $slew_limit [current_design]
puts "slew ECO: [dict size $violators] pins within $slew_margin ps of the slew limit or 5 ps of their transition budgets"
set repeaters 0
set resized 0
set slew_left {}
set done {}
dict for {pin_name slew} $violators {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { lappend slew_left "$pin_name ([llength $pin] pins of that name)"; continue }
  set load [sta::sta_to_db_pin $pin]
  set db_net [$load getNet]
  set drivers {}
  foreach iterm [$db_net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers $iterm } }
  if {[llength $drivers] != 1 || [llength [$db_net getBTerms]]} {
    lappend slew_left "$pin_name ([llength $drivers] driving cells, [llength [$db_net getBTerms]] ports)"
    continue
  }
  set driver [lindex $drivers 0]
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  lassign [pin_xy $driver] dx dy
  lassign [pin_xy $load] lx ly
  set span [expr {abs($dx - $lx) + abs($dy - $ly)}]
  if {$span <= 20.0} {
    set name [$driver_inst getName]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_.*)$} $master -> size suffix]} {
      lappend slew_left "$pin_name ($master, [format %.0f $span] um from it, not sized)"
      continue
    }
    set ladder [expr {[string match BUF* $size] ? [lrange $ladders 0 11] : ([string match INV* $size] ? [lrange $ladders 12 end] : {})}]
    set index [lsearch -exact $ladder $size]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      lappend slew_left "$pin_name ($master, [format %.0f $span] um from it, no larger size)"
      continue
    }
    set bigger [lindex $ladder [expr {$index + 1}]]$suffix
    replace_cell [get_cells $name] $bigger
    puts [format "slew ECO: %s at %.1f ps, %.0f um from %s: %s -> %s" $pin_name $slew $span $name $master $bigger]
    incr resized
    continue
  }
  set tag eco_hold_repeater_$repeaters
  set point [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins [list $pin_name] -location $point -buffer_name $tag -net_name ${tag}_net
  set cell [new_driver $pin_name $tag]
  puts [format "slew ECO: %s at %.1f ps, %.0f um from %s (%s): %s at (%.1f, %.1f)" $pin_name $slew $span \
    [$driver_inst getName] $master $cell {*}$point]
  incr repeaters
}
puts "slew ECO: $resized drivers sized up, $repeaters repeaters; left: [llength $slew_left] [join $slew_left {; }]"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement -max_displacement {100 100}
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# The nets whose pins changed or whose cells moved or changed
lassign [snapshot] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
}
set changed_nets {}
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex [split $pin /] 0]]} { set changed 1; break }
    }
  }
  if {$changed} { lappend changed_nets $name }
}
puts "hold ECO: [dict size $changed_cells] cells added, resized or moved, [llength $changed_nets] nets to route again"
if {![dict size $changed_cells]} { puts "hold ECO: no cell changed" }
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_${stage}.rpt

# Route every net again on its guide, as the wire ECO does (flow/svu_cluster/eco_wire.tcl: with the wires of
# unchanged nets kept, the router stopped on a pin that the stage had not touched, DRT-1231)
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
set drc_report $reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set route_markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr route_markers }
  }
  close $handle
}
puts "hold ECO: detailed route markers: $route_markers"

# Check that every net with two or more pins has wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "open net: [$net getName]"
    incr open_nets
  }
}
puts "nets with two or more pins and no wires: $open_nets"
check_antennas -report_file $reports/${stage}_antennas.rpt
write_db $output
puts "wrote $output"

# Time the output on its own extraction
set after_spef [file dirname $output]/${stage}_after.spef
set ::env(SVU_CLUSTER_EXTRACT_IN) $output
set ::env(SVU_CLUSTER_EXTRACT_OUT) $after_spef
exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit flow/svu_cluster/extract.tcl >@ stdout 2>@ stderr
if {![file exists $after_spef] || [file mtime $after_spef] < [file mtime $output]} { error "extract.tcl wrote no $after_spef" }
annotate $after_spef
set after [figures]
puts "after the hold ECO on extracted wires: $after"
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_timing.rpt
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/${stage}_timing.rpt
set misses {}
dict with after {
  if {$lane_inputs_over} { lappend misses "$lane_inputs_over lane inputs over their budgets" }
  if {$setup_SS < 0 || $hold_FF < 0 || $hold_SS < 0} {
    lappend misses [format "setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup_SS $hold_FF $hold_SS]
  }
  if {$slew_violators} { lappend misses "$slew_violators slew violators" }
}
if {$route_markers} { lappend misses "$route_markers router markers" }
if {$open_nets} { lappend misses "$open_nets nets without wires" }
if {[llength $misses]} {
  puts "MISS eco_hold.tcl: the layout still misses after the hold ECO: [join $misses {; }]; written for sign-off to judge"
} else {
  puts "eco_hold.tcl: no timing, slew, lane input budget or router marker miss on the extracted wires"
}
set extra [list hold_buffers $hold_buffers hold_endpoints [dict size $::hold_edited] hold_left [llength $hold_left] \
  drivers_sized $resized repeaters $repeaters slew_left [llength $slew_left] changed_nets [llength $changed_nets] \
  route_markers $route_markers open_nets $open_nets misses_left [llength $misses]]
foreach {name value} $before { lappend extra ${name}_before [expr {[string is double $value] ? [format %.1f $value] : $value}] }
foreach {name value} $after { lappend extra ${name}_after [expr {[string is double $value] ? [format %.1f $value] : $value}] }
write_stage_report $stage $extra
