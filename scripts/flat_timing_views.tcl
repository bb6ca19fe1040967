# Placed or routed views for flat timing

set database $::env(TIMING_DATABASE)
set out $::env(TIMING_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
puts "flat timing views: $database -> $out"

# Read the slow corner's cells and the lane's view
# The wire estimate needs only a linked design, so one corner serves both parasitics files.
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
if {[file exists build/svu_lane/svu_lane_SS.lib]} { read_liberty build/svu_lane/svu_lane_SS.lib }

if {![file isfile $database]} {
  puts "FAIL flat timing views: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Unescape hierarchical names
# The sign-off export writes the netlist with plain slashes in kept-module names, so these views do the same.
# A routed database given with the flow's own extraction keeps its names, which that extraction uses.
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  puts "FAIL flat timing views: $spef is missing"
  exit 1
}
set renamed 0
if {$spef eq ""} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
}
puts "names unescaped: $renamed"

# Find taps, fill and other cells without signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
puts "cells left out of the netlist: $physical"

# Write the database, the netlist and the parasitics
# Without an extraction they are the placement estimate.
file mkdir $out/layout $out/parasitics
write_db $out/layout/final.odb
write_verilog -remove_cells $physical $out/layout/final.v
if {$spef ne ""} {
  file copy -force $spef $out/parasitics/SS.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
}
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

foreach file [list $out/layout/final.odb $out/layout/final.v $out/parasitics/SS.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL flat timing views: $file was not written"
    exit 1
  }
}
puts "PASS flat timing views: [$block getName] written to $out"
