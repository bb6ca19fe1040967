# Cluster hand-off views

source flow/svu_cluster/load.tcl
set mode [expr {[info exists ::env(SVU_CLUSTER_MODE)] ? $::env(SVU_CLUSTER_MODE) : "func"}]
set handoff $build/handoff
file mkdir $handoff
read_db $build/final.odb
set block [ord::get_db_block]

# Extract the routed wires
# The kit has one set of extraction rules, so every corner's parasitics come from the same extraction.
if {$mode eq "func"} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {SS TT FF} {
    write_spef $handoff/svu_cluster_$corner.spef
    puts "wrote $handoff/svu_cluster_$corner.spef"
  }
}
foreach corner {SS FF} { read_spef -corner $corner $handoff/svu_cluster_$corner.spef }

# Write the netlist without fill, decap and tap cells
if {$mode eq "func"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $handoff/svu_cluster.v
  puts "wrote $handoff/svu_cluster.v"
}

# Write the mode's constraints as resolved on the built tree
set ::clock_tree_built 1
read_sdc constraints/svu_cluster_$mode.sdc
write_sdc -no_timestamp $handoff/svu_cluster_$mode.sdc
puts "wrote $handoff/svu_cluster_$mode.sdc"
