name,figure,value
svu_cluster,bench_ls2_gate_cycles,2085
svu_cluster,bench_pass_cycles,2080
svu_cluster,cell_area_um2,6376.17
svu_cluster,core_area_um2,132831
svu_cluster,die_area_um2,132839
svu_cluster,excepted_endpoints,8
svu_cluster,exceptions,6
svu_cluster,hold_slack_ns,0.003531
svu_cluster,max_delays_ns,0.44
svu_cluster,period_ns,0.889
svu_cluster,power_mw,272.068
svu_cluster,setup_slack_ns,0.014459
svu_cluster,synth_cells,21050
svu_cluster,timed_endpoints,37482
svu_cluster,wire_length_um,473077
svu_lane,bench_ls2_gate_cycles,2085
svu_lane,bench_pass_cycles,2080
svu_lane,cell_area_um2,3497.01
svu_lane,core_area_um2,8661.83
svu_lane,die_area_um2,9068.56
svu_lane,excepted_endpoints,0
svu_lane,exceptions,2
svu_lane,hold_slack_ns,0.013964
svu_lane,period_ns,0.889
svu_lane,power_mw,32.7376
svu_lane,setup_slack_ns,0.05695
svu_lane,synth_cells,23430
svu_lane,timed_endpoints,10670
svu_lane,wire_length_um,110600
