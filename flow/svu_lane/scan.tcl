# Lane scan flop swap

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# DFFHQN and SDFH both give QN = !D in function, so the data path keeps its polarity. SDFH has no Q,
# so each chain stage inverts while shifting. The swap recreates the instance under its old name and
# module, because odb swaps only masters with the same pins. Clock gates are not flops and stay.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "No scan twin $twin_name for [$inst getName]" }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name 0 $module]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr twins $twin_name
  incr swapped
}

# Check that no other register kind is left
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "Registers without a scan twin: [join [lrange $left 0 9] {, }]" }

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}

set seconds [write_stage 2_scan]
set report [open $report_dir/2_scan.rpt w]
puts $report "Lane scan flop swap"
puts $report "flops swapped            $swapped"
dict for {twin count} $twins { puts $report [format "  %-24s %d" $twin $count] }
puts $report "clock gates kept         $gates"
puts $report "scan_en loads            [llength [$scan_enable getITerms]]"
puts $report "run time                 $seconds s"
close $report
puts "Swapped $swapped flops for scan flops"
