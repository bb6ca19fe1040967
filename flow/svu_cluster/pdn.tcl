# Cluster power grid

source flow/svu_cluster/load.tcl
read_db $build/2_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M8 and M9 out of the router quarter too
set router {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set router [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $router]} { error "router quarter not found among the obstructions" }
foreach layer_name {M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$router
}

# Keep M5 straps off the lane pin fronts while the grid is built
# A strap in line with a pin column would block the straight M5 entry to that pin, so the straps in front of
# the pins stop short of the lane's edge, which leaves the router about 20 M4 tracks to fan the pins out.
# Runs 008 and 009 cleared 14 um, and the rows in that depth were fed only along their rails, which was one
# of the causes of their supply drop. Cells are kept out of the front to a depth of 3.24 um (six rail
# pitches, below); the straps are cleared half a rail pitch less, 2.97 um. Up to run 014 both were 3.24 um,
# so the straps ended on the rail that lies on the front's edge, which then had no via stack along the
# whole front although the cells of the row outside the front hang on it: in run 014 every node over 1.5%
# of drop in the channel between the lane rows lay on those rails (VDD at y 98.55 and 103.95 um, 3.67%; VSS
# at y 211.14 um), where the per-lane register copies stand beside the pin fronts.
set pin_fronts {}
set front_blocks {}
set lane_master [[ord::get_db] findMaster svu_lane]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set x_min {}
  set x_max {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
    if {$x_max eq "" || [$box xMax] > $x_max} { set x_max [$box xMax] }
  }
  set lane_box [$inst getBBox]
  foreach depth_um {2.97 3.24} {
    set depth [expr {int(round($depth_um * $dbu))}]
    if {[$inst getOrient] eq "MX"} {
      set front [list [expr {$x_min - $dbu}] [$lane_box yMax] [expr {$x_max + $dbu}] [expr {[$lane_box yMax] + $depth}]]
    } else {
      set front [list [expr {$x_min - $dbu}] [expr {[$lane_box yMin] - $depth}] [expr {$x_max + $dbu}] [$lane_box yMin]]
    }
    if {$depth_um == 2.97} {
      lappend pin_fronts [odb::dbObstruction_create $block [$tech findLayer M5] {*}$front]
    } else {
      lappend front_blocks $front
    }
  }
}

# Narrow the lane halos while the grid is built
# With the placement halo of 2.16 um, the straps stopped short of the outermost rows beside each lane, whose
# rails then had no via stack. At 1.62 um the straps reach those rows; the halo is put back afterwards.
set lane_halo {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set box [$inst getHalo]
  if {$box eq "NULL"} { error "[$inst getName] has no halo" }
  set lane_halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $inst {*}[lrepeat 4 [expr {int(1.62 * $dbu)}]]
}

# Standard cell rails and straps
# M5 straps stand one VDD and VSS pair every 5.335 um, a twentieth of the lane column pitch (106.704 um),
# so that every vertical channel between lanes gets the same straps; at 5.4 um they slid past the channel
# rows of every second column. M7 pairs stand every 2.6675 um, a fortieth of the column pitch, to meet the
# lane supply pins evenly. M7 takes at most 0.544 um (its width table), and the top routes little on it.
# M8 and M9 take the widest straps that the technology allows (2 um), as dense as their spacing rules let
# the two nets lie.
# Sign-off applies each lane's power where each of its M6 supply straps crosses the lane's centre line, so
# the drop at a lane is set by the V6 arrays and M7 straps near that line and by how M8 and M9 spread the
# current to the bumps. On run 011's grid (M7 pairs every 10.67 um, M9 pairs every 12.5 um) the lanes read
# up to 13.1 mV on VSS. Probes on that layout with the lanes' power alone put M7 pairs every 2.6675 um and
# M9 pairs every 6.25 um at 10.0 mV on VSS and 8.7 mV on VDD, against 10.5 mV (1.5%).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.48 -pitch 5.335 -offset 1.4 -starts_with POWER
# One more M5 pair down the channel along the router, half a pitch from the regular pairs
# The clock tree's roots stand in that channel, with the first buffer of every lane branch and of every
# branch to a lagging register leaf (about 50 BUFx12 at some 21 uW each in run 014's sign-off power), and
# the rails between the regular pairs, 5.3 um apart, read 3.51% of VDD drop there at sign-off. An extra
# pair halves the rails' run to a strap in that channel; it costs the channel about four of its M5 tracks.
set router_west_um [expr {double([lindex $router 0]) / $dbu}]
set channel_pair [expr {1.4 + 5.335 * floor(($router_west_um - 6.0 - 1.4) / 5.335) + 2.6675}]
puts [format "extra M5 pair in the channel along the router at x %.4f um" $channel_pair]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.48 -pitch 5.335 -offset $channel_pair -number_of_straps 1 \
  -starts_with POWER
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 2.6675 -offset 4.413 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 10.25
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Denser V6 arrays break the via spacing rule, and denser V8 arrays the wire check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes joined from M7 to their M6 supply pins
define_pdn_grid -macro -cells svu_lane -name lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Keep cells out of the cleared pin fronts
# The rows between the halo and the end of the M5 clearing are fed only along their rails, from the straps
# beyond the pin columns. In run 010 every node over 15 mV of drop lay in those rows in front of one lane's
# pins, so placement blockages now cover each clearing, row by row, between the tap cells already placed
# there: a blockage over a tap fails the legalizer's row check (DPL-0004 in run 011's second start).
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set front_blockages 0
foreach obstruction $pin_fronts { odb::dbObstruction_destroy $obstruction }
foreach front $front_blocks {
  lassign $front fx1 fy1 fx2 fy2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y1 [expr {max([$row_box yMin], $fy1)}]
    set y2 [expr {min([$row_box yMax], $fy2)}]
    if {$y2 <= $y1} continue
    set x1 [expr {max([$row_box xMin], $fx1)}]
    set x2 [expr {min([$row_box xMax], $fx2)}]
    if {$x2 <= $x1} continue
    # The row's stretch inside the front, less the fixed cells on it
    set cuts {}
    foreach fixed $fixed_boxes {
      lassign $fixed a b c d
      if {$d <= $y1 || $b >= $y2 || $c <= $x1 || $a >= $x2} continue
      lappend cuts [list $a $c]
    }
    set start $x1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut a c
      if {$a > $start} {
        odb::dbBlockage_create $block $start $y1 $a $y2
        incr front_blockages
      }
      set start [expr {max($start, $c)}]
    }
    if {$start < $x2} {
      odb::dbBlockage_create $block $start $y1 $x2 $y2
      incr front_blockages
    }
  }
}
puts "placement blockages over the lane pin fronts: $front_blockages"
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst {*}$lane_halo
}

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
puts "wrote $build/3_pdn.odb"
