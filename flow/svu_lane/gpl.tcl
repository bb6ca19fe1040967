# Lane global placement and scan chains

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn
read_sdc $project_root/constraints/svu_lane_func.sdc
set_lane_wires

# Place the cells
# A target density just above the 54% start spreads cells over the whole core, up to the upper east bank,
# and leaves room for the clock tree and hold buffers. At 0.62 the north east corner stayed empty.
global_placement -timing_driven -routability_driven -density 0.56

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flops [lsort -real -index 1 $flops]
set chain_count 2
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

# Order one chain's flops
# Each chain takes one side of the lane, split at the median x, and snakes through an even number of
# upright strips, up one and down the next, so that it starts and ends near the south edge ports.
# A flop named as a synchronizer stage never ends a chain.
proc order_chain {members} {
  set xs [lmap member $members {lindex $member 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + 0.001}]
  set strips [expr {max(2, 2 * int(round(($x_high - $x_low) / 12.0)))}]
  set width [expr {($x_high - $x_low) / $strips}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set inside {}
    foreach member $members {
      if {int(([lindex $member 1] - $x_low) / $width) == $strip} { lappend inside $member }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 2 $inside]
  }
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    if {![string match -nocase *sync* [[lindex $ordered $index 0] getName]]} break
  }
  return [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
}

# Remove a net's driving cells once nothing reads it, and their own inputs in turn
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unread $input }
}

# Stitch the chains
# scan_in[c] feeds the first SI, each QN the next SI, and the last QN drives scan_out[c]. The cells that
# held scan_out[c] low in the RTL are removed.
set chain_report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered [order_chain $members]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0.0
  set last_x [lindex [lindex $ordered 0] 1]
  set last_y [lindex [lindex $ordered 0] 2]
  foreach member $ordered {
    lassign $member flop x y
    [$flop findITerm SI] connect $previous
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} { remove_unread $old }
  set first [lindex $ordered 0 0]
  set last [lindex $ordered end 0]
  lappend chain_report [format "chain %d  %d flops  %.0f um between flops  first %s  last %s" \
    $chain [llength $ordered] $length [$first getName] [$last getName]]
}

estimate_parasitics -placement
set seconds [write_stage 4_gpl]
set report [open $report_dir/4_gpl.rpt w]
puts $report "Lane global placement"
foreach line $chain_report { puts $report $line }
puts $report "Each stage inverts while shifting (SDFH has only QN)."
puts $report "run time                 $seconds s"
puts $report "\nFunctional mode at $corner, ideal clock"
puts $report [timing_text report_worst_slack -max]
puts $report [timing_text report_tns]
close $report
