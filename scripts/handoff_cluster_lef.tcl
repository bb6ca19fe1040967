# Cluster hand-off abstract

set cluster_build $::env(HANDOFF_CLUSTER)
set out $::env(HANDOFF_OUT)
file mkdir $out
read_db $cluster_build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the router quarter among the obstructions at the die's northeast corner
set router {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set router [list [$box xMin] [$box yMin]]
  }
}
if {![llength $router]} { error "no obstruction at the die's northeast corner: router quarter not found" }
lassign $router router_x router_y
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
puts "router quarter from ([um $router_x], [um $router_y]) to ([um [$die xMax]], [um [$die yMax]])"

# Write the pins and the layers in use
set raw $out/svu_cluster.lef.raw
write_abstract_lef -bloat_occupied_layers $raw

# Replace the obstructions with the L on every layer that the abstract blocked
# write_abstract_lef blocks the whole bounding box, which would close the router quarter to the router.
set input [open $raw]
set text [read $input]
close $input
set layers [regexp -all -inline {LAYER (\S+) ;} [lindex [regexp -inline {\n *OBS\n(.*?)\n *END\n} $text] 1]]
set obstructions "  OBS\n"
foreach {match layer} $layers {
  append obstructions "    LAYER $layer ;\n"
  append obstructions "      RECT 0 0 [um [$die xMax]] [um $router_y] ;\n"
  append obstructions "      RECT 0 [um $router_y] [um $router_x] [um [$die yMax]] ;\n"
}
append obstructions "  END\n"
if {![regsub {\n *OBS\n.*?\n *END\n} $text "\n$obstructions" text]} { error "no OBS section in $raw" }
# Give the supply pins as the M9 straps, where the chip's bumps land
# The abstract writer gives only stubs at the die's edge for them.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n      LAYER M9 ;\n"
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      append pin "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
      incr straps
    }
  }
  if {!$straps} { error "$net_name has no M9 strap" }
  append pin "    END\n  END $net_name\n"
  if {![regsub "\n  PIN $net_name\n.*?\n  END $net_name\n" $text "\n$pin" text]} { error "no pin $net_name in $raw" }
  puts "$net_name: $straps M9 straps as its pin"
}

set output [open $out/svu_cluster.lef w]
puts -nonewline $output $text
close $output
file delete $raw
puts "wrote $out/svu_cluster.lef with the L blocked on [expr {[llength $layers] / 2}] layers"
