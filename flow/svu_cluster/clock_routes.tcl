# Clock net detours at global route

# Return the clock nets whose global route runs far beyond their bounding box
# Each entry is {net bounding-box half-perimeter routed length} in um, longest detour first. The routed
# length is read from the net's guides: each guide box counts its long side less its short side, which is
# the gcell width for a guide one gcell wide.
proc clock_route_detours {ratio extra_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set guides [$net getGuides]
    if {![llength $guides]} { error "clock net [$net getName] has no global route" }
    incr checked
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set length 0.0
    foreach guide $guides {
      if {[[$guide getLayer] getRoutingLevel] < 2} continue
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set length [expr {$length + double(max($width, $height) - min($width, $height)) / $dbu}]
    }
    if {$length > $ratio * $hpwl + $extra_um} {
      lappend found [list [$net getName] [format %.1f $hpwl] [format %.1f $length]]
    }
  }
  if {!$checked} { error "no clock net with a global route to check" }
  puts "clock nets checked for detours: $checked, over $ratio times their bounding box plus $extra_um um: [llength $found]"
  return [lsort -decreasing -command {apply {{a b} {
    set difference [expr {([lindex $a 2] - [lindex $a 1]) - ([lindex $b 2] - [lindex $b 1])}]
    expr {$difference > 0 ? 1 : ($difference < 0 ? -1 : 0)}}}} $found]
}

# Route clock nets that the router sent far round again, ahead of the signal nets near them
# The router gives a clock net no precedence over the signal nets. In run 019 the corner where the channel
# east of u_lane5 meets the channel between the two south lane rows had no horizontal track to spare, and
# four clock nets were sent round u_lane1 or u_lane5 (352 to 372 um for 71 to 122 um of bounding box). For
# each such net, every signal net with a guide inside its pins' box (widened by 5 um) is taken off its pins,
# so that its routes are ripped up, and so is the clock net itself. The clock nets are then connected and
# routed again in the emptied area, and the signal nets after them, around the clock routes. The router
# reroutes a net incrementally only when its pins change, which is why the pins are taken off and put back
# rather than only touched. In a trial on run 019's clock tree database (8 threads) the four nets came out at
# 72 to 124 um, 1,595 signal nets were routed again around them, and the first global route read -186.0 ps
# of setup at SS and -12.1 ps of hold at FF (routed as before: -435.3 and -203.2 ps).
# The incremental passes take no -allow_congestion. Returns the number of clock nets routed again.
proc route_clocks_first {ratio extra_um} {
  set detours [clock_route_detours $ratio $extra_um]
  if {![llength $detours]} { return 0 }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {5 * $dbu}]
  set boxes {}
  set clock_pins {}
  foreach entry $detours {
    set net [$block findNet [lindex $entry 0]]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {[llength [$net getBTerms]]} { error "clock net [$net getName] reaches a port; its detour is not routed again here" }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    lappend clock_pins [list $net [$net getITerms]]
  }
  set signal_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] < 2} continue
      set guide_box [$guide getBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$guide_box xMax] > $x1 && [$guide_box xMin] < $x2 && [$guide_box yMax] > $y1 && [$guide_box yMin] < $y2} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} { lappend signal_pins [list $net [$net getITerms]] }
  }
  puts "routing [llength $detours] clock nets again ahead of [llength $signal_pins] signal nets"
  # Rip up both
  global_route -start_incremental
  foreach item [concat $signal_pins $clock_pins] {
    foreach iterm [lindex $item 1] { $iterm disconnect }
  }
  global_route -end_incremental -congestion_iterations 30
  # The clock nets first
  global_route -start_incremental
  foreach item $clock_pins {
    lassign $item net iterms
    foreach iterm $iterms { $iterm connect $net }
  }
  global_route -end_incremental -congestion_iterations 30
  # Then the signal nets
  global_route -start_incremental
  foreach item $signal_pins {
    lassign $item net iterms
    foreach iterm $iterms { $iterm connect $net }
  }
  global_route -end_incremental -congestion_iterations 30
  # The pins taken off and put back leave the wire estimator with nets it holds as changed, and
  # repair_design then stopped on EST-0104 (inconsistent parasitics state) in run 020's global route stage.
  # A placement estimate clears that; the global route estimate follows.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  return [llength $detours]
}
