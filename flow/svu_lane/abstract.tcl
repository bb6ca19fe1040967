# Lane abstract for the top

source [file join [file dirname [info script]] setup.tcl]
set source_stage $::env(LANE_ABSTRACT_SOURCE)
read_stage $source_stage

# Hold each input pin of a timing view to its transition budget
# OpenSTA's set_max_transition takes no pin, so the top's limit on a lane input travels in this view, where
# the top's repair and its sign-off run both read it.
proc hold_input_transitions {lib} {
  global project_root
  set handle [open $project_root/constraints/svu_lane_budgets.toml]
  set limits {}
  foreach {line bus transition} [regexp -all -inline -line {^(\w+)_transition_ns = "([0-9.]+)"$} [read $handle]] {
    dict set limits $bus [expr {1000 * $transition}]
  }
  close $handle
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set edited {}
  set pin ""
  set held 0
  foreach line $lines {
    lappend edited $line
    if {[regexp {^\s*pin\("([^"\[]+)(\[\d+\])?"\) \{$} $line -> name]} {
      set pin $name
      continue
    }
    if {$pin ne "" && [string trim $line] eq "direction : input;" && [dict exists $limits $pin]} {
      lappend edited "      max_transition : [dict get $limits $pin];"
      incr held
    }
    set pin ""
  }
  if {!$held} { error "no input pin of $lib has a transition budget" }
  set handle [open $lib w]
  puts -nonewline $handle [join $edited \n]
  close $handle
  puts "Held $held input pins of $lib to their transition budgets"
}

if {![info exists ::env(LANE_CORNER)]} {
  # Write the layout view, with every used layer up to M6 blocked except at the pins
  write_abstract_lef -bloat_occupied_layers $build_dir/svu_lane.lef
  puts "Wrote $build_dir/svu_lane.lef from $source_stage"
} elseif {$source_stage eq "final"} {
  # Write one corner's timing view from the routed lane
  # The clock is propagated, so every arc carries the lane's own insertion delay.
  set ::clock_tree_built 1
  read_sdc $build_dir/abstract.sdc
  read_spef $build_dir/final.spef
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  hold_input_transitions $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib from $source_stage"
} else {
  # Write one corner's timing view from the placed lane, with an ideal clock
  read_sdc $build_dir/abstract.sdc
  set_lane_wires
  estimate_parasitics -placement
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  hold_input_transitions $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib from $source_stage"
}
