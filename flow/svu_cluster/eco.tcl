# Cluster timing ECO on the routed database
#
# The global route's wire estimate read the top's worst setup and hold slack a few ps positive, while the
# extracted layout of the same database missed both by about 20 ps (run 008: setup -22.0 ps at SS on an
# output port path, hold -20.6 ps at FF on scan paths between registers whose clock arrivals differ). This
# stage extracts the routed wires, repairs on the extracted parasitics, legalizes only the new and resized
# cells, takes the wires off every net whose pins changed or moved, and routes those nets again.

source flow/svu_cluster/load.tcl
set input [expr {[info exists ::env(SVU_CLUSTER_ECO_IN)] ? $::env(SVU_CLUSTER_ECO_IN) : "$build/8_route.odb"}]
set output [expr {[info exists ::env(SVU_CLUSTER_ECO_OUT)] ? $::env(SVU_CLUSTER_ECO_OUT) : "$build/8_eco.odb"}]
set ::clock_tree_built 1
read_stage $input
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} { error "$input holds no global route" }
set_routing_layers -signal M2-M7 -clock M4-M7

# Extract the routed wires as the final stage does, and time each corner on them
proc extract {name} {
  global platform build
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {SS FF} { read_spef -corner $corner $build/$name.spef }
}
extract eco_before
set before [list setup_SS [worst_slack SS max] hold_FF [worst_slack FF min] hold_SS [worst_slack SS min]]
puts "before the ECO on extracted wires: $before"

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

# Repair on the extracted wires
# The incremental global route must start before the edits, or it sees no changed net and routes none.
# scan_en stays free, so the shift paths are repaired too.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Legalize only the cells that repair added or resized
# Every other cell is locked, so that routed cells keep their places.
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

# Find the nets whose pins changed or whose cells moved or changed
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
set removed_cells 0
dict for {name state} $cells_before { if {![dict exists $cells_after $name]} { incr removed_cells } }
puts "ECO: [dict size $changed_cells] cells added, resized or moved, $removed_cells removed, [llength $changed_nets] nets to route again"

# Route the changed nets again
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set drc_report $reports/8_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $reports/8_eco_antennas.rpt

write_db $output
puts "wrote $output"

# Count the router's remaining markers
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $handle
}
puts "detailed route markers after the ECO: $markers"

# Time the patched layout on extracted wires
extract eco_after
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/8_eco_timing.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 >> $reports/8_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/8_eco_timing.rpt
set extra [list drc_markers $markers changed_cells [dict size $changed_cells] changed_nets [llength $changed_nets]]
foreach {name value} $before { lappend extra ${name}_before_ps [format %.1f $value] }
write_stage_report 8_eco $extra
