# Metal-free setup ECO on the wire ECO's routed database: RVT cells on the paths that miss setup at SS swapped
# to LVT
# Run 027's wire ECO ended at -6.3 ps of setup at SS on 15 endpoints, st_ready into u_st_if's st_data
# registers through the input buffer and the enable's buffer tree, with every slew pin mended; its route is
# final. A threshold swap keeps every route (the flavours share their layout but for the implant), so the
# wire ECO's extraction stays valid and the stage reads it and judges each swap on it.
# - Each round takes the worst path to each endpoint that misses setup at SS and swaps every RVT cell that
#   drives a net on it to the LVT flavour of the same cell; rounds repeat while endpoints miss and cells are
#   left to swap, at most four times.
# - A swap makes its cell faster at FF too. If hold at FF or SS then ends below zero and below its figure
#   before the stage, the swapped cells on the worst path of each endpoint that misses hold go back, and the
#   stage prints what is left.
# - A miss left (setup, hold, slew) is printed as a MISS line and the database is written all the same, for
#   sign-off to judge. The SLVT flavour is not used: the top's cells stay LVT and RVT (make slvt-share).
# Inputs: SVU_CLUSTER_SETUP_IN (database), SVU_CLUSTER_SETUP_SPEF (its extraction), SVU_CLUSTER_SETUP_OUT.

source flow/svu_cluster/load.tcl
set ::clock_tree_built 1
set input $::env(SVU_CLUSTER_SETUP_IN)
set spef $::env(SVU_CLUSTER_SETUP_SPEF)
set output $::env(SVU_CLUSTER_SETUP_OUT)
read_stage $input
foreach corner {SS FF} { read_spef -corner $corner $spef }
read_sdc constraints/svu_cluster_func.sdc
unset_case_analysis [get_ports scan_en]

proc figures {} {
  return [list setup_SS [sta::worst_slack -corner SS -max] hold_FF [sta::worst_slack -corner FF -min] \
    hold_SS [sta::worst_slack -corner SS -min] slew_violators [sta::max_slew_violation_count]]
}

# The cells that drive a net on a path, by name, with their masters
proc path_drivers {path} {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} continue
    dict set drivers [get_full_name $cell] [get_property $cell ref_name]
  }
  return $drivers
}

set before [figures]
puts "before the swap on extracted wires: $before"
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -corner SS -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} break
  set round_swaps 0
  foreach path $paths {
    dict for {name master} [path_drivers $path] {
      if {[dict exists $swapped $name] || ![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L lvt]} continue
      replace_cell [get_cells $name] $lvt
      dict set swapped $name $master
      incr round_swaps
    }
  }
  puts [format "setup round %d: %d endpoints miss setup at SS, %d RVT cells on their paths swapped to LVT" \
    $round [llength $paths] $round_swaps]
  if {!$round_swaps} break
}

# Swaps that break hold go back
set reverted 0
foreach corner {FF SS} {
  set limit [expr {min(0.0, [dict get $before hold_$corner])}]
  if {[sta::worst_slack -corner $corner -min] >= $limit} continue
  foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $limit] {
    dict for {name master} [path_drivers $path] {
      if {![dict exists $swapped $name]} continue
      replace_cell [get_cells $name] [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
}
if {$reverted} { puts "hold: $reverted swapped cells on paths that missed hold went back to RVT" }
dict for {name master} $swapped { puts "swap: $name $master -> [regsub {_R$} $master _L]" }

set after [figures]
puts "after the swap on extracted wires: $after"
set misses {}
dict with after {
  if {$setup_SS < 0 || $hold_FF < 0 || $hold_SS < 0} {
    lappend misses [format "setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup_SS $hold_FF $hold_SS]
  }
  if {$slew_violators} { lappend misses "$slew_violators slew violators" }
}
if {[llength $misses]} {
  puts "MISS eco_setup_vt.tcl: the layout still misses after the swap: [join $misses {; }]; written for sign-off to judge"
} else {
  puts "eco_setup_vt.tcl: no setup, hold or slew miss on the extracted wires after the swap"
}
write_db $output
set extra [list swapped_cells [dict size $swapped] reverted_cells $reverted misses_left [llength $misses]]
foreach {name value} $before { lappend extra ${name}_before [format %.1f $value] }
write_stage_report [file rootname [file tail $output]] $extra
puts "wrote $output"
