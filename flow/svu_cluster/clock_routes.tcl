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
