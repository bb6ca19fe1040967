# Lane floorplan

source [file join [file dirname [info script]] setup.tcl]
read_stage 1_synth

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and sum their area with every flop swapped for its scan twin
set total_cells 0
set logic_cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set banks {}
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr total_cells
  if {![regexp {^(BUF|HB|TIE)} $name]} { incr logic_cells }
  if {$name eq "fakeram7_256x32"} { lappend banks $inst }
  if {[regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin_name]} {
    set master [$db findMaster $twin_name]
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    lappend unscannable "[$inst getName] ($name)"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "Synthesized cells: $total_cells, $logic_cells without buffers and ties"
if {[llength $unscannable]} {
  error "Flops without a scan twin: [join $unscannable {, }]"
}
if {[llength $banks] != 4} { error "Expected 4 bank macros, found [llength $banks]" }
puts [format "Cell area with scan flops %.1f um2 (%d flops), macros %.1f um2" $cell_area $flops $macro_area]

# Size the core for 54% utilization with taps
# Taps stand 25 um apart in a checkerboard, so each row has one every 50 um and one at each end.
# The core is square unless the bank stack needs more height. A bank's bottom edge is a multiple of
# 2.16 um, where rows and M4 tracks meet, so the stack takes two such pitches and one more for clearance.
set site_width 0.054
set row_height 0.27
set margin 1.08
set tap_distance 25
set grid_step 2.16
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_pitch [expr {ceil($bank_height / $grid_step) * $grid_step}]
set stack_height [expr {2 * $bank_pitch + $grid_step}]
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $tap_total + $macro_area) / 0.54}]
  set height [expr {max(sqrt($core_area), $stack_height)}]
  set core_height [expr {ceil($height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set rows [expr {int(round($core_height / $row_height))}]
  set tap_total [expr {$rows * (ceil($core_width / (2 * $tap_distance)) + 2) * $tap_area}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the banks
# Two stand at each side edge, stacked and centred in height. Their pins are all on the macro's west edge (M4),
# so the west pair is mirrored about the y axis to face the logic in the middle.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set stack_bottom [expr {floor(($die_height - $bank_pitch - $bank_height) / 2 / $grid_step) * $grid_step}]
set west_x $margin
set east_x [expr {$margin + $core_width - $bank_width}]
set bank_places [list \
  [list $west_x $stack_bottom MY] \
  [list $west_x [expr {$stack_bottom + $bank_pitch}] MY] \
  [list $east_x $stack_bottom R0] \
  [list $east_x [expr {$stack_bottom + $bank_pitch}] R0]]
set halo 0.54
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  puts [format "Bank %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Cut rows and insert taps
# Rows stop at each bank's halo. The kit asks for a tap within 30 um along each well, and a checkerboard
# 25 um apart, with a tap at each row end, meets it in the rows beside the banks too.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Reserve room for hold buffers beyond the halo on the bank pin edges
# The soft blockage keeps global placement off a strip beside the pins, and later repair may still use it.
set hold_strip 3.24
set strip_bottom $stack_bottom
set strip_top [expr {$stack_bottom + $bank_pitch + $bank_height}]
set strips [list \
  [list [expr {$west_x + $bank_width + $halo}] [expr {$west_x + $bank_width + $halo + $hold_strip}]] \
  [list [expr {$east_x - $halo - $hold_strip}] [expr {$east_x - $halo}]]]
foreach strip $strips {
  lassign $strip x_low x_high
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x_low * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($strip_top * $dbu)}]]
  $blockage setSoft
}

# Place the ports on the south edge
# Groups run west to east in this order, bits in ascending order, on every sixth M5 track, with a gap
# between groups. They stay between the bank columns.
set port_groups {ub_ ctl_ rst_n clk sts_ win_ wout_ scan_}
set port_pitch 0.288
set group_gap 1.152
set ordered {}
foreach group $port_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ${group}* $name]} {
      regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
      if {$bit eq ""} { set bit 0 }
      lappend members [list $base $bit $name]
    }
  }
  if {![llength $members]} { error "No port matches $group" }
  set members [lsort -integer -index 1 $members]
  lappend ordered [lmap member [lsort -index 0 $members] {lindex $member 2}]
}
set placed_count [llength [concat {*}$ordered]]
if {$placed_count != [llength [$block getBTerms]]} {
  error "Port groups hold $placed_count of [llength [$block getBTerms]] ports"
}
set row_length [expr {($placed_count - 1) * $port_pitch + ([llength $ordered] - 1) * $group_gap}]
set m5_pitch 0.048
set m5_offset 0.012
set x [expr {$die_width / 2 - $row_length / 2}]
set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
if {$x < $west_x + $bank_width + $halo + $hold_strip || $x + $row_length > $east_x - $halo - $hold_strip} {
  error "The port row does not fit between the bank columns"
}
set port_report {}
foreach names $ordered {
  set first_x $x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.432} -force_to_die_boundary
    set x [expr {$x + $port_pitch}]
  }
  lappend port_report [format "%-8s %3d ports  x %.3f to %.3f um" \
    [lindex [split [lindex $names 0] _] 0] [llength $names] $first_x [expr {$x - $port_pitch}]]
  set x [expr {$x - $port_pitch + $group_gap}]
}

# Measure utilization as sign-off does
set tap_count 0
set taps_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set taps_area [expr {$taps_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $taps_area + $macro_area) / $core_area}]

set seconds [write_stage 2_floorplan]
set report [open $report_dir/2_floorplan.rpt w]
puts $report "Lane floorplan"
puts $report [format "synthesized cells        %d" $total_cells]
puts $report [format "logic cells              %d (no buffers or ties)" $logic_cells]
puts $report [format "flops to swap            %d" $flops]
puts $report [format "die                      %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                     %.3f x %.3f um (%.1f um2)" $core_width $core_height $core_area]
puts $report [format "cell area after scan     %.1f um2" $cell_area]
puts $report [format "taps                     %d, %.1f um2" $tap_count $taps_area]
puts $report [format "macro area               %.1f um2" $macro_area]
puts $report [format "utilization after scan   %.1f%%" $utilization]
puts $report [format "bank halo                %.2f um" $halo]
puts $report [format "hold strip at bank pins  %.2f um wide" $hold_strip]
foreach inst $banks {
  set box [$inst getBBox]
  puts $report [format "bank %-40s %8.3f %8.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
puts $report "south edge ports, west to east"
foreach line $port_report { puts $report "  $line" }
puts $report "run time                 $seconds s"
close $report
puts "Utilization after scan: [format %.1f $utilization]%"
