# Cluster fill and final database

source flow/svu_cluster/load.tcl
# The routed database, or the timing ECO's (SVU_CLUSTER_FINAL_SOURCE)
read_db $build/$::env(SVU_CLUSTER_FINAL_SOURCE).odb
set block [ord::get_db_block]

# Fill every free site
set fillers {}
foreach vt $::env(SVU_CLUSTER_VT) {
  set tag [string map {VT ""} $vt]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$tag }
}
filler_placement $fillers
check_placement -verbose

# Connect the supply pins of every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Write the final database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
puts "wrote $build/final.odb and $build/final.def"

# Extract the routed wires
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} { read_spef -corner $corner $build/final.spef }

# Time the extracted layout
set ::clock_tree_built 1
read_sdc constraints/svu_cluster_func.sdc
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_timing.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.rpt
report_clock_skew >> $reports/final_timing.rpt

# Count fill and measure the die
set fill_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { incr fill_cells }
}
write_stage_report final [list fill_cells $fill_cells]

# Draw the routed top
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} -display_option {{Instances/Physical/Fill cell} false} $reports/final.png
