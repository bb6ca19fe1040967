# Cluster global placement and scan chains

source flow/svu_cluster/load.tcl
read_stage $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill the router quarter with rows for the placer alone
# The placer counts unrowed or blocked core area as fixed area inside every region, which drives their
# density negative (GPL-0302, then GPL-0304). The rows stand there during global placement only. Every
# top cell belongs to a region outside the router, or feeds a lane pin, and the few that stray there
# are moved out to the router's edge for the legalizer.
# The router's blockage is the one with the bounds of the router's M2 obstruction; the others cover the lane
# pin fronts and stay.
set router_obstruction {}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq "NULL" || [[[$obstruction getBBox] getTechLayer] getName] ne "M2"} continue
  set box [$obstruction getBBox]
  lappend router_obstruction [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $router_obstruction] != 1} { error "expected one M2 obstruction over the router, found [llength $router_obstruction]" }
set router_blockage {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [lindex $router_obstruction 0]} { lappend router_blockage $blockage }
}
if {[llength $router_blockage] != 1} { error "expected one placement blockage over the router, found [llength $router_blockage]" }
set router_blockage [lindex $router_blockage 0]
set router [$router_blockage getBBox]
set router_box [list [$router xMin] [$router yMin] [$router xMax] [$router yMax]]
odb::dbBlockage_destroy $router_blockage
# The blockages over the lane pin fronts overlap the crossbar and status edge regions, whose densities the
# placer then drives negative and diverges on (GPL-0305, run 011). They stand aside during global placement,
# and fixed decap cells take their place before legalization, which moves the cells placed there: the
# legalizer left region cells on the blockages themselves (DPL-0004, run 011), but keeps them off fixed cells.
set front_boxes {}
set front_blockages [$block getBlockages]
foreach blockage $front_blockages {
  set box [$blockage getBBox]
  lappend front_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage $front_blockages { odb::dbBlockage_destroy $blockage }
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first_x [expr {(([lindex $router_box 0] + $site_width - 1) / $site_width) * $site_width}]
set sites [expr {([lindex $router_box 2] - $first_x) / $site_width}]
set placer_rows {}
for {set y [expr {(([lindex $router_box 1] + $row_height - 1) / $row_height + 1) * $row_height}]} \
    {$y + 2 * $row_height <= [lindex $router_box 3]} {incr y $row_height} {
  lappend placer_rows [odb::dbRow_create $block placer_row_$y $site $first_x $y R0 HORIZONTAL $sites $site_width]
}

# Place the top's cells around the fixed lanes
# Timing-driven mode is left off because it keeps its buffers, which would sit on the scan wires stitched below.
global_placement -density 0.6 -pad_left 1 -pad_right 1

# Move stray lane feed registers to their lane's pin front
# Each lane has its own copy of the ctl_, ub_ and reset registers, which synthesis keeps. The placer puts
# most of them beside the pin that they drive, but it left a few of run 013's copies in the hub when their
# inputs pulled harder than the one output wire. A copy that lies more than 30 um from its pin is moved,
# with the inverter or buffer between it and the pin, to the channel just in front of that pin. A tie cell
# that holds a lane pin is moved the same way, since repair does not buffer tie nets (u_lane0/ctl_side read
# 689 ps of transition at placement in run 012).
set feed_limit [expr {30 * $dbu}]
set feed_moved 0
proc single_driver {net} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set found $iterm }
  }
  return $found
}
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  set lane_box [$lane getBBox]
  foreach pin [$lane getITerms] {
    if {![$pin isInputSignal] || ![regexp {^(ub_|ctl_|rst_n)} [[$pin getMTerm] getName]]} continue
    set chain {}
    set net [$pin getNet]
    while {[llength [$net getITerms]] == 2 && [set driver [single_driver $net]] ne ""} {
      set inst [$driver getInst]
      lappend chain $inst
      if {[regexp {^(DFF|SDF|TIE)} [[$inst getMaster] getName]]} break
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { set chain {}; break }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
      }
    }
    if {![llength $chain] || ![regexp {^(DFF|SDF|TIE)} [[[lindex $chain end] getMaster] getName]]} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [[lindex $chain end] getLocation] x y
    if {abs($pin_x - $x) + abs($pin_y - $y) <= $feed_limit} continue
    if {$pin_y > ([$lane_box yMin] + [$lane_box yMax]) / 2} {
      set front_y [expr {[$lane_box yMax] + 4 * $dbu}]
    } else {
      set front_y [expr {[$lane_box yMin] - 4 * $dbu - $row_height}]
    }
    foreach inst $chain {
      $inst setLocation $pin_x $front_y
    }
    incr feed_moved
  }
}
puts "lane feed registers moved to their pin fronts: $feed_moved"

# Take the rows out again and move any cell that strayed onto them to the router's nearest edge
foreach row $placer_rows { odb::dbRow_destroy $row }
odb::dbBlockage_create $block {*}$router_box
set db [ord::get_db]
set vt_tag [string map {VT ""} [lindex $::env(SVU_CLUSTER_VT) 0]]
set decaps {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
  set master [$db findMaster ${name}_ASAP7_75t_$vt_tag]
  if {$master eq "NULL"} { error "no master ${name}_ASAP7_75t_$vt_tag" }
  lappend decaps $master
}
# Rows inside a lane's halo take no cells anyway, so the decap cells go only beyond the halos.
set halo_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set front_cells 0
set front_gaps 0
set front_skipped 0
foreach box $front_boxes {
  lassign $box x1 y1 x2 y2
  set in_halo 0
  foreach halo_box $halo_boxes {
    lassign $halo_box a b c d
    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} { set in_halo 1 }
  }
  set row {}
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] == $y1 && [$row_box yMax] == $y2 && [$row_box xMin] <= $x1 && [$row_box xMax] >= $x2} {
      set row $candidate
    }
  }
  if {$in_halo || $row eq ""} {
    incr front_skipped
    continue
  }
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width}]
  foreach master $decaps {
    while {$x + [$master getWidth] <= $x2} {
      set inst [odb::dbInst_create $block $master pin_front_decap_$front_cells]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y1
      $inst setPlacementStatus FIRM
      incr front_cells
      incr x [$master getWidth]
    }
  }
  if {$x < $x2} { incr front_gaps }
}
puts "fixed decap cells over the lane pin fronts: $front_cells in [expr {[llength $front_boxes] - $front_skipped}] row stretches ($front_gaps end short of a site); $front_skipped stretches in a halo or short of a row skipped"
if {!$front_cells} { error "no decap cell was placed over the lane pin fronts" }
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= [lindex $router_box 0] || [$box yMax] <= [lindex $router_box 1]} continue
  set west [expr {[$box xMax] - [lindex $router_box 0]}]
  set south [expr {[$box yMax] - [lindex $router_box 1]}]
  if {$west < $south} {
    $inst setLocation [expr {[lindex $router_box 0] - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {[lindex $router_box 1] - [$box getDY]}]
  }
  incr moved
}
puts "cells moved out of the router quarter: $moved"

# Find each chain's lane from the netlist
# Top scan_in[2k+c] drives lane k's scan_in[c] in the RTL, and lane k's scan_out[c] drives top scan_out[2k+c].
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set lane_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set lane_pin $iterm }
  }
  if {$lane_pin eq ""} { error "scan_in\[$chain\] reaches no lane" }
  set lane [$lane_pin getInst]
  regexp {\[(\d+)\]} [[$lane_pin getMTerm] getName] -> lane_chain
  set lane_out [$lane findITerm "scan_out\[$lane_chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {[$lane_out getNet] eq "NULL" || [$out_bterm getNet] ne [$lane_out getNet]} {
    error "top scan_out\[$chain\] is not driven by [$lane getName]/scan_out\[$lane_chain\]"
  }
  lassign [$lane_out getAvgXY] found x y
  lappend chains [list $chain $lane_out $out_bterm $x]
}
if {[llength $chains] != 16} { error "expected 16 scan chains, found [llength $chains]" }

# Order the top's scan flops along columns 10 um wide, east to west, up and down in turn
set column_width [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {-($x / $column_width)}]
  lappend flops [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Cut the order into equal shares, the eastmost share for the chain whose lane scan_out pin lies furthest east
# The top's share follows the lane's chain, so that the lane's scan_in pins stay on the scan_in ports as in
# the RTL and only the scan_out ports are rewired. The ports stand together at the hub's east edge, so each
# share is walked from its west end towards them.
set chains [lsort -integer -decreasing -index 3 $chains]
set count [llength $flops]
set report [open $reports/scan_chains.rpt w]
foreach chain_entry $chains share [lsearch -all $chains *] {
  lassign $chain_entry chain lane_out out_bterm
  set first [expr {$share * $count / 16}]
  set last [expr {($share + 1) * $count / 16 - 1}]

  # Stitch the lane's scan_out, the share and the scan_out port
  set previous [$lane_out getNet]
  $previous rename "scan_chain_${chain}_lane_out"
  foreach entry [lreverse [lrange $flops $first $last]] {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }
  $out_bterm disconnect
  $out_bterm connect $previous
  set lane_name [[$lane_out getInst] getName]/[[$lane_out getMTerm] getName]
  puts "chain $chain: $lane_name, then [expr {$last - $first + 1}] top flops"
  puts $report "chain $chain lane $lane_name top_flops [expr {$last - $first + 1}]"
}
close $report

write_db $build/4_gpl.odb
puts "wrote $build/4_gpl.odb"
