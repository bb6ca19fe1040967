# Lane hand-off netlist and constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_build $::env(HANDOFF_LANE)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
file mkdir $out

# Read the cells and the bank of the slow corner
source $platform/liberty_suppressions.tcl
foreach vt $::env(LANE_VT) {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $lane_build/final.odb
read_spef $lane_build/final.spef

# Write the netlist without fill, decap and tap cells
if {$mode eq "func"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/svu_lane.v
  puts "wrote $out/svu_lane.v"
}

# Write the mode's constraints as resolved on the built tree
# The budgets count from the mean register clock arrival, so the SDC is read on the routed database and
# written with the delays that it resolved there.
set ::clock_tree_built 1
read_sdc constraints/svu_lane_$mode.sdc
write_sdc -no_timestamp $out/svu_lane_$mode.sdc
puts "wrote $out/svu_lane_$mode.sdc"
