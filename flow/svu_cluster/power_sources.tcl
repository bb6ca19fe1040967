# Cluster supply bumps

# Bumps of one rail stand 50 um apart in both directions, with the other rail's bumps offset by half a pitch
# in both, so each VDD bump has VSS bumps on its diagonals. Every bump lands on an M9 strap of its own net,
# and is given to sign-off as three feed points along that strap, under the 16 um pad.

set database [expr {[info exists ::env(SVU_CLUSTER_ODB)] ? $::env(SVU_CLUSTER_ODB) : "build/svu_cluster/final.odb"}]
set output [expr {[info exists ::env(SVU_CLUSTER_SOURCES)] ? $::env(SVU_CLUSTER_SOURCES) : "build/svu_cluster/power_sources.toml"}]
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bump_pitch [expr {50 * $dbu}]
set pad_points [list [expr {-6 * $dbu}] 0 [expr {6 * $dbu}]]
set end_margin [expr {8 * $dbu}]

# Collect the M9 straps of each rail
# Each strap is kept as its centre across the strap and its two ends along it.
set layer [[ord::get_db_tech] findLayer M9]
set upright [expr {[$layer getDirection] eq "VERTICAL"}]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$upright} {
        lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } else {
        lappend straps($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {![llength $straps($net_name)]} { error "$net_name has no M9 strap in $database" }
  set straps($net_name) [lsort -integer -index 0 $straps($net_name)]
  puts "$net_name: [llength $straps($net_name)] M9 straps"
}

# Place the bump array
# VDD columns take every second VDD strap from the first one, and VSS columns the VSS strap just past
# halfway between them. VSS rows lie halfway between the VDD rows.
set die [$block getDieArea]
set along_low [expr {$upright ? [$die yMin] : [$die xMin]}]
set along_high [expr {$upright ? [$die yMax] : [$die xMax]}]
set first [lindex $straps(VDD) 0 0]
set sources {}
foreach net_name {VDD VSS} offset [list 0 [expr {$bump_pitch / 2}]] {
  set points {}
  set bumps 0
  foreach strap $straps($net_name) {
    lassign $strap centre low high
    if {($centre - $first - $offset) % $bump_pitch >= $bump_pitch / 2} continue
    for {set along [expr {$along_low + $bump_pitch / 2 + $offset}]} {$along < $along_high} {incr along $bump_pitch} {
      # A bump lands only where its whole pad lies on the strap.
      if {$along - $end_margin < $low || $along + $end_margin > $high} continue
      foreach step $pad_points {
        set position [expr {$along + $step}]
        set x [expr {$upright ? $centre : $position}]
        set y [expr {$upright ? $position : $centre}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      incr bumps
    }
  }
  puts "$net_name: $bumps bumps, [llength $points] feed points"
  if {!$bumps} { error "no $net_name bump lands on an M9 strap" }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
}

# Write the sign-off lines
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "\[power\]"
foreach line $sources { puts $handle $line }
close $handle
puts "wrote $output"
