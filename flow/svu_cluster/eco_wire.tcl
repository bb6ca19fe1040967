# Wire ECO on the routed database: long wires over the slew limit or a lane input's transition budget get
# repeaters along their route
# Run 021's threshold swap stage left 30 pins over the 320 ps slew limit at SS and 2 lane inputs over their
# budgets on extracted wires. The worst were crossbar registers fed by u_lane5's wout_data pins over about
# 370 um of wire, routed round u_lane5 (the channel corner south of it was full) for some 65 um of bounding
# box, at up to 1,199 ps. No earlier stage mends a wire that a lane drives (the timing ECO's slew step leaves
# it, and the threshold swap speeds only cells), and a threshold swap barely speeds a wire whose resistance
# dominates.
#
# This stage starts from the threshold swap stage's database and its extraction, and keeps every global
# route that it does not need to change:
# - each pin over the slew limit or its transition budget on the extracted wires, or near either, is taken
#   in turn. A driver that is a buffer or an inverter on a routed wire of at most 120 um is sized up one
#   step. Any other pin gets BUFx12f repeaters (LVT) along its net's route from the driver to the pin, one
#   for each 150 um of that walk less one and at least one, at even shares of its length. Pins left are
#   named in the log.
# - the new and resized cells are legalized with every other cell locked, the changed nets are routed
#   globally, incrementally, and every net is routed again in detail on its guide.
# - the output is extracted in a session of its own, and setup and hold at SS and FF, the slew pins and the
#   lane inputs over budget are printed and written to the stage report. A miss is printed as a MISS line,
#   and the database is written all the same, for sign-off to judge.
# Inputs: SVU_CLUSTER_WIRE_IN (database), SVU_CLUSTER_WIRE_SPEF (its extraction), SVU_CLUSTER_WIRE_OUT.

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
set input $::env(SVU_CLUSTER_WIRE_IN)
set spef $::env(SVU_CLUSTER_WIRE_SPEF)
set output $::env(SVU_CLUSTER_WIRE_OUT)
set stage [file rootname [file tail $output]]
read_stage $input
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} { error "$input holds no global route" }
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer value} {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.05} { set_global_routing_layer_adjustment $layer $value }

# Time every net on its extracted wires, over a placement estimate for the nets that the stage changes
estimate_parasitics -placement
proc annotate {file} {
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
puts "before the wire ECO on extracted wires: $before"

# The walk along a net's route: a list of path point lists, in microns
proc route_paths {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE]} {
      if {[llength $points] > 1} { lappend paths $points }
      set points {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  if {[llength $points] > 1} { lappend paths $points }
  return $paths
}

proc route_length {paths} {
  set length 0.0
  foreach points $paths {
    set previous {}
    foreach point $points {
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

# The route from one point to another along a net's wires, as a list of points
# The decoder gives a net's wires as paths in no order from driver to load, so the paths are joined into a
# graph at their common points, and the shortest walk between the graph points nearest the two ends is taken.
proc route_walk {paths from to} {
  set edges {}
  foreach points $paths {
    set previous {}
    foreach point $points {
      set key [format "%.3f,%.3f" {*}$point]
      if {$previous ne "" && $previous ne $key} {
        lassign [split $previous ,] px py
        set step [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
        dict lappend edges $previous [list $key $step]
        dict lappend edges $key [list $previous $step]
      }
      set previous $key
    }
  }
  # A via, a patch or a load's pin shape can join two paths whose ends lie apart (run 021: 36 nm on M2 and
  # M3), so points within 1 um of each other are joined too; a shortcut of 1 um moves a repeater by as much.
  set keys [dict keys $edges]
  set count [llength $keys]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $keys $i]
    set pa [split $a ,]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $keys $j]
      set d [distance $pa [split $b ,]]
      if {$d <= 1.0} {
        dict lappend edges $a [list $b $d]
        dict lappend edges $b [list $a $d]
      }
    }
  }
  set nearest {}
  foreach end [list $from $to] {
    set best {}
    set best_distance Inf
    foreach key [dict keys $edges] {
      set d [distance [split $key ,] $end]
      if {$d < $best_distance} { set best $key; set best_distance $d }
    }
    lappend nearest $best
  }
  lassign $nearest source sink
  # Dijkstra over a few hundred points
  set reached [dict create $source 0.0]
  set came {}
  set open [list $source]
  set closed {}
  while {[llength $open]} {
    set current [lindex [lsort -real -index 1 [lmap key $open {list $key [dict get $reached $key]}]] 0 0]
    set open [lsearch -all -inline -not -exact $open $current]
    dict set closed $current 1
    if {$current eq $sink} break
    foreach edge [dict get $edges $current] {
      lassign $edge next step
      if {[dict exists $closed $next]} continue
      set length [expr {[dict get $reached $current] + $step}]
      if {![dict exists $reached $next] || $length < [dict get $reached $next]} {
        if {![dict exists $reached $next]} { lappend open $next }
        dict set reached $next $length
        dict set came $next $current
      }
    }
  }
  if {![dict exists $closed $sink]} { return {} }
  set walk [list $sink]
  while {[lindex $walk 0] ne $source} { set walk [linsert $walk 0 [dict get $came [lindex $walk 0]]] }
  return [lmap key $walk {split $key ,}]
}

# The points at the given shares of a walk's length
proc walk_points {walk shares} {
  set total [route_length [list $walk]]
  set found {}
  foreach share $shares {
    set goal [expr {$share * $total}]
    set walked 0.0
    set point [lindex $walk end]
    set previous {}
    foreach next $walk {
      if {[llength $previous]} {
        lassign $previous px py
        lassign $next qx qy
        set step [expr {abs($qx - $px) + abs($qy - $py)}]
        if {$step > 0 && $walked + $step >= $goal} {
          set part [expr {($goal - $walked) / $step}]
          set point [list [expr {$px + ($qx - $px) * $part}] [expr {$py + ($qy - $py) * $part}]]
          break
        }
        set walked [expr {$walked + $step}]
      }
      set previous $next
    }
    lappend found $point
  }
  return $found
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

set ladders {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
             INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set resize_length 120.0
set repeater_pitch 150.0
# Pins within 40 ps of the slew limit, and lane inputs within 10 ps of their budgets, are taken too, since
# the route of every net again moves slews: in run 022 this stage mended all 30 pins over the limit and both
# lane inputs over their budgets, but 4 repeater inputs on the u_ustore broadcast feeds, which it had not
# changed, went from 312 to 320 ps before to 324 to 351 ps after; 51 pins were over 280 ps before. The limit
# is the cell libraries' max_transition of 320 ps, which sign-off holds every pin to; the design limit is
# set below it for the count and back to it after.
set slew_limit 320
set slew_margin 40
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set violators [dict merge [slew_lane_inputs 10] [slew_violators [file dirname $output]/${stage}_slew_before.rpt]]
set_max_transition $slew_limit [current_design]
puts "wire ECO: [dict size $violators] pins within $slew_margin ps of the slew limit or 10 ps of their transition budgets"
set resized 0
set repeaters 0
set left {}
set done {}
set resizes {}
set count 0
dict for {pin_name slew} $violators {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { lappend left "$pin_name ([llength $pin] pins of that name)"; continue }
  set load [sta::sta_to_db_pin $pin]
  set db_net [$load getNet]
  set drivers {}
  foreach iterm [$db_net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers $iterm } }
  if {[llength $drivers] != 1 || [llength [$db_net getBTerms]]} {
    lappend left "$pin_name ([llength $drivers] driving cells, [llength [$db_net getBTerms]] ports)"
    continue
  }
  set driver [lindex $drivers 0]
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  set paths [route_paths $db_net]
  set length [route_length $paths]
  if {![llength $paths]} { lappend left "$pin_name (its net has no route)"; continue }
  # Size a buffer or inverter on a short wire up one step
  if {$length <= $resize_length && [regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_.*)$} $master -> size suffix]} {
    set name [$driver_inst getName]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set ladder [expr {[string match BUF* $size] ? [lrange $ladders 0 11] : ([string match INV* $size] ? [lrange $ladders 12 end] : {})}]
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      set bigger [lindex $ladder [expr {$index + 1}]]$suffix
      puts [format "wire ECO: %s at %.1f ps, %.0f um of route: %s %s -> %s" $pin_name $slew $length $name $master $bigger]
      lappend resizes [list $name $bigger]
      incr resized
      continue
    }
  }
  # Repeaters along the route from the driver to the pin, at even shares of that walk
  set walk [route_walk $paths [pin_xy $driver] [pin_xy $load]]
  if {[llength $walk] < 2} { lappend left "$pin_name (no walk along its route from driver to pin)"; continue }
  set walk_length [route_length [list $walk]]
  set count_here [expr {max(1, int(ceil($walk_length / $repeater_pitch)) - 1)}]
  set shares {}
  for {set i 1} {$i <= $count_here} {incr i} { lappend shares [expr {double($i) / ($count_here + 1)}] }
  set points [walk_points $walk $shares]
  # Insert from the load back towards the driver, each repeater driving the one after it
  set target $pin_name
  foreach point [lreverse $points] {
    set name eco_wire_repeater_$count
    incr count
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $target]]] \
      -load_pins [list $target] -location $point -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the name that it is given, and puts the load's hierarchy ahead of it
    # (u_xbar/eco_wire_repeater_28... for a u_xbar pin), so the repeater is found as its load's driver
    set new_net [[sta::sta_to_db_pin [get_pins $target]] getNet]
    set repeater {}
    foreach iterm [$new_net getITerms] { if {[$iterm isOutputSignal]} { set repeater [[$iterm getInst] getName] } }
    if {![string match *${name}* $repeater]} { error "eco_wire.tcl: the repeater for $pin_name was not found ($repeater)" }
    set target $repeater/A
    incr repeaters
  }
  puts [format "wire ECO: %s at %.1f ps, %.0f um of route from %s (%s) to it: %d repeaters at %s" $pin_name $slew $walk_length \
    [$driver_inst getName] $master [llength $points] [join [lmap p $points {format "(%.1f, %.1f)" {*}$p}] " "]]
}
foreach resize $resizes { replace_cell [get_cells [lindex $resize 0]] [lindex $resize 1] }
puts "wire ECO: $resized drivers sized up, $repeaters repeaters; left: [llength $left] [join $left {; }]"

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
puts "wire ECO: [dict size $changed_cells] cells added, resized or moved, [llength $changed_nets] nets to route again"
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_${stage}.rpt

# Route every net again on its guide
# With the wires of unchanged nets kept, the router stopped in its second pass on a flop's D pin that the
# stage had not touched (DRT-1231, no access point), with the access points of the earlier route kept and
# with them taken off (on run 021's database; that pin has an access point after pin_access alone). The
# timing ECO rounds take every signal net's wires and access points off and route the whole design again on
# the kept guides, which has not stopped so; the new and changed nets have their guides from the incremental
# global route above.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }

# Route in detail
# The router's own check on the whole die (drt::check_drc) is not run here: in the same session, straight
# after a detailed route that ended with no marker, it read 626 markers (end-of-line, corner spacing and
# metal spacing, mostly in the hub; run 022's first start of this stage), while on run 021's final database
# in a session of its own it found, in a 40 um box round the fault that sign-off's routing check reported,
# that fault and otherwise only markers on the box's edges.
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
puts "wire ECO: detailed route markers: $route_markers"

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
estimate_parasitics -placement
annotate $after_spef
set after [figures]
puts "after the wire ECO on extracted wires: $after"
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 >> $reports/${stage}_timing.rpt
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
  puts "MISS eco_wire.tcl: the layout still misses after the wire ECO: [join $misses {; }]; written for sign-off to judge"
} else {
  puts "eco_wire.tcl: no timing, slew, lane input budget or router marker miss on the extracted wires"
}
set extra [list drivers_sized $resized repeaters $repeaters pins_left [llength $left] changed_nets [llength $changed_nets] \
  route_markers $route_markers \
  open_nets $open_nets misses_left [llength $misses]]
foreach {name value} $before { lappend extra ${name}_before [expr {[string is double $value] ? [format %.1f $value] : $value}] }
foreach {name value} $after { lappend extra ${name}_after [expr {[string is double $value] ? [format %.1f $value] : $value}] }
write_stage_report $stage $extra
