# Lane input pins against their transition budgets
# Reads each lane input bus's transition budget from the budget file and defines slew_lane_inputs, which
# lists the lane input pins whose slew at the timer's worst corner is over their budget, and slew_violators,
# which lists the pins over the slew limit. Sourced by eco.tcl (to judge whether a round has anything to
# repair), by eco_slew.tcl and by eco_vt.tcl.

set slew_lane_limits {}
set handle [open constraints/svu_lane_budgets.toml]
foreach {line bus transition} [regexp -all -inline -line {^(\w+)_transition_ns = "([0-9.]+)"$} [read $handle]] {
  dict set slew_lane_limits $bus [expr {1000 * $transition}]
}
close $handle
if {![dict size $slew_lane_limits]} { error "eco_lane_inputs.tcl: the budget file gives no lane input transition" }
set slew_lane_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == svu_lane"] -filter "direction == input"] {
  set bus [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
  if {[dict exists $slew_lane_limits $bus]} { lappend slew_lane_pins [list $pin [dict get $slew_lane_limits $bus]] }
}
if {![llength $slew_lane_pins]} { error "eco_lane_inputs.tcl: no svu_lane input pin has a transition budget" }
# With a margin in ps, the pins within that margin of their budgets are listed too.
proc slew_lane_inputs {{margin 0}} {
  set pins {}
  foreach entry $::slew_lane_pins {
    lassign $entry pin limit
    set slew [get_property $pin slew_max]
    if {$slew > $limit - $margin} { dict set pins [get_full_name $pin] $slew }
  }
  return $pins
}

# The pins over the slew limit, from the timer's own report
# Every line of the report must be a header, a rule or a pin line, or the stage stops. FILE is the report
# written on the way.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack*" $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
      if {$slew > $limit} { dict set pins $pin $slew }
      continue
    }
    error "unparsed line in the slew report $file: $line"
  }
  return $pins
}
