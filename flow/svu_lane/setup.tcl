# Lane stage setup

set stage_start [clock seconds]
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $project_root/build/svu_lane
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)

# Read cell and bank timing
# A stage that repairs hold sets lane_corners to {SS FF} before sourcing this file; the others read one corner.
set corner [expr {[info exists ::env(LANE_CORNER)] ? $::env(LANE_CORNER) : "SS"}]
if {![info exists lane_corners]} { set lane_corners [list $corner] }
if {[llength $lane_corners] > 1} { define_corners {*}$lane_corners }
source $platform_dir/liberty_suppressions.tcl
foreach lib_corner $lane_corners {
  set corner_option [expr {[llength $lane_corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt $::env(LANE_VT) {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_[format $family $vt $lib_corner]
    }
  }
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeram7_256x32.lib
}

# Read a stage database
proc read_stage {name} {
  puts "Reading $::build_dir/$name.odb"
  read_db $::build_dir/$name.odb
  # Keep repair to the cells that synthesis was allowed
  set_dont_use $::env(LANE_DONT_USE)
}

# Write a stage database and its run time
proc write_stage {name} {
  write_db $::build_dir/$name.odb
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "Wrote $::build_dir/$name.odb after $seconds s"
  return $seconds
}

# Set the routing layers and the wire models used before routing
# Signals route up to M6, the lane's top layer, and the clock from M4.
proc set_lane_wires {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  source $::platform_dir/setRC.tcl
  # The clock is routed on M5, which has a third of the default clock wire resistance.
  set_wire_rc -clock -layer M5
}

# Set the hold side of every budgeted port
# The shift mode times every lane port with an outside delay of 0 ps on its hold side, and a repair session
# holds the functional mode alone, so hold repair sets each port's hold side to the lesser of its budget and
# 0 ps ("both") and meets both modes; "func" sets the budgets back. Needs the functional SDC sourced.
proc set_hold_sides {modes} {
  foreach line [split $::budgets \n] {
    if {[regexp {^name = \[(.*)\]$} $line -> names]} { set ports [get_ports [string map {\" "" , ""} $names]] }
    if {[regexp {^(input|output)_ns = \[ *(-?[0-9.]+), *(-?[0-9.]+)\]$} $line -> direction least most]} {
      set delay [expr {1000 * $least}]
      if {$modes eq "both"} { set delay [expr {min($delay, 0.0)}] }
      set_${direction}_delay {*}$::outside -min $delay $ports
    }
  }
}

# Capture a timing report as text
proc timing_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Worst slack of one corner, in ps
proc corner_slack {scene side} {
  set slack {}
  foreach path [find_timing_paths -corner $scene -path_delay $side] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return [format %.1f $slack]
}
