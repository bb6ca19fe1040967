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

# Measure what the lane's derates take from each input's setup and hold checks
# write_timing_model leaves set_timing_derate out of the view (the views written with and without the derate
# lines of abstract.sdc from run 015's routed lane were identical), and the top derates only the view's delay
# arcs, not its checks. So a view was 8 to 15 ps kinder to each input than flat timing on run 015 (hold at FF:
# median 8.8 ps, up to 12.0). Each input's slack is read with the derates and again with them at 1.0; the
# difference goes onto the pin's checks in the view.
proc derate_offsets {} {
  set inputs {}
  foreach port [all_inputs] { lappend inputs [get_property $port full_name] }
  set inputs [lsearch -all -inline -not -exact $inputs clk]
  set derated {}
  foreach name $inputs {
    set port [get_ports $name]
    dict set derated $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay -net_delay
    set_timing_derate -$side 1.0 -cell_delay [get_lib_cells */fakeram7_256x32]
  }
  set offsets {}
  set worst {0 0}
  foreach name $inputs {
    set port [get_ports $name]
    lassign [dict get $derated $name] setup_d hold_d
    set setup_u [get_property $port slack_max]
    set hold_u [get_property $port slack_min]
    set offset {}
    foreach d [list $setup_d $hold_d] u [list $setup_u $hold_u] w $worst {
      # An untimed check (scan_en and scan_in under case analysis) reads as a huge slack both ways.
      if {abs($d) > 1e6 || abs($u) > 1e6} { lappend offset 0.0; continue }
      if {$u - $d < -0.5} { error "derates raise the slack of $name ($d ps derated, $u ps without)" }
      lappend offset [expr {max(0.0, $u - $d)}]
    }
    dict set offsets $name $offset
    set worst [list [expr {max([lindex $worst 0], [lindex $offset 0])}] [expr {max([lindex $worst 1], [lindex $offset 1])}]]
  }
  if {![dict size $offsets]} { error "no lane input to measure derates on" }
  puts [format "Derates take up to %.1f ps of setup and %.1f ps of hold from the %d inputs" {*}$worst [dict size $offsets]]
  return $offsets
}

# Add each input's derate share to its setup and hold checks in a timing view
proc derate_checks {lib offsets} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set edited {}
  set pin ""
  set check ""
  set changed 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
      set check $kind
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set check ""
    } elseif {$check ne "" && [dict exists $offsets $pin] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set offset [lindex [dict get $offsets $pin] [expr {$check eq "setup" ? 0 : 1}]]
      set moved {}
      foreach value [split $numbers ,] { lappend moved [format %.5f [expr {[string trim $value] + $offset}]] }
      set line "$head[join $moved ,]$tail"
      incr changed
    }
    lappend edited $line
  }
  if {!$changed} { error "no setup or hold check of $lib took a derate share" }
  set handle [open $lib w]
  puts -nonewline $handle [join $edited \n]
  close $handle
  puts "Added the derate share to $changed check tables of $lib"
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
  set offsets [derate_offsets]
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  derate_checks $build_dir/svu_lane_$corner.lib $offsets
  hold_input_transitions $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib from $source_stage"
} else {
  # Write one corner's timing view from the placed lane, with an ideal clock
  read_sdc $build_dir/abstract.sdc
  set_lane_wires
  estimate_parasitics -placement
  set offsets [derate_offsets]
  write_timing_model -library_name svu_lane_$corner -cell_name svu_lane $build_dir/svu_lane_$corner.lib
  derate_checks $build_dir/svu_lane_$corner.lib $offsets
  hold_input_transitions $build_dir/svu_lane_$corner.lib
  puts "Wrote $build_dir/svu_lane_$corner.lib from $source_stage"
}
