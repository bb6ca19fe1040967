# Lane port contexts in the cluster

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database [setting TIMING_CLUSTER_DB build/svu_cluster/final.odb]
set spef [setting TIMING_CLUSTER_SPEF build/svu_cluster/final.spef]
set corner [setting TIMING_CORNER SS]
set lane_lib [setting TIMING_LANE_LIB build/svu_lane/svu_lane_$corner.lib]
set clocks [setting TIMING_CLOCKS propagated]
set parasitics [setting TIMING_CLUSTER_PARASITICS spef]
set out [setting TIMING_OUT build/timing/budgets]
set sdc constraints/svu_cluster_func.sdc
set_thread_count [setting NUM_THREADS 2]
file mkdir $out
puts "lane contexts: cluster $database, corner $corner, lane view $lane_lib, clocks $clocks, parasitics $parasitics"

proc finish {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] lane contexts: $message"
  exit [expr {!$passed}]
}

foreach file [concat $database $lane_lib $sdc [expr {$parasitics eq "spef" ? $spef : {}}]] {
  if {![file isfile $file]} { finish 0 "$file is missing" }
}
if {$clocks ni {propagated ideal} || $parasitics ni {spef estimate} || $corner ni {SS FF}} {
  finish 0 "unknown setting (corner $corner, clocks $clocks, parasitics $parasitics)"
}

# Read the corner, with the lanes as their timing view
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list _SS_ _${corner}_] [format $family $vt]]
  }
}
read_liberty $lane_lib
read_db $database

# Read the extracted parasitics, or estimate them from the placement
# OpenROAD cannot read back its own estimate for names such as clkbuf_0_u_ld_if/entry_clk[0], so an unrouted
# top is estimated here instead.
proc read_parasitics {} {
  global parasitics spef platform
  if {$parasitics eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    return
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics

# Read the functional constraints
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# Check that every driver with a load has parasitics
# A name that the reader cannot find leaves its net unannotated with only a warning. The placer's estimate
# is left unchecked, since it covers no clock net before the tree.
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} { finish 0 "the parasitic annotation report could not be read" }
  set missed {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend missed $name
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missed $name
    }
  }
  puts "drivers with loads but no parasitics: [llength $missed]"
  if {[llength $missed]} { finish 0 "[llength $missed] drivers lack parasitics, first [lrange $missed 0 2]" }
}

# Find the period and the uncertainties
set source [open $sdc]
set text [read $source]
close $source
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty]} {
  finish 0 "no setup uncertainty in $sdc"
}
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+)} $text -> hold_uncertainty]} {
  finish 0 "no hold uncertainty in $sdc"
}
set period [get_property [get_clocks clk] period]
puts "period $period ps, uncertainty $uncertainty ps setup and $hold_uncertainty ps hold, worst slack\
  [format %.1f [worst_slack -max]] ps setup and [format %.1f [worst_slack -min]] ps hold"

# Measure each lane pin
# An input's context is its latest arrival less the clock's arrival at the lane's clk pin. An output's is
# the time left after its required time, counted the same way, so either can be compared with the
# lane's own input or output delay once the lane's internal clock latency is added. The hold context is
# the same on the earliest path: an input's earliest arrival, and for an output the clock's arrival plus the
# hold uncertainty less the earliest time at which the pin may change, which is negative where the top's
# capture register is clocked later than the lane.
proc pin_time {pin side delay} {
  foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
    set far [get_property $end [expr {$side eq "input" ? "startpoint" : "endpoint"}]]
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} continue
      set arrival [get_property $point arrival]
      set slack [get_property $end slack]
      if {$side eq "input"} {
        set time $arrival
      } else {
        set time [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
      return [list $time [get_full_name $far]]
    }
  }
  return {}
}
set block [ord::get_db_block]
set table [open $out/contexts.csv w]
puts $table "instance,orient,x_um,y_um,port,direction,clock_pin_ps,pin_time_ps,context_ps,far_end,slew_ps,hold_pin_time_ps,hold_context_ps,hold_far_end"
set dbu [$block getDbUnitsPerMicron]
set lanes 0
set untimed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "svu_lane"} continue
  incr lanes
  set name [$inst getName]
  set box [$inst getBBox]
  set place [format "%s,%s,%.1f,%.1f" $name [$inst getOrient] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set clock_pin [get_pins $name/clk]
  set latency 0.0
  if {$clocks eq "propagated"} {
    set found [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if {![dict exists $found clk]} { finish 0 "no clock reaches $name/clk" }
    set latency [sta::time_sta_ui [lindex [dict get $found clk] 1]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set port [[$iterm getMTerm] getName]
    if {$port in {clk scan_en}} continue
    set pin [get_pins $name/$port]
    set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
    set found [pin_time $pin $direction max]
    set early [pin_time $pin $direction min]
    # A pin that the top ties off (lane 0's ctl_side, for one) carries no path and sets no delay budget, but
    # its transition still counts against the pin's limit.
    if {![llength $found] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $table [format "%s,%s,%s,%.1f,constant,constant,,%.1f,constant,constant," $place $port $direction $latency \
        [get_property $pin slew_max]]
      continue
    }
    if {![llength $found] || ![llength $early]} {
      lappend untimed $name/$port
      continue
    }
    lassign $found time far
    lassign $early hold_time hold_far
    if {$direction eq "input"} {
      set context [expr {$time - $latency}]
      set hold_context [expr {$hold_time - $latency}]
    } else {
      set context [expr {$period - $uncertainty + $latency - $time}]
      set hold_context [expr {$latency + $hold_uncertainty - $hold_time}]
    }
    puts $table [format "%s,%s,%s,%.1f,%.1f,%.1f,%s,%.1f,%.1f,%.1f,%s" $place $port $direction $latency $time $context $far \
      [get_property $pin slew_max] $hold_time $hold_context $hold_far]
  }
  puts "$name ([$inst getOrient]) measured, clock at its pin [format %.1f $latency] ps"
}
close $table

if {!$lanes} { finish 0 "no svu_lane instance in $database" }
if {[llength $untimed]} { finish 0 "[llength $untimed] lane pins have no timed path, first [lrange $untimed 0 4]" }
finish 1 "$lanes lanes measured into $out/contexts.csv"
