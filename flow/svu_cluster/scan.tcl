# Cluster scan flops

source flow/svu_cluster/load.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin
# SDFH has two more pins than DFFHQN, so swapMaster refuses it: each flop is rebuilt under its own name instead.
# The reset synchronizer keeps its own flops, outside the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match u_reset_sync/* $name]} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}

# Count what is left unscanned
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master]} { lappend plain "[$inst getName] $master" }
}
puts "scan flops: $swapped, flops kept plain: [llength $plain]"
foreach line $plain { puts "  plain $line" }
set report [open $reports/scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops [llength $plain]"
foreach line $plain { puts $report "plain $line" }
close $report

write_db $build/2_scan.odb
puts "wrote $build/2_scan.odb"
