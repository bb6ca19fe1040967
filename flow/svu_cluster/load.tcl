# Cluster stage setup

set stage_start [clock seconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views $::env(SVU_LANE_VIEWS)
set build build/svu_cluster
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# Cell libraries of the slow and fast corners
define_corners SS FF
foreach vt $::env(SVU_CLUSTER_VT) {
  foreach corner {SS FF} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
    }
  }
}
read_liberty -corner SS $lane_views/svu_lane_SS.lib
read_liberty -corner FF $lane_views/svu_lane_FF.lib

# Physical views, for a stage that starts from the netlist
proc read_physical_views {} {
  global platform lane_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(SVU_CLUSTER_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $lane_views/svu_lane.lef
}

# Constraints, wire models and cell choices of a placed stage
# Once the tree is built the SDC measures the register clock arrivals, so the wires are estimated first
# (parasitics placement or global_routing).
proc read_stage {odb {parasitics ""}} {
  global platform
  read_db $odb
  source $platform/setRC.tcl
  # M8 and M9 carry only the supply grid, but the platform gives them no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  # The clock is routed on M5, which has a third of the platform's clock wire resistance.
  set_wire_rc -clock -layer M5
  if {$parasitics ne ""} { estimate_parasitics -$parasitics }
  read_sdc constraints/svu_cluster_func.sdc
  # Free the scan enable so that repair sees its fanout and the shift paths, which the functional mode holds constant.
  unset_case_analysis [get_ports scan_en]
  set_dont_use $::env(SVU_CLUSTER_DONT_USE)
}

# Share of SLVT cells among the standard cells, taps and fill excluded
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $total]
}

# Worst slack of a corner, in ps
proc worst_slack {corner side} {
  set slack {}
  foreach path [find_timing_paths -corner $corner -path_delay $side] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

# Add new cells to the region they were placed in
# The legalizer keeps cells of no group out of every region, and the hub region covers the whole strip.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  puts "new cells joined to regions: $joined"
}

# Write a stage's figures, with extra name and value pairs, to reports/STAGE.rpt
proc write_stage_report {stage {extra {}}} {
  lassign [slvt_share] slvt total
  set figures [list \
    setup_wns_SS_ps [format %.1f [sta::worst_slack -corner SS -max]] \
    setup_tns_SS_ps [format %.1f [sta::total_negative_slack -corner SS -max]] \
    hold_wns_FF_ps [format %.1f [sta::worst_slack -corner FF -min]] \
    hold_tns_FF_ps [format %.1f [sta::total_negative_slack -corner FF -min]] \
    hold_wns_SS_ps [format %.1f [sta::worst_slack -corner SS -min]] \
    std_cells $total \
    slvt_cells $slvt \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $total}]] \
    {*}$extra \
    run_time_s [expr {[clock seconds] - $::stage_start}]]
  set report [open $::reports/$stage.rpt w]
  foreach {name value} $figures {
    puts $report "$name $value"
    puts "$stage $name $value"
  }
  close $report
}
