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
# A strap across a pin column would block the straight M5 entry to that pin, so each channel in front of the pins is cleared.
set pin_fronts {}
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
  set depth [expr {14 * $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set front [list [expr {$x_min - $dbu}] [$lane_box yMax] [expr {$x_max + $dbu}] [expr {[$lane_box yMax] + $depth}]]
  } else {
    set front [list [expr {$x_min - $dbu}] [expr {[$lane_box yMin] - $depth}] [expr {$x_max + $dbu}] [$lane_box yMin]]
  }
  lappend pin_fronts [odb::dbObstruction_create $block [$tech findLayer M5] {*}$front]
}

# Standard cell rails and straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 4.0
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
foreach obstruction $pin_fronts { odb::dbObstruction_destroy $obstruction }

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
puts "wrote $build/3_pdn.odb"
