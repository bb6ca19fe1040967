# Flat timing of the cluster

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting TIMING_LEVEL flat]
set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER SS]
set lane_views [setting TIMING_LANE_VIEWS build/signoff/svu_lane]
set cluster_views [setting TIMING_CLUSTER_VIEWS build/signoff/svu_cluster]
set clocks [setting TIMING_CLOCKS propagated]
set parasitics [setting TIMING_PARASITICS spef]
set out [setting TIMING_OUT build/timing/$level/${mode}_$corner]
set label "$level $mode $corner"
file mkdir $out
puts "flat timing: $label, lane views $lane_views, cluster views $cluster_views, clocks $clocks, parasitics $parasitics"

proc finish {passed message} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  set summary [open $::out/result.txt w]
  puts $summary "$word $::label: $message"
  close $summary
  puts "$word flat timing $::label: $message"
  exit [expr {!$passed}]
}

if {$level ni {flat svu_lane} || $mode ni {func shift} || $corner ni {SS FF} || $clocks ni {propagated ideal}
    || $parasitics ni {spef none}} {
  finish 0 "unknown setting (level $level, mode $mode, corner $corner, clocks $clocks, parasitics $parasitics)"
}

# Check the inputs
set netlists [list [setting TIMING_LANE_NETLIST $lane_views/layout/final.v]]
set spefs [list [setting TIMING_LANE_SPEF $lane_views/parasitics/$corner.spef]]
if {$level eq "flat"} {
  lappend netlists $cluster_views/layout/final.v
  lappend spefs $cluster_views/parasitics/$corner.spef
  set sdc constraints/svu_cluster_$mode.sdc
} else {
  set sdc [setting TIMING_LANE_SDC constraints/svu_lane_$mode.sdc]
}
set needed [concat $netlists $sdc [expr {$parasitics eq "spef" ? $spefs : {}}]]
foreach file $needed {
  if {![file isfile $file]} { finish 0 "$file is missing" }
}

# Read the corner's cells
# The clock gate's enable condition is dropped from its arcs in a run-time copy of each SEQ library,
# because OpenSTA passes no clock through a gate whose enable is held at 1, and sign-off times them.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set copies [file dirname $out]/liberty_$corner
file mkdir $copies
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/asap7sc7p5t_[format $family $vt $corner]
  }
  set source [open $platform/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set text [read $source]
  close $source
  set edited [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {}]
  set copy [open $copies/asap7sc7p5t_SEQ_${vt}_${corner}.lib w]
  puts -nonewline $copy $edited
  close $copy
  read_liberty $copies/asap7sc7p5t_SEQ_${vt}_${corner}.lib
}
read_liberty $platform/fakeram7_256x32.lib

# Link the levels
foreach file $netlists { read_verilog $file }
link_design [expr {$level eq "flat" ? "svu_cluster" : "svu_lane"}]

# Check that every lane is linked as a module and every leaf cell has timing
set lanes {}
if {$level eq "flat"} {
  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == svu_lane" *] { get_full_name $cell }]]
  set modules [llength [lsearch -all -inline [lmap lane $lanes { get_property [get_cells $lane] is_hierarchical }] 1]]
  puts "lane instances: [llength $lanes] ($lanes), $modules linked as modules"
  if {![llength $lanes] || $modules != [llength $lanes]} { finish 0 "the lanes are not linked as svu_lane modules" }
}
# A flow's own netlist also lists fill and tap cells, which link as black boxes without pins and are left out.
set leaves 0
set physical 0
set missing {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} continue
  if {![llength [get_pins -quiet -of_objects $instance]]} {
    incr physical
    continue
  }
  lappend missing [get_full_name $instance]
}
puts "leaf instances: $leaves, without pins: $physical, without timing: [llength $missing]"
if {[llength $missing]} { finish 0 "[llength $missing] cells have no timing view, first [lrange $missing 0 4]" }

# Read the parasitics of each level
# The reader maps each file's own divider (| from sign-off's extraction) onto the netlist's names.
proc read_parasitics {path file} {
  if {$path eq ""} { read_spef $file } else { read_spef -path $path $file }
}
set top_spef [lindex $spefs end]
if {$parasitics eq "spef"} {
  puts "reading parasitics"
  read_parasitics {} $top_spef
  foreach lane $lanes { read_parasitics $lane [lindex $spefs 0] }
}

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
puts "reading $sdc"
read_sdc $sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the banks inside the lanes
# The cluster's constraints never see the bank macro, which has only a typical view, so the lane's
# 10% derate on it is repeated here to time the banks flat as the lane's sign-off does.
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
}

# Read the parasitics again
# A load or driver that the constraints set reaches a net's reduced model only when its parasitics are
# read afresh. The design is timed first, because OpenSTA adds a second read_spef -path to the first
# when nothing was timed in between.
if {$parasitics eq "spef"} {
  worst_slack -max
  read_parasitics {} $top_spef
  foreach lane $lanes { read_parasitics $lane [lindex $spefs 0] }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    finish 0 "the parasitic annotation report could not be read"
  }

  # Leave out drivers that reach no load, such as the clock tree's dummy loads
  set dangling 0
  set missed {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set loads 0
    foreach pin [get_pins -quiet $name] {
      set net [$pin net]
      if {$net eq "NULL"} continue
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_hierarchical] && ([sta::pin_direction $other] eq "input" || [$other is_top_level_port])} { incr loads }
      }
      $iterator finish
    }
    if {[llength [get_pins -quiet $name]] && !$loads} { incr dangling } else { lappend missed $name }
  }
  puts "unannotated drivers: $unannotated, partially unannotated: $partial, of which $dangling reach no load"
  if {[llength $missed]} {
    puts [join [lrange $missed 0 20] \n]
    finish 0 "[llength $missed] drivers with loads lack parasitics, first [lrange $missed 0 2]"
  }
}

# Record where the port budgets count from
# Flat, the mean clock arrival takes in the lanes' registers too, while the top's own sign-off counts only
# the top's registers, so a top port's flat slack moves by the difference between the two means.
set reference "ideal clock"
if {$clocks eq "propagated"} {
  lassign [::clock_arrival::measure clk] name latencies means
  set all {}
  set own {}
  dict for {pin corners} $latencies {
    set time [sta::time_sta_ui [lindex $corners 1]]
    lappend all $time
    if {[lsearch -exact $lanes [lindex [split [get_full_name $pin] /] 0]] < 0} { lappend own $time }
  }
  set reference [format "mean clock arrival %.1f ps over %d registers, %.1f ps over the top's own %d" \
    [expr {[tcl::mathop::+ {*}$all] / max(1, [llength $all])}] [llength $all] \
    [expr {[tcl::mathop::+ {*}$own] / max(1, [llength $own])}] [llength $own]]
}
puts $reference

# Time the design
puts "timing"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} { finish 0 "no constrained path was found" }
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# Count slew, capacitance, fanout and pulse width misses
# Before the clock tree the clock net's transition makes every pulse-width figure meaningless, so ideal
# clocks leave that check out.
set electrical {}
set check_kinds {max_slew max_capacitance max_fanout}
if {$clocks eq "propagated"} { lappend check_kinds min_pulse_width }
set checks [open $out/checks.rpt w]
foreach kind $check_kinds {
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 1
  set text [sta::redirect_string_end]
  puts $checks $text
  lappend electrical "[string map {_ " "} $kind] [regexp -all {\(VIOLATED\)} $text]"
}
close $checks

# Sort every endpoint's worst path by where it starts and ends
proc place_of {pin} {
  if {$pin eq "NULL"} { return port }
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} { return port }
  foreach lane $::lanes {
    if {[string match $lane/* $name]} { return $lane }
  }
  return top
}
proc kind_of {from to} {
  if {$::level ne "flat"} {
    return [expr {"port" in [list $from $to] ? "lane ports" : "inside the lane"}]
  }
  if {"port" in [list $from $to]} { return "cluster ports" }
  if {$from eq "top" && $to eq "top"} { return "inside the top" }
  if {$from eq $to} { return "inside a lane" }
  if {$from eq "top"} { return "top to lane" }
  if {$to eq "top"} { return "lane to top" }
  return "lane to lane"
}
set paths [open $out/paths.csv w]
puts $paths "check,kind,slack_ps,startpoint,endpoint"
set kinds {}
foreach {side check} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set kind [kind_of [place_of $start] [place_of $finish]]
    set key [list $check $kind]
    if {![dict exists $kinds $key]} { dict set kinds $key [list 0 0 0.0 1e30 "" ""] }
    lassign [dict get $kinds $key] count failing total worst worst_start worst_end
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_start [get_full_name $start]
      set worst_end [get_full_name $finish]
    }
    dict set kinds $key [list $count $failing $total $worst $worst_start $worst_end]
    puts $paths [format "%s,%s,%.1f,%s,%s" $check $kind $slack [get_full_name $start] [get_full_name $finish]]
  }
}
close $paths

# Write each top port's own worst path for setup and hold
# paths.csv keeps one path an endpoint, so a port whose endpoints all have a worse path from elsewhere has
# no row there: run 018's FF session had none from st_ready, and the port analysis found no hold path for
# the store stream input. The port analysis reads this file instead.
set port_paths [open $out/port_paths.csv w]
puts $port_paths "check,slack_ps,startpoint,endpoint"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  foreach {side check} {max setup min hold} {
    if {$direction eq "input"} {
      set found [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set found [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach path $found {
      puts $port_paths [format "%s,%.1f,%s,%s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $port_paths

# Find each lane port's worst slack through it
# A port's paths all pass the leaf pins on the far side of its net: inside the lane for an input,
# outside it for an output. clk and scan_en are left out, since neither is registered at the pin.
proc far_pins {pin inside} {
  set found {}
  set net [$pin net]
  if {$net eq "NULL"} { return {} }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [sta::pin_direction $other] ne "input" && ![$other is_top_level_port]} continue
    set within [string match $inside/* [get_full_name $other]]
    if {$within == ([sta::pin_direction $pin] eq "input")} { lappend found $other }
  }
  $iterator finish
  return $found
}
proc pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
}
proc port_row {lane name direction pins} {
  set setup [pin_slack $pins max]
  set hold [pin_slack $pins min]
  # A pin that the top ties off carries no path
  if {$setup eq "untimed" && [llength [lsearch -all -inline [lmap pin $pins { sta::pin_sim_logic_value $pin }] {[01]}]]} {
    set setup constant
    set hold constant
  }
  set slew [tcl::mathfunc::max 0 {*}[lmap pin $pins { get_property $pin slew_max }]]
  return [join [list $lane $name $direction $setup $hold [format %.1f $slew]] ,]
}
set ports [open $out/ports.csv w]
puts $ports "instance,port,direction,setup_slack_ps,hold_slack_ps,slew_ps"
set listed 0
if {$level eq "flat"} {
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set name [get_property $pin lib_pin_name]
      if {$name in {clk scan_en}} continue
      puts $ports [port_row $lane $name [sta::pin_direction $pin] [far_pins $pin $lane]]
      incr listed
    }
  }
} else {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} continue
    set pin [sta::get_port_pin $port]
    puts $ports [port_row svu_lane $name [sta::pin_direction $pin] [list $pin]]
    incr listed
  }
}
close $ports
puts "lane ports listed: $listed"

# Record the lane's mean clock arrival, from which its port budgets count
if {$level eq "svu_lane"} {
  if {[info commands mean_clock_arrival] eq ""} { finish 0 "$sdc does not source the clock arrival helper" }
  set arrival [open $out/clock_arrival.txt w]
  puts $arrival [format %.1f [mean_clock_arrival clk]]
  close $arrival
}

# Write the summary
set summary [open $out/summary.txt w]
puts $summary "Timing of $label ($clocks clocks, parasitics: $parasitics)"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $summary [format "hold  WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts $summary "misses in checks.rpt: [join $electrical {, }]"
puts $summary "port budgets count from: $reference"
puts $summary ""
puts $summary [format "%-6s %-15s %9s %8s %10s %10s  %s" check kind endpoints failing "TNS (ps)" "WNS (ps)" "worst path"]
foreach key [lsort [dict keys $kinds]] {
  lassign $key check kind
  lassign [dict get $kinds $key] count failing total worst worst_start worst_end
  puts $summary [format "%-6s %-15s %9d %8d %10.1f %10.1f  %s -> %s" $check $kind $count $failing $total $worst $worst_start $worst_end]
}
close $summary
puts [exec cat $out/summary.txt]

set met [expr {$setup_wns >= 0 && $hold_wns >= 0}]
finish $met [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
