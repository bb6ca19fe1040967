# Lane supply drop probe
# An estimate for choosing the top's grid, not a sign-off figure: the lanes' power alone (32.68 mW each, the
# lane's sign-off figure) on one rail of a database, fed at the bumps of a power sources file, with the
# per-square resistances of the extraction rules. The drop at each lane's node is printed in mV.
# Inputs: SVU_CLUSTER_PROBE_ODB, SVU_CLUSTER_PROBE_NET (VDD or VSS), SVU_CLUSTER_PROBE_SOURCES (the TOML
# that power_sources.tcl writes) and SVU_CLUSTER_PROBE_OUT (the voltage file).

set odb $::env(SVU_CLUSTER_PROBE_ODB)
set net_name $::env(SVU_CLUSTER_PROBE_NET)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Set the layer and via resistances
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
  M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Give each lane its power
set lane_master [[ord::get_db] findMaster svu_lane]
set lanes 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  psm::set_inst_power $inst [sta::cmd_scene] 0.03268
  incr lanes
}
if {!$lanes} { error "no svu_lane instance in $odb" }

# Feed the net at its bumps only
# The net's own pins become plain wires, so that only the bumps feed it.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net probe_bumps] }
set pin [odb::dbBPin_create $port]
set handle [open $::env(SVU_CLUSTER_PROBE_SOURCES)]
set text [read $handle]
close $handle
if {![regexp "sources\\.$net_name = (\[^\n\]*)" $text -> line]} { error "no sources.$net_name line" }
set points 0
foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $dbu}] [expr {$cy - $dbu}] [expr {$cx + $dbu}] [expr {$cy + $dbu}]
  incr points
}
if {!$points} { error "sources.$net_name has no M9 point" }
$pin setPlacementStatus FIRM

# Solve and print each lane's drop
analyze_power_grid -net $net_name -voltage_file $::env(SVU_CLUSTER_PROBE_OUT)
set handle [open $::env(SVU_CLUSTER_PROBE_OUT)]
set found 0
foreach row [split [read $handle] \n] {
  set fields [split $row ,]
  if {![string match u_lane? [lindex $fields 0]]} continue
  set volts [lindex $fields 5]
  set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
  puts [format "lane drop %s %s %.1f mV" $net_name [lindex $fields 0] [expr {$drop * 1000}]]
  incr found
}
close $handle
if {$found != $lanes} { error "$found lane nodes in the voltage file, $lanes lanes" }
