name,figure,value
clb_bank,bench_hit_latency_cycles,12
clb_bank,bench_hit_sectors_per_kcycle,1000
clb_bank,bench_pass_latency_cycles,2
clb_bank,cell_area_um2,2626.15
clb_bank,core_area_um2,10880.2
clb_bank,die_area_um2,11055.7
clb_bank,excepted_endpoints,0
clb_bank,exceptions,2
clb_bank,hold_slack_ns,0.009108
clb_bank,period_ns,0.909
clb_bank,power_mw,51.1406
clb_bank,setup_slack_ns,0.027077
clb_bank,synth_cells,13873
clb_bank,timed_endpoints,12884
clb_bank,wire_length_um,206056
clb_top,bench_hit_latency_cycles,12
clb_top,bench_hit_sectors_per_kcycle,1000
clb_top,bench_pass_latency_cycles,2
clb_top,cell_area_um2,12735
clb_top,core_area_um2,86186.4
clb_top,die_area_um2,86754.9
clb_top,excepted_endpoints,0
clb_top,exceptions,2
clb_top,hold_slack_ns,0.010533
clb_top,period_ns,0.909
clb_top,power_mw,318.87
clb_top,setup_slack_ns,0.017112
clb_top,synth_cells,38987
clb_top,timed_endpoints,81284
clb_top,wire_length_um,1.5104e+06
