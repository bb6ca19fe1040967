# Cluster floorplan

source flow/svu_cluster/load.tcl
read_physical_views
read_verilog $::env(SVU_CLUSTER_NETLIST)
link_design svu_cluster

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite asap7sc7p5t] ne "NULL"} { set site [$library findSite asap7sc7p5t] }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# Count the top's own cells
set lane_names {}
set own_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "svu_lane"} {
    lappend lane_names [$inst getName]
  } else {
    incr own_cells
  }
}
set lanes {}
foreach name [lsort -dictionary $lane_names] { lappend lanes [$block findInst $name] }
puts "svu_cluster own cells: $own_cells (estimate 15000), lanes: [llength $lanes]"
if {[llength $lanes] != 8} { error "expected 8 instances of svu_lane, found [llength $lanes]" }

# Read the lane outline and its pin centers
set lane_master [[ord::get_db] findMaster svu_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [expr {12 * $dbu}]
puts "lane outline [um $lane_width] x [um $lane_height] um"

set pin_centers {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        dict lappend pin_centers [$layer getName] x [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        dict lappend pin_centers [$layer getName] y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

# Lay out a trial die to read the routing tracks
initialize_floorplan -die_area {0 0 1000 1000} -core_area {0 0 1000 1000} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Return the track offset and pitch of a layer along an axis
proc track_pattern {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

# Find a lane origin on the placement grid with every pin on a track, searching from target in direction
proc lane_origin {target axis orient direction} {
  set step [expr {$axis eq "x" ? $::site_width : $::row_height}]
  set size [expr {$axis eq "x" ? $::lane_width : $::lane_height}]
  set start [expr {$direction < 0 ? ($target / $step) * $step : (($target + $step - 1) / $step) * $step}]
  for {set k 0} {$k < 1000} {incr k} {
    set origin [expr {$start + $direction * $k * $step}]
    if {$origin < 0} break
    set aligned 1
    dict for {layer centers} $::pin_centers {
      if {![dict exists $centers $axis]} continue
      lassign [track_pattern $layer $axis] offset pitch
      foreach center [dict get $centers $axis] {
        set position [expr {$axis eq "y" && $orient eq "MX" ? $origin + $size - $center : $origin + $center}]
        if {($position - $offset) % $pitch != 0} { set aligned 0; break }
      }
      if {!$aligned} break
    }
    if {$aligned} { return $origin }
  }
  error "no on-track origin near [um $target] um along $axis for $orient"
}

# Columns and rows of lane slots
# The router's west edge is placed exactly one channel east of column 1, so that channel keeps its full width.
set column_x(0) [lane_origin 0 x R0 1]
set column_x(1) [lane_origin [expr {$column_x(0) + $lane_width + $channel}] x R0 -1]
set router_x [expr {$column_x(1) + $lane_width + $channel}]
set column_x(2) [lane_origin $router_x x R0 -1]
set column_x(3) [lane_origin [expr {$column_x(2) + $lane_width + $channel}] x R0 -1]
set die_width [expr {2 * $router_x}]

set row_y(0) [lane_origin 0 y MX 1]
set row_y(1) [lane_origin [expr {$row_y(0) + $lane_height + $channel}] y R0 -1]
set row_y(2) [lane_origin [expr {$row_y(1) + $lane_height + $channel}] y R0 -1]
# Round the height up to an even number of rows, so that the router's south edge, halfway up, lies on a
# row boundary. With the lane at 95.310 um the bare height put it half a row up, and the port buffers in
# the hub's top row then overhung the hub region (DPL-0008 on 307 cells, run 013).
set die_height [expr {$row_y(2) + $lane_height}]
set row_pair [expr {2 * $row_height}]
set die_height [expr {(($die_height + $row_pair - 1) / $row_pair) * $row_pair}]
set router_y [expr {$die_height / 2}]
set router [list $router_x $router_y $die_width $die_height]
puts "bounding box [um $die_width] x [um $die_height] um, router quarter from ([um $router_x], [um $router_y])"

# Final die with the router quarter cut out of the rows
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
foreach row [$block getRows] { odb::dbRow_destroy $row }
initialize_floorplan -die_area "0 0 [um $die_width] [um $die_height]" -core_area "0 0 [um $die_width] [um $die_height]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# A row that ends on the router's south edge, or on the die's south or north edge, would put its rail on
# the boundary, where the grid can't reach it, so those rows are removed or cut too.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_height / 2 || [$box yMax] > $die_height - $row_height / 2} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] < $router_y} continue
  lassign [$row getOrigin] row_x row_origin_y
  set sites [expr {($router_x - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_origin_y $orient HORIZONTAL $sites $site_width
}

# Keep the router quarter free of cells and of the cluster's wires
odb::dbBlockage_create $block {*}$router
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
  odb::dbObstruction_create $block $layer {*}$router
}

# Place the lanes
# South-row lanes are mirrored so that their south-edge ports face the channel above them.
set slots [list \
  [list $column_x(0) $row_y(0) MX] [list $column_x(1) $row_y(0) MX] \
  [list $column_x(2) $row_y(0) MX] [list $column_x(3) $row_y(0) MX] \
  [list $column_x(0) $row_y(1) R0] [list $column_x(1) $row_y(1) R0] \
  [list $column_x(0) $row_y(2) R0] [list $column_x(1) $row_y(2) R0]]
set halo [expr {40 * $site_width}]
set report [open $reports/floorplan.rpt w]
puts $report "svu_cluster own cells $own_cells"
puts $report "bounding box [um $die_width] x [um $die_height] um, [format %.0f [expr {double($die_width) * $die_height / $dbu / $dbu}]] um2"
puts $report "router quarter [um $router_x] [um $router_y] [um $die_width] [um $die_height]"
foreach inst $lanes slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location "[um $x] [um $y]" -orientation $orient
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} { error "[$inst getName] moved off its slot to ([um [$box xMin]], [um [$box yMin]])" }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "[$inst getName] at ([um $x], [um $y]) $orient"
  puts $report "lane [$inst getName] [um $x] [um $y] $orient"
}

# Measure the channels between lane columns and rows
set channels [list \
  "south row 0-1" [expr {$column_x(1) - $column_x(0) - $lane_width}] \
  "south row 1-2" [expr {$column_x(2) - $column_x(1) - $lane_width}] \
  "south row 2-3" [expr {$column_x(3) - $column_x(2) - $lane_width}] \
  "columns 0-1 above" [expr {$column_x(1) - $column_x(0) - $lane_width}] \
  "along the router" [expr {$router_x - $column_x(1) - $lane_width}] \
  "rows 0-1" [expr {$row_y(1) - $row_y(0) - $lane_height}] \
  "rows 1-2" [expr {$row_y(2) - $row_y(1) - $lane_height}] \
  "east margin" [expr {$die_width - $column_x(3) - $lane_width}]]
foreach {name width} $channels {
  puts "channel $name: [um $width] um"
  puts $report "channel {$name} [um $width]"
}

# Regions of the hub, the crossbar and the status edge stage
set hub_box [list $router_x [expr {$row_y(0) + $lane_height + $halo}] $die_width $router_y]
# The edge region reaches one row into the halo, because the legalizer's region check rejects a cell
# whose top lies on the region's top edge (DPL-0008).
set edge_box_y [list [expr {$row_y(0) + $lane_height + $halo}] [expr {$row_y(1) - $halo + $row_height}]]

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {name type box insts} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "region $name: [llength $insts] cells in ([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]])"
  puts $::report "region $name [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] cells [llength $insts]"
}

set crossbar_insts {}
set edge_insts {}
set hub_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match u_xbar/* [$inst getName]]} {
    lappend crossbar_insts $inst
  } elseif {[string match u_status/u_edge/* [$inst getName]]} {
    lappend edge_insts $inst
  } else {
    lappend hub_insts $inst
  }
}
if {![llength $crossbar_insts] || ![llength $edge_insts]} { error "crossbar or status edge stage not found by instance name" }

# Find the lane feed cones whose inputs are shared by several lanes
# Synthesis merges the per-lane copies of a broadcast register, so a shared net reaches every lane through
# buffers of its own. Cells that serve one lane pin alone are placed in front of that lane, so that each
# shared net crosses the channel cuts once instead of once for each lane.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC|ICG)} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc data_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    lappend inputs $iterm
  }
  return $inputs
}
proc only_loads_in {net members {pin ""}} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $pin} continue
    if {![dict exists $members [[$iterm getInst] getName]]} { return 0 }
  }
  return 1
}

set feed_cones {}
foreach lane $lanes {
  foreach lane_pin [$lane getITerms] {
    if {![$lane_pin isInputSignal] || [$lane_pin getNet] eq "NULL" || [$lane_pin isClocked]} continue
    set members {}
    set net [$lane_pin getNet]
    while {[only_loads_in $net $members $lane_pin]} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set members [$inst getName] $inst
        set frontier [data_inputs $inst]
        for {set depth 0} {$depth < 3} {incr depth} {
          set next {}
          foreach input $frontier {
            set source [net_driver [$input getNet]]
            if {$source eq "" || [is_register [$source getInst]]} continue
            if {![only_loads_in [$input getNet] $members]} continue
            dict set members [[$source getInst] getName] [$source getInst]
            lappend next {*}[data_inputs [$source getInst]]
          }
          set frontier $next
        }
        break
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
      dict set members [$inst getName] $inst
      set net [[lindex [data_inputs $inst] 0] getNet]
    }
    if {[dict size $members]} { dict lappend feed_cones [$lane getName] $members }
  }
}

# Keep a cone whose every boundary input reaches cones of two lanes or more
set net_lanes {}
dict for {lane_name cones} $feed_cones {
  foreach members $cones {
    dict for {name inst} $members {
      foreach input [data_inputs $inst] {
        set source [net_driver [$input getNet]]
        if {$source ne "" && [dict exists $members [[$source getInst] getName]]} continue
        dict set net_lanes [[$input getNet] getName] $lane_name 1
      }
    }
  }
}
set feed_cells {}
set feed_count 0
dict for {lane_name cones} $feed_cones {
  foreach members $cones {
    set shared 1
    dict for {name inst} $members {
      foreach input [data_inputs $inst] {
        set source [net_driver [$input getNet]]
        if {$source ne "" && [dict exists $members [[$source getInst] getName]]} continue
        if {[dict size [dict get $net_lanes [[$input getNet] getName]]] < 2} { set shared 0 }
      }
    }
    if {!$shared} continue
    incr feed_count
    dict for {name inst} $members { dict set feed_cells $lane_name $name $inst }
  }
}
puts "lane feed cones with shared inputs, left to the placer: $feed_count"

# Leave the feed cones out of every region
# The placer then puts each cone next to its lane pin. Small fence regions in the channels for them made
# global placement diverge (GPL-0999, overflow 0.25).
proc without_feed_cells {insts} {
  set members {}
  foreach inst $insts { dict set members [$inst getName] $inst }
  dict for {lane_name cells} $::feed_cells {
    dict for {name inst} $cells { dict unset members $name }
  }
  return [dict values $members]
}
set hub_insts [without_feed_cells $hub_insts]
set crossbar_insts [without_feed_cells $crossbar_insts]

# Size the crossbar and edge regions from their cell area
# Scan flops are a quarter larger than the plain ones counted here, so the crossbar ends near half density.
set hub_height [expr {[lindex $hub_box 3] - [lindex $hub_box 1]}]
set crossbar_width [expr {max(20 * $dbu, int(2.6 * [cell_area $crossbar_insts] / $hub_height))}]
set crossbar_width [expr {($crossbar_width / $site_width + 1) * $site_width}]
set crossbar_box [list $router_x [lindex $hub_box 1] [expr {$router_x + $crossbar_width}] $router_y]
set edge_height [expr {[lindex $edge_box_y 1] - [lindex $edge_box_y 0]}]
set edge_width [expr {max(20 * $dbu, int(3.0 * [cell_area $edge_insts] / $edge_height))}]
set edge_box [list 0 [lindex $edge_box_y 0] [expr {($edge_width / $site_width + 1) * $site_width}] [lindex $edge_box_y 1]]

make_region crossbar INCLUSIVE $crossbar_box $crossbar_insts
make_region hub INCLUSIVE [list [lindex $crossbar_box 2] {*}[lrange $hub_box 1 end]] $hub_insts
make_region status_edge INCLUSIVE $edge_box $edge_insts

# Place a pin just inside an edge, on the nearest track of its layer
# Pins on the notch face the cluster, so they lie west of or below the router's edges.
proc put_pin {name layer_name along at side} {
  set layer [$::tech findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {10 * $width}]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [track_pattern $layer_name x] offset pitch
    set x [expr {$offset + round(double($along - $offset) / $pitch) * $pitch}]
    set y [expr {$side eq "below" ? $at - $length / 2 : $at + $length / 2}]
    place_pin -pin_name $name -layer $layer_name -location "[um $x] [um $y]" -pin_size "[um $width] [um $length]"
  } else {
    lassign [track_pattern $layer_name y] offset pitch
    set y [expr {$offset + round(double($along - $offset) / $pitch) * $pitch}]
    set x [expr {$side eq "west" ? $at - $length / 2 : $at + $length / 2}]
    place_pin -pin_name $name -layer $layer_name -location "[um $x] [um $y]" -pin_size "[um $length] [um $width]"
  }
  return [list $x $y]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc direction_of {name} {
  return [string tolower [[$::block findBTerm $name] getIoType]]
}

set pin_order [open $reports/router_pin_order.csv w]
puts $pin_order "order,pin,direction,edge,layer,x_um,y_um"
set order 0

# Clock and reset at the notch corner
set south_layer M5
set position $router_x
foreach name {clk rst_n} {
  set position [expr {$position + 2 * $dbu}]
  lassign [put_pin $name $south_layer $position $router_y below] x y
  puts $pin_order "[incr order],$name,[direction_of $name],notch south,$south_layer,[um $x],[um $y]"
}

# Load stream along the notch's south edge, from the corner eastwards
set load_pins [list ld_ready ld_valid ld_last {*}[bus ld_data 256]]
set first [expr {$position + 4 * $dbu}]
set last [expr {$die_width - 2 * $dbu}]
set step [expr {double($last - $first) / ([llength $load_pins] - 1)}]
set index 0
foreach name $load_pins {
  lassign [put_pin $name $south_layer [expr {int($first + $index * $step)}] $router_y below] x y
  puts $pin_order "[incr order],$name,[direction_of $name],notch south,$south_layer,[um $x],[um $y]"
  incr index
}

# Store stream up the notch's west edge, from the corner
set west_layer M4
set store_pins [list st_valid st_last st_ready {*}[bus st_data 256]]
lassign [track_pattern $west_layer y] offset pitch
set step [expr {4 * $pitch}]
set position [expr {$router_y + 2 * $dbu}]
foreach name $store_pins {
  lassign [put_pin $name $west_layer $position $router_x west] x y
  puts $pin_order "[incr order],$name,[direction_of $name],notch west,$west_layer,[um $x],[um $y]"
  set position [expr {$position + $step}]
}
close $pin_order

# Status link on the west edge, in the mouth of the channel beside its edge stage
set status_pins [list stat_valid {*}[bus stat_data 8] stat_ready]
set step [expr {10 * $pitch}]
set position [expr {([lindex $edge_box_y 0] + [lindex $edge_box_y 1]) / 2 - $step * [llength $status_pins] / 2}]
foreach name $status_pins {
  put_pin $name $west_layer $position 0 east
  set position [expr {$position + $step}]
}

# Scan pins on the east edge, beside the hub
set scan_pins [list scan_en {*}[bus scan_in 16] {*}[bus scan_out 16]]
set step [expr {double([lindex $hub_box 3] - [lindex $hub_box 1] - 4 * $dbu) / [llength $scan_pins]}]
set position [expr {[lindex $hub_box 1] + 2 * $dbu}]
foreach name $scan_pins {
  put_pin $name $west_layer [expr {int($position)}] $die_width west
  set position [expr {$position + $step}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] was not placed" }
}

# Rows around the lanes and taps
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SVU_CLUSTER_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [um $halo] -halo_width_y [um $halo]

close $report
write_db $build/2_floorplan.odb
puts "wrote $build/2_floorplan.odb"
