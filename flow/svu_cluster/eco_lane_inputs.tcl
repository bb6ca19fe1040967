# Lane input pins against their transition budgets
# Reads each lane input bus's transition budget from the budget file and defines slew_lane_inputs, which
# lists the lane input pins whose slew at the timer's worst corner is over their budget. Sourced by eco.tcl
# (to judge whether a round has anything to repair) and by eco_slew.tcl.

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
proc slew_lane_inputs {} {
  set pins {}
  foreach entry $::slew_lane_pins {
    lassign $entry pin limit
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { dict set pins [get_full_name $pin] $slew }
  }
  return $pins
}
