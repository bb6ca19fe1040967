# Slew misses of the timing ECO that repair leaves on extracted wires
# repair_design judges the wires by its own estimate, and on run 011's ECO layout it left 8 pins over the
# 320 ps limit on the extracted wires at SS: u_pass_seq/_680_/Y (a BUFx2 driving a lane's ctl_side pin over
# about 250 um, 357 ps) and the inputs of the wire repeaters that repair had put on the u_pass_seq control
# fanout (up to 338 ps). The same estimate hides lane inputs over their transition budgets, which the lane's
# timing views carry as limits, so this step holds each lane input to its budget from the budget file.
# Each such pin has its net's driver sized up one step where that driver is a buffer or an inverter, up to
# eight rounds, each read again from the timer. Where the pin is a cell or lane input over 120 um from its
# driver, or its driver cannot be sized up, the wire is split by a buffer halfway between driver and pin.
# Any other pin is listed and left.
# The first round runs on the extracted wires of every net and takes a wire's length as the larger of its
# routed length (the net's whole route) and the distance from driver to pin: a route that goes round a lane
# is up to 2.6 times the distance (run 014). Later rounds read nets that this step has changed, which have no
# route yet, by the distance alone.
# Sourced by eco.tcl ahead of repair_design; it sets ::slew_resized, ::slew_split, ::slew_left,
# ::slew_lane_before and ::slew_lane_after.

set slew_ladders {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}
set slew_buffers [lrange $slew_ladders 0 11]
set slew_inverters [lrange $slew_ladders 12 end]
set ::slew_resized 0
set ::slew_split 0
set ::slew_left {}

# The place of a pin in microns
proc slew_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The routed length of a net's wires in microns, 0 for a net without wires
proc slew_routed_length {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# The point halfway along a net's routed wire in microns, or an empty list for a net without wires
# Run 016's first round split ten clock branch wires at the halfway point of the straight line from driver
# to pin, which lay on u_lane5 while the route went round it; the legalizer put the buffers in the channel
# south of the lane, the full route then took one second half 161.6 ps at FF, and that leaf was clocked
# about 145 ps late. A wire with a route is therefore split halfway along its route, where the wire is.
proc slew_route_midpoint {db_net} {
  set total [slew_routed_length $db_net]
  if {$total <= 0} { return {} }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half [expr {$total * $dbu / 2.0}]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$db_net getWire]
  set walked 0.0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous px py
        lassign $point qx qy
        set step [expr {abs($qx - $px) + abs($qy - $py)}]
        if {$step > 0 && $walked + $step >= $half} {
          set share [expr {($half - $walked) / $step}]
          return [list [expr {($px + ($qx - $px) * $share) / $dbu}] [expr {($py + ($qy - $py) * $share) / $dbu}]]
        }
        set walked [expr {$walked + $step}]
      }
      set previous $point
    }
  }
  return {}
}

source flow/svu_cluster/eco_lane_inputs.tcl
set ::slew_lane_before [dict size [slew_lane_inputs]]
puts "slew: $::slew_lane_before of [llength $slew_lane_pins] lane input pins over their budgets before"

set slew_split_length 120.0
# Lane inputs are held 15 ps inside their budgets here, since a changed net is timed on the placement
# estimate: in run 017 the second round brought u_lane2/ctl_hold from 77.1 ps to under its 70 ps budget on
# the estimate by sizing its driver up one step, and the routed, extracted layout read 86.8 ps.
set slew_lane_margin 15.0
for {set slew_round 0} {$slew_round < 8} {incr slew_round} {
  set violators [dict merge [slew_lane_inputs $slew_lane_margin] [slew_violators [file dirname $::output]/eco_slew_check.rpt]]
  if {![dict size $violators]} break
  set resized_before $::slew_resized
  set done {}
  set resizes {}
  dict for {pin_name slew} $violators {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} { error "eco_slew.tcl: [llength $pin] pins named $pin_name" }
    # The net's driving cell pin, from the database, since the timer also lists hierarchical pins
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    set drivers {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[llength $drivers] != 1} {
      lappend ::slew_left "$pin_name ([llength $drivers] drivers)"
      continue
    }
    set driver [get_pins [lindex $drivers 0]]
    set net [get_nets -of_objects $driver]
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $done $cell_name]} continue
    dict set done $cell_name 1
    set master [get_property $cell ref_name]
    if {$master eq "svu_lane"} {
      lappend ::slew_left "$pin_name (driven by $cell_name)"
      continue
    }
    set suffix {}
    set bigger {}
    if {[regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_.*)$} $master -> size suffix]} {
      set ladder [expr {[string match BUF* $size] ? $slew_buffers : ([string match INV* $size] ? $slew_inverters : {})}]
      set index [lsearch -exact $ladder $size]
      if {$index >= 0 && $index < [llength $ladder] - 1} { set bigger [lindex $ladder [expr {$index + 1}]]$suffix }
    } else {
      regexp {(_ASAP7_.*)$} $master -> suffix
    }
    # Split a long wire first, since a bigger driver barely speeds a resistive wire
    lassign [slew_pin_xy $driver] x1 y1
    lassign [slew_pin_xy $pin] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$slew_round == 0} { set length [expr {max($length, [slew_routed_length $db_net])}] }
    if {$bigger ne "" && $length <= $::slew_split_length && [llength [get_lib_cells -quiet */$bigger]]} {
      puts [format "slew round %d: %s at %.1f ps: %s %s -> %s" $slew_round $pin_name $slew $cell_name $master $bigger]
      lappend resizes [list $cell $bigger]
      incr ::slew_resized
      continue
    }
    # Split the wire to an input pin halfway, along its route where it has one
    if {[get_property $pin direction] eq "input" && $suffix ne ""} {
      set name ${::eco_tag}_slew_split_$::slew_split
      set middle [expr {$slew_round == 0 ? [slew_route_midpoint $db_net] : {}}]
      set along [expr {[llength $middle] ? "along its route" : "on the straight line"}]
      if {![llength $middle]} { set middle [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] }
      puts [format "slew round %d: %s at %.1f ps, %.0f um of wire from %s %s: %s halfway %s (%.1f, %.1f)" $slew_round \
        $pin_name $slew $length $cell_name $master $name $along {*}$middle]
      insert_buffer -buffer_cell BUFx12f$suffix -net [get_full_name $net] -load_pins [list $pin_name] \
        -location $middle -buffer_name $name -net_name ${name}_net
      incr ::slew_split
      incr ::slew_resized
      continue
    }
    lappend ::slew_left "$pin_name (driver $cell_name is $master)"
  }
  # Resize after the round's splits, then bring the estimator back in step
  # An insert_buffer after a replace_cell stopped run 016's second round on EST-0104 (two drivers sized up,
  # then a split), so a round's resizes come after its splits, and the wires are estimated again and the
  # extracted wires read over them before the next round reads the timer.
  foreach resize $resizes { replace_cell {*}$resize }
  if {[llength $resizes]} {
    estimate_parasitics -placement
    annotate ${::eco_tag}_before
  }
  if {$::slew_resized == $resized_before} break
}
set ::slew_left [lsort -unique $::slew_left]
puts "slew: [expr {$::slew_resized - $::slew_split}] drivers sized up, $::slew_split wires split; left: [llength $::slew_left] [join $::slew_left {; }]"
set ::slew_lane_after [dict size [slew_lane_inputs]]
puts "slew: $::slew_lane_after lane input pins over their budgets after"
