# Cluster clock tree

source flow/svu_cluster/load.tcl
read_stage $build/5_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set func_sdc constraints/svu_cluster_func.sdc

# Route the tree from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Take the lane clock pins off the clock net
# The tree builder would balance the lanes with the top's registers and ignore their own latency, so they
# get a tree of their own once the register tree is built.
set lane_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set clock_net [$iterm getNet]
  $iterm disconnect
  lappend lane_pins $iterm
}
puts "lane clock pins taken off [$clock_net getName]: [llength $lane_pins]"

# Build the register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Legalize the tree buffers
join_regions
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Measure the register tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set corners {SS FF}
foreach corner $corners {
  set register_latency($corner) [mean_clock_arrival clk $corner]
}

# Add a clock buffer driven from a net, and return the net that it drives
proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Return the buffer that drives a net, or an empty string
proc net_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
  return [$driver getInst]
}

# The point just outside the lane that a point lies on, or the point itself
proc off_lanes {x y} {
  foreach box $::lane_boxes {
    lassign $box xmin ymin xmax ymax
    if {$x <= $xmin || $x >= $xmax || $y <= $ymin || $y >= $ymax} continue
    set best {}
    foreach candidate [list [list $xmin $y] [list $xmax $y] [list $x $ymin] [list $x $ymax]] {
      set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $candidate; set best_distance $distance }
    }
    return $best
  }
  return [list $x $y]
}

# A first branch buffer centred on an M5 VDD strap that meets the rows within 8 um of a point, in turn
proc on_vdd_strap {x y turn} {
  set straps {}
  foreach swire [[$::block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($centre - $x) > 8 * $::dbu || [$box yMin] > $y || [$box yMax] < $y} continue
      foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= $y && [$row_box yMax] > $y && [$row_box xMin] < $centre && [$row_box xMax] > $centre} {
          lappend straps $centre
          break
        }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if {![llength $straps]} { return [list $x $y] }
  set width [[[ord::get_db] findMaster BUFx12_ASAP7_75t_L] getWidth]
  return [list [expr {[lindex $straps [expr {$turn % [llength $straps]}]] - $width / 2}] $y]
}
# The free path through the channels between two points, as a list of corner points
# A branch's steps used to run on the straight line from the root, which crosses u_lane5 for every leaf in
# the channels west and north of it. In run 016 the router took those wires round the lane (about 237 um of
# wire for 120 um of distance, up to 420 ps of slew at SS), the placement estimate that the tree was
# balanced on saw only the distance, and the leaves fed that way came out up to about 95 ps late at FF once
# routed (the hold class between u_ustore/ub_data copies on one scan chain). The path is now the shortest
# one on a 2 um grid that keeps off the lanes (with 1 um to spare) and the router quarter, with as few
# turns as the grid allows, so the estimate and the route see the same wire.
set path_step [expr {2 * $dbu}]
set die_box [$block getDieArea]
set path_nx [expr {[$die_box xMax] / $path_step}]
set path_ny [expr {[$die_box yMax] / $path_step}]
set router_box {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
    lappend router_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $router_box] != 1} { error "expected one M2 obstruction over the router quarter, found [llength $router_box]" }
set router_box [lindex $router_box 0]
proc path_free {i j} {
  if {$i < 0 || $j < 0 || $i >= $::path_nx || $j >= $::path_ny} { return 0 }
  set x [expr {($i + 0.5) * $::path_step}]
  set y [expr {($j + 0.5) * $::path_step}]
  set margin $::dbu
  foreach box [concat $::lane_boxes [list $::router_box]] {
    lassign $box xmin ymin xmax ymax
    if {$x > $xmin - $margin && $x < $xmax + $margin && $y > $ymin - $margin && $y < $ymax + $margin} { return 0 }
  }
  return 1
}
proc path_cell {x y} {
  set i [expr {min($::path_nx - 1, max(0, $x / $::path_step))}]
  set j [expr {min($::path_ny - 1, max(0, $y / $::path_step))}]
  if {[path_free $i $j]} { return [list $i $j] }
  # The nearest free cell, ring by ring
  for {set r 1} {$r < 20} {incr r} {
    for {set di -$r} {$di <= $r} {incr di} {
      foreach dj [list [expr {$r - abs($di)}] [expr {abs($di) - $r}]] {
        if {[path_free [expr {$i + $di}] [expr {$j + $dj}]]} { return [list [expr {$i + $di}] [expr {$j + $dj}]] }
      }
    }
  }
  error "no free path cell near ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}]) um"
}
proc channel_path {x0 y0 x1 y1} {
  lassign [path_cell $x0 $y0] si sj
  lassign [path_cell $x1 $y1] ti tj
  # Distances from the target, breadth first
  array set distance [list $ti,$tj 0]
  set front [list [list $ti $tj]]
  while {[llength $front] && ![info exists distance($si,$sj)]} {
    set next {}
    foreach cell $front {
      lassign $cell i j
      set d [expr {$distance($i,$j) + 1}]
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {[info exists distance($ni,$nj)] || ![path_free $ni $nj]} continue
        set distance($ni,$nj) $d
        lappend next [list $ni $nj]
      }
    }
    set front $next
  }
  if {![info exists distance($si,$sj)]} { error "no free path between the clock root and a branch end" }
  # Walk down the distances from the source, keeping the direction while it leads nearer
  set corners [list [list $x0 $y0]]
  set i $si
  set j $sj
  set direction {}
  lappend corners [list [expr {int(($i + 0.5) * $::path_step)}] [expr {int(($j + 0.5) * $::path_step)}]]
  while {$distance($i,$j) > 0} {
    set steps [list {1 0} {-1 0} {0 1} {0 -1}]
    if {$direction ne ""} { set steps [linsert $steps 0 $direction] }
    foreach step $steps {
      lassign $step di dj
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {[info exists distance($ni,$nj)] && $distance($ni,$nj) == $distance($i,$j) - 1} break
    }
    if {$direction ne "" && $step ne $direction} {
      lappend corners [list [expr {int(($i + 0.5) * $::path_step)}] [expr {int(($j + 0.5) * $::path_step)}]]
    }
    set direction $step
    set i $ni
    set j $nj
  }
  lappend corners [list [expr {int(($i + 0.5) * $::path_step)}] [expr {int(($j + 0.5) * $::path_step)}]] [list $x1 $y1]
  return $corners
}
proc path_length {corners} {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
# The point at a distance along a path
proc path_point {corners along} {
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $leg && $leg > 0} {
      set share [expr {double($along) / $leg}]
      return [list [expr {$ax + int(($bx - $ax) * $share)}] [expr {$ay + int(($by - $ay) * $share)}]]
    }
    set along [expr {$along - $leg}]
  }
  return [lindex $corners end]
}

set lane_boxes {}
foreach iterm $lane_pins {
  set box [[$iterm getInst] getBBox]
  lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Bring lagging and leading leaves to the mean arrival
# The tree builder leaves some branches of the free register tree far behind the gated ones (a branch of
# eight levels reached the load stream registers 90 ps after the mean), which breaks the port registers'
# skew and gives the scan paths between them thousands of hold misses. Leaves that lag are fed, in groups
# (below), by branches from a second root beside the first, with a buffer every 100 um, and a leaf that leads is put
# behind delay buffers. A branch's buffers stand in the middle of its 100 um steps, so that its first one is
# half a step from the root. Up to run 014 the first buffer of every branch stood at the root itself, and
# the first buffers of the lagging leaves and of the eight lane branches (about 30 BUFx12) made one patch
# of 4 x 6 um in the channel along the router, the hottest spot of the supply grid at sign-off (VDD 3.51%,
# VSS 1.74%, against 1.5%). In run 015 the legalizer moved every first buffer that landed on a lane to the
# channel's west edge, and 40 of them stood in two columns at x 204.6 and 205.4 um, y 138 to 167 um (VDD
# 1.67% at sign-off there, 0.4% around it), on rails that reach their nearest VDD via stack 2.3 um away on
# one side. A first buffer is therefore placed where the legalizer would put it, just outside the lane, and
# then centred on one of the M5 VDD straps that meet the rows there, in turn. Steps along the channels
# (an L-shaped path for each branch) read less drop in a trial but sent 42 branch nets down the channel
# along the router, and the broadcast feeds to u_lane6 and u_lane7 then took detours of over 500 ps at
# global route (-517 ps of setup after its first repair round, against -113 ps in run 015).
# Leaves behind a clock gate are only ever delayed.
set spacing [expr {100 * $dbu}]
set delay_master BUFx4_ASAP7_75t_L
set delay_step 25.0
set trim_limit 20.0
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend register_roots [$iterm getInst] }
}
lassign [[lindex $register_roots 0] getLocation] root_x root_y
set branch_root [add_clock_buffer register_branch_root BUFx16f_ASAP7_75t_L $root_x $root_y $clock_net]
set branches {}
for {set round 0} {$round < 3} {incr round} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [sta::time_sta_ui [dict get $means SS]]
  set leaves {}
  dict for {pin times} $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [expr {[sta::time_sta_ui [dict get $times SS]] - $mean}]
  }
  set lagging 0
  set leading 0
  set lagging_leaves {}
  dict for {net_name offsets} $leaves {
    set leaf [net_buffer [$block findNet $net_name]]
    if {$leaf eq ""} continue
    set leaf_name [$leaf getName]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset > $trim_limit && ![dict exists $branches $leaf_name]} {
      # Only a leaf whose ancestors up to the clock port are all buffers is ungated.
      set net [[$leaf findITerm A] getNet]
      while {[net_buffer $net] ne ""} { set net [[[net_buffer $net] findITerm A] getNet] }
      if {[$net getName] ne [$clock_net getName]} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      lappend lagging_leaves [list $leaf $offset $leaf_x $leaf_y]
    } elseif {$offset < -$trim_limit} {
      # The delay buffers go in front of the leaf buffer itself, beside it. Put in front of a branch's first
      # stage, they piled up beside the root: in run 009 about 100 of them stood in one 10 x 19 um patch,
      # the hottest spot of the supply grid.
      set count [expr {max(1, int(-$offset / $delay_step))}]
      set head $leaf
      lassign [$head getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set head_input [$head findITerm A]
        set input_net [$head_input getNet]
        $head_input disconnect
        set name ${leaf_name}_delay_${round}_$index
        $head_input connect [add_clock_buffer $name $delay_master $x $y $input_net]
        set head [$block findInst $name]
      }
      incr leading
    }
  }
  # Lagging leaves share branches, up to eight leaves within 40 um of the latest one
  # With a branch for each leaf, run 016's placement gave 42 branches whose paths coincide: 19 leaves at
  # the west end of the channel south of u_lane4 took the same three steps, and their second buffers made
  # one patch in the channel south of u_lane5, where global route then ran the broadcast feeds round it on
  # M2 and M3 (-536.9 ps of setup after the first repair round, in a trial of the clock tree stage with the
  # channel paths on that placement). One branch now ends at the group's centre and its last buffer drives
  # every leaf of the group.
  set groups {}
  set lagging_leaves [lsort -real -decreasing -index 1 $lagging_leaves]
  while {[llength $lagging_leaves]} {
    lassign [lindex $lagging_leaves 0] seed - seed_x seed_y
    set group {}
    set rest {}
    foreach item $lagging_leaves {
      lassign $item leaf - leaf_x leaf_y
      if {[llength $group] < 8 && abs($leaf_x - $seed_x) + abs($leaf_y - $seed_y) <= 40 * $dbu} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set lagging_leaves $rest
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group { incr sum_x [lindex $item 2]; incr sum_y [lindex $item 3] }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set group_name [[lindex $group 0 0] getName]
    set path [channel_path $root_x $root_y $centre_x $centre_y]
    set length [path_length $path]
    set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set net $branch_root
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lassign [path_point $path [expr {$length * ($stage - 0.5) / $stages}]] x y
      if {$stage == 1} { lassign [on_vdd_strap {*}[off_lanes $x $y] [dict size $branches]] x y }
      set net [add_clock_buffer ${group_name}_branch_$stage BUFx12_ASAP7_75t_L $x $y $net]
    }
    foreach item $group {
      set leaf [lindex $item 0]
      set leaf_input [$leaf findITerm A]
      $leaf_input disconnect
      $leaf_input connect $net
      dict set branches [$leaf getName] [$block findInst ${group_name}_branch_1]
      incr lagging
    }
  }
  puts [format "leaf trim round %d: mean %.1f ps, %d lagging leaves given %d branches, %d leading leaves delayed" $round $mean $lagging [llength $groups] $leading]
  if {!$lagging && !$leading} break
  join_regions
  detailed_placement -max_displacement {100 100}
  estimate_parasitics -placement
}
foreach corner $corners {
  set register_latency($corner) [mean_clock_arrival clk $corner]
}

# Read the lane's own latency from its Liberty view
# The view's clock tree paths give the earliest and latest clock arrival inside the lane. The earliest is a
# bank clock pin, while the registers cluster near the latest, so the latest is taken as the lane's latency.
# The lane clock pin must lead the top's registers by that much.
proc lane_latency {corner} {
  set file [open $::lane_views/svu_lane_$corner.lib]
  set text [read $file]
  close $file
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"}
  if {![regexp $pattern $text -> value]} { error "svu_lane_$corner.lib has no max_clock_tree_path on clk" }
  return $value
}
set report [open $reports/6_cts_lanes.rpt w]
foreach corner $corners {
  set lane_latency($corner) [lane_latency $corner]
  set target($corner) [expr {$register_latency($corner) - $lane_latency($corner)}]
  set line [format "corner %s: top registers %.1f ps, lane latency %.1f ps, lane clock pin target %.1f ps" \
    $corner $register_latency($corner) $lane_latency($corner) $target($corner)]
  puts $line
  puts $report $line
}

# Arrival of a rising clock at a pin, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Mean arrival at the lane clock pins, in ps
proc lane_arrival {corner} {
  set total 0.0
  foreach iterm $::lane_pins {
    set total [expr {$total + [clock_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]}]
  }
  return [expr {$total / [llength $::lane_pins]}]
}


# Build a branch from the lane root to each lane clock pin
# The tree builder gave eight far-apart sinks long unbuffered leaf wires and over 200 ps of skew, so the
# branches are drawn here. Each runs from the root along the free path through the channels (channel_path
# above) to the channel in front of its pin, with a buffer in the middle of every 100 um step (as the
# register branches above). Up to run 016 the steps ran on the straight line, and five of the eight
# branches crossed u_lane5.
set lane_net [add_clock_buffer lane_clock_root BUFx12_ASAP7_75t_L $root_x $root_y $clock_net]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach iterm $lane_pins {
  set lane [$iterm getInst]
  set lane_name [$lane getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set lane_box [$lane getBBox]
  if {[$box yMin] > ([$lane_box yMin] + [$lane_box yMax]) / 2} {
    set front_y [expr {[$lane_box yMax] + 3 * $dbu}]
  } else {
    set front_y [expr {[$lane_box yMin] - 3 * $dbu - $row_height}]
  }
  set path [channel_path $root_x $root_y $pin_x $front_y]
  set length [path_length $path]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set net $lane_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [path_point $path [expr {$length * ($stage - 0.5) / $stages}]] x y
    set net [add_clock_buffer ${lane_name}_clock_$stage BUFx12_ASAP7_75t_L $x $y $net]
  }
  $iterm connect $net
  set branch_head($lane_name) [$block findInst ${lane_name}_clock_1]
}
join_regions
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Balance the branches by delay buffers at their heads
# Each branch that leads the latest one gets as many whole buffer delays as fit in the difference.
for {set round 0} {$round < 3} {incr round} {
  set latest 0.0
  foreach iterm $lane_pins {
    set lane_time([[$iterm getInst] getName]) [clock_arrival [get_pins [[$iterm getInst] getName]/clk] SS]
    set latest [expr {max($latest, $lane_time([[$iterm getInst] getName]))}]
  }
  set added 0
  foreach iterm $lane_pins {
    set lane_name [[$iterm getInst] getName]
    set count [expr {int(($latest - $lane_time($lane_name)) / $delay_step)}]
    for {set index 0} {$index < $count} {incr index} {
      set head_input [$branch_head($lane_name) findITerm A]
      $head_input disconnect
      set name ${lane_name}_clock_delay_${round}_$index
      $head_input connect [add_clock_buffer $name $delay_master $root_x $root_y $lane_net]
      set branch_head($lane_name) [$block findInst $name]
      incr added
    }
  }
  if {!$added} break
  join_regions
  detailed_placement -max_displacement {100 100}
  estimate_parasitics -placement
}
set lane_times {}
foreach iterm $lane_pins { lappend lane_times [clock_arrival [get_pins [[$iterm getInst] getName]/clk] SS] }
set line [format "lane tree from the clock port: lane clock pins at %.1f ps (SS, spread %.1f), %.1f ps (FF)" \
  [lane_arrival SS] [expr {[tcl::mathfunc::max {*}$lane_times] - [tcl::mathfunc::min {*}$lane_times]}] [lane_arrival FF]]
puts $line
puts $report $line

# Lateness of the lane clock pins against their target, averaged over the corners, in ps
# The delay buffers and the two trees scale differently between the corners, so neither corner alone is met.
proc lane_error {} {
  set total 0.0
  foreach corner $::corners { set total [expr {$total + [lane_arrival $corner] - $::target($corner)}] }
  return [expr {$total / [llength $::corners]}]
}

# Delay the register tree while the lanes still come late
# Fed from the clock port, the lane tree is as early as it can be, so the register tree's root is put behind
# delay buffers until the lanes lead it by their own latency. The port budgets count from the registers'
# mean arrival, so the extra latency moves no port timing.
set tolerance 8.0
set delays 0
while {[lane_error] > $tolerance && $delays < 20} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst lane_clock_root]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  insert_buffer -buffer_cell $delay_master -net [$clock_net getName] -load_pins $loads \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] -buffer_name register_clock_delay_$delays
  incr delays
  estimate_parasitics -placement
  foreach corner $corners {
    set register_latency($corner) [mean_clock_arrival clk $corner]
    set target($corner) [expr {$register_latency($corner) - $lane_latency($corner)}]
  }
}
if {$delays} {
  set line [format "register tree behind %d delay buffers: registers at %.1f ps (SS), %.1f ps (FF)" \
    $delays $register_latency(SS) $register_latency(FF)]
  puts $line
  puts $report $line
}

# Or delay the lane tree while the lanes come early
set lane_delays 0
set lane_root [$block findInst lane_clock_root]
while {[lane_error] < -$tolerance && $lane_delays < 20} {
  set root_input [$lane_root findITerm A]
  $root_input disconnect
  set name lane_clock_delay_$lane_delays
  $root_input connect [add_clock_buffer $name $delay_master $root_x $root_y $clock_net]
  set lane_root [$block findInst $name]
  incr lane_delays
  estimate_parasitics -placement
}
if {$lane_delays} {
  set line "lane tree behind $lane_delays delay buffers"
  puts $line
  puts $report $line
}

# Legalize the delay buffers
join_regions
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Report each lane clock pin against its target
foreach iterm $lane_pins {
  set lane_name [[$iterm getInst] getName]
  set line "$lane_name/clk:"
  foreach corner $corners {
    set arrival [clock_arrival [get_pins $lane_name/clk] $corner]
    append line [format " %s %.1f ps (target %.1f, %+.1f)" $corner $arrival $target($corner) [expr {$arrival - $target($corner)}]]
  }
  puts $line
  puts $report $line
}
close $report

# Constrain the ports against the built tree
# The budgets count from the mean arrival at the registers, which the SDC reads once the tree is built.
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $reports/6_cts_latency.rpt

# Set the leaf latencies from the placed design's timing
# The skew plan is drawn here rather than after routing: leaves whose registers launch setup misses are
# clocked earlier where their own inputs can spare it, and early port register leaves are delayed. The
# timing ECO runs the same step on the extracted layout for whatever is left.
set ::eco_tag cts
source flow/svu_cluster/eco_skew.tcl
join_regions
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
set line [format "skew plan: %d delay buffers taken out, %d leaves fed a level higher, %d delay buffers in front of early port leaves" \
  [expr {$::skew_removed - $::skew_hoisted}] $::skew_hoisted $::skew_delayed]
puts $line

# Save the tree before repair
write_db $build/6_cts_tree.odb

# Repair setup, then hold at both corners
# scan_en stays free, so the shift paths get hold repair too.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
join_regions
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# Report the tree and timing
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_cts_timing.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 >> $reports/6_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_cts_timing.rpt
report_clock_skew >> $reports/6_cts_timing.rpt
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|register_clock_delay|lane_clock_root)} [$inst getName]]} { incr clock_buffers }
}
write_stage_report 6_cts [list clock_buffers $clock_buffers skew_removed $::skew_removed skew_hoisted $::skew_hoisted skew_delayed $::skew_delayed \
  register_latency_SS_ps [format %.1f $register_latency(SS)] register_latency_FF_ps [format %.1f $register_latency(FF)] \
  lane_latency_SS_ps [format %.1f $lane_latency(SS)] lane_latency_FF_ps [format %.1f $lane_latency(FF)]]

write_db $build/6_cts.odb
puts "wrote $build/6_cts.odb"
