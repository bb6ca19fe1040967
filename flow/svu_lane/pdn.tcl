# Lane power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_scan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Rails on M1 and M2 follow the rows as in the platform grid. M5 straps run north to south over the banks,
# and the M6 straps above them are the lane's supply pins, which the top joins from M7. No layer pair here
# needs a cut pitch of its own; the top's M6 to M7 vias do.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Join the banks
# Their supply pins are M4 bars across the whole macro, so the M5 straps above take them directly.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen

# Check every supply net
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Power grid check of $net failed: $message"
    set failed 1
  }
}

set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set report [open $report_dir/3_pdn.rpt w]
puts $report "Lane power grid"
foreach net {VDD VSS} {
  set pins [lmap bterm [[$block findNet $net] getBTerms] {$bterm getName}]
  puts $report [format "%-4s block pins %d" $net [llength $pins]]
}
puts $report "unconnected supply pins  [llength $unconnected]"
puts $report "grid check               [expr {$failed ? {failed} : {passed}}]"
if {$failed || [llength $unconnected]} {
  close $report
  error "Power grid incomplete: [llength $unconnected] unconnected supply pins, grid check [expr {$failed ? {failed} : {passed}}]"
}
set seconds [write_stage 3_pdn]
puts $report "run time                 $seconds s"
close $report
puts "Power grid complete"
