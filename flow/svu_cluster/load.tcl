# Cluster stage setup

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
proc read_stage {odb} {
  global platform
  read_db $odb
  read_sdc constraints/svu_cluster_func.sdc
  # Free the scan enable so that repair sees its fanout and the shift paths, which the functional mode holds constant.
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  # M8 and M9 carry only the supply grid, but the platform gives them no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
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
