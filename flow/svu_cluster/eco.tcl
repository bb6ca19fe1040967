# Cluster timing ECO on the routed database

source flow/svu_cluster/load.tcl
set input [expr {[info exists ::env(SVU_CLUSTER_ECO_IN)] ? $::env(SVU_CLUSTER_ECO_IN) : "$build/8_route.odb"}]
set output [expr {[info exists ::env(SVU_CLUSTER_ECO_OUT)] ? $::env(SVU_CLUSTER_ECO_OUT) : "$build/8_eco.odb"}]
# Name the round's files and cells after its output (8_eco, 8_eco2)
set stage [file rootname [file tail $output]]
set ::eco_tag [expr {$stage eq "8_eco" ? "eco" : [string range $stage 2 end]}]
set ::clock_tree_built 1
read_stage $input
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} { error "$input holds no global route" }
set_routing_layers -signal M2-M7 -clock M4-M7
# A later round routes globally afresh once its edits are made, rather than incrementally
# Run 016's second round, on the first round's database, stopped in setup repair on GRT-0703 (no route
# segment at a pin position) under the incremental global route, and again with a fresh global route of its
# input before the edits (a trial on the same database). Every net's wires are routed again on the guides
# anyway (SVU_CLUSTER_ECO_REROUTE_ALL), so a whole global route after the edits costs only its own time.
set incremental [expr {$input eq "$build/8_route.odb"}]

# Estimate the wires of placed nets, so that nets which repair changes are timed with estimated wires
# rather than none, and the extracted wires of every other net are read over them below
estimate_parasitics -placement

# Extract the routed wires as the final stage does, and time each corner on them
# extract_parasitics drops the router's patches from the database it runs on, which cost the ECO layout of
# run 010 16,706 minimum-area faults on M2 at sign-off. The wires before the ECO are therefore extracted by
# a session of its own (extract.tcl) from the input file; the wires after it are extracted here once the
# output is written.
proc extract {name {odb ""}} {
  global platform
  set spef [file dirname $::output]/$name.spef
  if {$odb ne ""} {
    set ::env(SVU_CLUSTER_EXTRACT_IN) $odb
    set ::env(SVU_CLUSTER_EXTRACT_OUT) $spef
    exec -ignorestderr openroad -no_init -no_splash -threads $::env(NUM_THREADS) -exit flow/svu_cluster/extract.tcl \
      >@ stdout 2>@ stderr
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} { error "extract.tcl wrote no $spef" }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  annotate $name
}

# Time each corner on an extracted SPEF
proc annotate {name} {
  set spef [file dirname $::output]/$name.spef
  foreach corner {SS FF} { read_spef -corner $corner $spef }
  # Read the constraints again, because the port budgets count from the mean register clock arrival, which
  # the SDC measures when it is read. Read before extraction, they put the ports about 9 ps off sign-off.
  read_sdc constraints/svu_cluster_func.sdc
  unset_case_analysis [get_ports scan_en]
}
file delete -force [file dirname $output]/${::eco_tag}_before.spef
extract ${::eco_tag}_before $input
set before [list setup_SS [worst_slack SS max] hold_FF [worst_slack FF min] hold_SS [worst_slack SS min] \
  slew_violators [sta::max_slew_violation_count]]
puts "before the ECO on extracted wires: $before"

# Pass on a layout that has nothing to repair
# With no setup or hold miss at SS or FF, no slew or capacitance miss and no lane input over its transition
# budget on the extracted wires, the round writes its input unchanged. It then spares the detailed route of
# the changed nets, which takes about 40 minutes on the whole top (run 012), and the layout that sign-off
# reads is the one timed here.
source flow/svu_cluster/eco_lane_inputs.tcl
set lane_inputs_over [dict size [slew_lane_inputs]]
set capacitance_violators [sta::max_capacitance_violation_count]
# A later round was meant to pass on a layout whose only misses are lane inputs over their budgets, for the
# threshold swap stage to mend without a route. It does not: each lane input's budget is also its pin's
# max_transition in the lane's timing view, so such a pin is a slew violator as well and the slew count
# below is not 0 (run 018's second round ran on two such pins, u_lane2/ctl_side at 120.9 ps and
# u_lane0/ctl_side at 99.6 ps). That is left so: the swap speeds a driver only, and the round's own layout
# now goes on only when it scores better than its input (below).
if {[lindex $before 1] >= 0 && [lindex $before 3] >= 0 && [lindex $before 5] >= 0 && [lindex $before 7] == 0 \
      && $capacitance_violators == 0 && ($lane_inputs_over == 0 || !$incremental)} {
  puts "ECO: nothing to repair on the extracted wires of $input ($lane_inputs_over lane inputs over their budgets); written unchanged"
  write_db $output
  set extra [list eco_skipped 1 changed_cells 0 changed_nets 0 slew_violators 0 capacitance_violators 0 \
    lane_inputs_over_budget_extracted $lane_inputs_over]
  foreach {name value} [lrange $before 0 5] { lappend extra ${name}_before_ps [format %.1f $value] }
  write_stage_report $stage $extra
  exit
}
puts "ECO: $capacitance_violators capacitance violators and $lane_inputs_over lane inputs over their transition budgets before"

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
if {$incremental} { global_route -start_incremental }
# Mend the slew misses on the extracted wires first, then repair slew with a wide margin, since the estimate
# of a repaired net runs below its extracted slew
# repair_design times a net that it changes on the placement estimate, which ignores the lanes that the
# route has to go round. In run 014 both ECO rounds let it mend the feeds to the u_lane6 and u_lane7 copies
# (routed 220 to 285 um from the channel in front of u_lane5 through the channel between u_lane4 and
# u_lane5, against about 110 um straight across u_lane5), and its buffers left the same 24 pins over the
# limit (up to 587 ps) after each detailed route. eco_slew.tcl now runs first, while every net is timed on
# its extracted wires, and judges a wire by its routed length.
source flow/svu_cluster/eco_slew.tcl
# replace_cell leaves the wire estimator inconsistent, and repair_design then stops on EST-0104 (run 015's
# second round, whose slew step sized up one driver and made no other edit): estimate again and read the
# extracted wires over the estimate. A net that the step split keeps its whole extracted wire over the
# estimate, which can only make repair_design add a buffer more.
if {$::slew_resized} {
  estimate_parasitics -placement
  annotate ${::eco_tag}_before
}
repair_design -slew_margin 30 -cap_margin 10
# Setup repair comes before the clock skew edits, which take only what sizing and buffering leave
# Up to run 017 the skew step ran first. There it clocked rst_hub_q's leaf three levels earlier for its
# paths to the lane copies at the far ends of the L (-90.4 ps on the extracted wires), which left its short
# paths to nearby registers under their hold, and hold repair put two or three buffers (108 to 134 ps at SS)
# on rst_hub_q's own output, ahead of all its fanout: -30.3 ps after the first round, -26.1 ps after the
# second. Those far paths run through weak synthesis buffers (BUFx2 and BUFx3 driving 10 loads each) and RVT
# wire repeaters that setup repair can size and swap once they are the worst paths.
repair_timing -setup -setup_margin 5 -repair_tns 100
source flow/svu_cluster/eco_skew.tcl
# The clock edits were made in the database, which leaves the wire estimator inconsistent (EST-0104 in
# run 011's first ECO): estimate again and read the extracted wires over the estimate, so that only the
# changed clock nets keep estimated wires. An input port leaf fed a level higher is such an edit too: run
# 015's second round, with one such leaf and no other clock edit, stopped at repair_design on EST-0104.
# A delayed port leaf takes setup slack from the paths into its registers, so setup is repaired again.
if {$::skew_removed || $::skew_delayed || $::skew_input_hoisted} {
  estimate_parasitics -placement
  annotate ${::eco_tag}_before
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
# Hold repair keeps 35 ps of setup slack on the estimate
# Hold repair puts its buffer at the first driver along a hold path whose loads can spare the delay in setup,
# and it reads setup on the estimate of the nets that the ECO changed. In run 017 the stem buffers above
# spent rst_hub_q's setup slack down to 0 on the estimate, and the extracted wires read 30.3 ps less after
# the first round. With 35 ps kept, a stem that a setup-critical path shares is out of its reach.
repair_timing -hold -hold_margin 5 -setup_margin 35 -max_buffer_percent 10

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

# Take the wires off the changed nets and route them globally
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$incremental} {
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
} else {
  # Every net's wires are taken off first, so that every net gets a fresh guide and is routed again
  # whatever SVU_CLUSTER_ECO_REROUTE_ALL says.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  # The global route stage's adjustments, and the router's resistance-aware mode
  # This route puts nets on layers of its own choosing, which the round did not time: run 017's second round
  # left nine repeater nets of 146 to 244 um on the u_pass_seq control feeds at 323 to 429 ps of slew (limit
  # 320 ps), against 150 to 317 ps on the first round's routes of about the same lengths: three of them moved
  # from mostly M4 to M6 onto M2 and M3, and the other six rose on about the same layers, for a cause not
  # found. The resistance-aware mode weighs layer resistance for the nets with the least slack: on run 017's
  # tree it took setup before repair from -119.2 to -38.0 ps at global route, and a fresh route of run 017's
  # first-round layout, timed on the global routes, read +8.3 ps of setup at SS, -11.8 ps of hold at FF and
  # 4 slew misses with it, against -2.6 ps, -8.8 ps and 7 without. It is used here, where no repair follows
  # the route: at global route, repair_design stopped on GRT-0183 under it (grt.tcl). Should the mode stop
  # the router, the round routes again without it and says so.
  foreach {layer value} {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.05} { set_global_routing_layer_adjustment $layer $value }
  set route_options [list -congestion_iterations 30 -congestion_report_file $reports/congestion_${::eco_tag}.rpt -allow_congestion]
  if {[catch {global_route {*}$route_options -resistance_aware} message]} {
    puts "ECO: the resistance-aware global route stopped ($message); routed again without it"
    global_route {*}$route_options
  }
  # Clock nets sent far round are routed again ahead of the signal nets near them, as at global route. A
  # detour that remains is reported, and the round's score on the extracted wires then decides.
  source flow/svu_cluster/clock_routes.tcl
  puts "ECO: clock nets routed again ahead of the signal nets: [route_clocks_first 2.0 100]"
  set detours [clock_route_detours 2.0 100]
  if {[llength $detours]} { puts "ECO: clock nets still routed far round: $detours" }
}

# Find the cells whose pins need fresh access
proc cell_buckets {insts} {
  set buckets {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - 100}]
    set y1 [expr {[$box yMin] - 100}]
    set x2 [expr {[$box xMax] + 100}]
    set y2 [expr {[$box yMax] + 100}]
    for {set i [expr {$x1 / 5000}]} {$i <= $x2 / 5000} {incr i} {
      for {set j [expr {$y1 / 5000}]} {$j <= $y2 / 5000} {incr j} {
        dict lappend buckets $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $buckets
}
proc over_cells {buckets x1 y1 x2 y2} {
  for {set i [expr {$x1 / 5000}]} {$i <= $x2 / 5000} {incr i} {
    for {set j [expr {$y1 / 5000}]} {$j <= $y2 / 5000} {incr j} {
      if {![dict exists $buckets $i,$j]} continue
      foreach box [dict get $buckets $i,$j] {
        lassign $box a b c d
        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} { return 1 }
      }
    }
  }
  return 0
}
set changed_insts {}
foreach name [dict keys $changed_cells] { lappend changed_insts [$block findInst $name] }
set buckets [cell_buckets $changed_insts]

# Hold every other routed net as a special net
# On a database read from disk, detailed_route assigns tracks over every guide and its first pass works the
# whole die at full cost (over an hour at 4 threads), and with edits it broke nets that had not changed. The
# router treats special wires as fixed, so held nets keep their wires and only the changed nets are routed.
# A net with M1 or M2 metal over a new, moved or resized cell is routed again instead, to keep that cell's
# pins reachable. The held nets' guides are removed, because the router rejects guides of special nets
# (DRT-0218), so only the nets routed here keep guides in the output. The router does not hold its routes to
# the corner spacing and end-of-line rules against special wires: in run 011 the sign-off routing check
# found 249 such faults, every one that could be traced between a re-routed and a held net.
set changed_set {}
foreach name $changed_nets { dict set changed_set $name 1 }
set held {}
set freed 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
# SVU_CLUSTER_ECO_REROUTE_ALL=1 holds no net: every signal net's wires are taken off and the router routes the
# whole design again on the kept guides. On run 011 that took 58 minutes at 8 threads (against 19 for the
# held route) and ended with no marker, setup +0.2 ps at SS and hold +4.3 ps at FF on extracted wires.
set reroute_all [expr {[info exists ::env(SVU_CLUSTER_ECO_REROUTE_ALL)] && $::env(SVU_CLUSTER_ECO_REROUTE_ALL)}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$reroute_all} {
    odb::dbWire_destroy $wire
    incr freed
    continue
  }
  set shapes {}
  set over 0
  set walker [odb::new_dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list $via {*}[$shape getViaXY]]
        continue
      }
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [$shape getTechLayer]
      lappend shapes [list $layer {*}$rect]
      if {!$over && [$layer getName] in {M1 M2} && [over_cells $buckets {*}$rect]} { set over 1 }
    }
  }
  odb::delete_dbWirePathItr $walker
  if {$over} {
    odb::dbWire_destroy $wire
    lappend changed_nets [$net getName]
    incr freed
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes { odb::dbSBox_create $special_wire {*}$shape NONE }
  $net clearGuides
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special_wire]
}
puts "ECO: [llength $held] nets held, $freed nets over changed cells routed again"

# Take off the access points of the first route
# With them kept, the router crashed after routing around held nets, so pin access is computed afresh.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }

# Route the changed nets
set drc_report $reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Give the held nets back their own wires
foreach item $held {
  lassign $item net wire special_wire
  odb::dbSWire_destroy $special_wire
  $net clearSpecial
  $wire attach $net
}

# Check that every net with two or more pins has wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "open net: [$net getName]"
    incr open_nets
  }
}
puts "nets with two or more pins and no wires: $open_nets"
check_antennas -report_file $reports/${stage}_antennas.rpt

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
extract ${::eco_tag}_after
report_checks -corner SS -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing.rpt
report_checks -corner FF -path_delay min -group_path_count 10 -digits 1 >> $reports/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.rpt
set extra [list drc_markers $markers open_nets $open_nets changed_cells [dict size $changed_cells] changed_nets [llength $changed_nets] \
  nets_over_cells $freed slew_drivers_sized [expr {$::slew_resized - $::slew_split}] slew_wires_split $::slew_split \
  lane_inputs_over_budget_before $::slew_lane_before lane_inputs_over_budget_after $::slew_lane_after \
  clock_delay_buffers_removed [expr {$::skew_removed - $::skew_hoisted}] clock_leaves_hoisted $::skew_hoisted port_leaf_delay_buffers $::skew_delayed]
foreach {name value} [lrange $before 0 5] { lappend extra ${name}_before_ps [format %.1f $value] }
lappend extra slew_violators_before [lindex $before 7] slew_violators [sta::max_slew_violation_count] \
  lane_inputs_over_budget_extracted [dict size [slew_lane_inputs]]

# A later round sends its own layout on only when it leaves less to mend than its input
# In run 018 the second round's fresh route made what the first round left worse: -22.1 ps of setup at SS,
# +2.7 ps of hold at FF and 2 slew pins before it, -32.8 ps, -3.4 ps and 7 slew pins after. Each layout is
# scored on its extracted wires by the sum of its worst setup slack at SS and worst hold slack at FF and SS,
# each counted only when negative, less 5 ps for each slew pin (the threshold swap stage after this one
# mends a slew pin by one driver swap, which took about 5 ps of setup each on run 018's far-copy paths). The
# round's layout goes on if its score is higher and it left no router marker or open net; otherwise the
# input goes on unchanged, and the stage report says which.
proc eco_score {setup_ss hold_ff hold_ss slews} {
  return [expr {min(0.0, $setup_ss) + min(0.0, $hold_ff) + min(0.0, $hold_ss) - 5.0 * $slews}]
}
set after [list setup_SS [worst_slack SS max] hold_FF [worst_slack FF min] hold_SS [worst_slack SS min] \
  slew_violators [sta::max_slew_violation_count]]
set sent_on output
if {!$incremental} {
  set score_before [eco_score {*}[dict values $before]]
  set score_after [eco_score {*}[dict values $after]]
  puts [format "ECO: score before %.1f ps (%s), after %.1f ps (%s)" $score_before $before $score_after $after]
  if {$open_nets || $markers || $score_after <= $score_before} {
    file copy -force $input $output
    set sent_on input
    puts "ECO: the round's layout leaves more to mend than its input; $input is written as $output unchanged"
  }
  lappend extra score_before_ps [format %.1f $score_before] score_after_ps [format %.1f $score_after]
}
lappend extra sent_on $sent_on
write_stage_report $stage $extra
if {$sent_on eq "output" && ($open_nets || $markers)} { error "the ECO route left $markers markers and $open_nets nets without wires" }
