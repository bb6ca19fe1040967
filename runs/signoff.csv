name,figure,value
svu_lane,bench_ls2_gate_cycles,3130
svu_lane,bench_pass_cycles,2080
svu_lane,cell_area_um2,3469.4
svu_lane,core_area_um2,8621.68
svu_lane,die_area_um2,9027.47
svu_lane,excepted_endpoints,0
svu_lane,exceptions,2
svu_lane,hold_slack_ns,0.014639
svu_lane,period_ns,0.889
svu_lane,power_mw,32.6835
svu_lane,setup_slack_ns,0.053242
svu_lane,synth_cells,23250
svu_lane,timed_endpoints,10646
svu_lane,wire_length_um,109483
