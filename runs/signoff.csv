name,figure,value
dcc_tile,bench_blocks_per_cycle,1
dcc_tile,bench_latency_cycles,19
dcc_tile,bench_sustained_end_ns,741.67
dcc_tile,bench_sustained_start_ns,139.093
dcc_tile,cell_area_um2,4891.28
dcc_tile,core_area_um2,7759.83
dcc_tile,die_area_um2,7990.07
dcc_tile,excepted_endpoints,0
dcc_tile,exceptions,2
dcc_tile,hold_slack_ns,0.001572
dcc_tile,period_ns,0.943
dcc_tile,power_mw,13.549
dcc_tile,setup_slack_ns,0.008809
dcc_tile,synth_cells,27783
dcc_tile,timed_endpoints,23970
dcc_tile,wire_length_um,247680
dcc_top,bench_blocks_per_cycle,1
dcc_top,bench_bypass_latency_cycles,3
dcc_top,bench_latency_cycles,19
dcc_top,bench_sustained_end_ns,741.67
dcc_top,bench_sustained_start_ns,139.093
dcc_top,cell_area_um2,3726.01
dcc_top,core_area_um2,90477.4
dcc_top,die_area_um2,90477.4
dcc_top,excepted_endpoints,4256
dcc_top,exceptions,18
dcc_top,hold_slack_ns,0.016677
dcc_top,max_delays_ns,10.943
dcc_top,multicycles,3
dcc_top,period_ns,0.943
dcc_top,power_mw,154.171
dcc_top,setup_slack_ns,0.000122
dcc_top,synth_cells,15495
dcc_top,timed_endpoints,34755
dcc_top,wire_length_um,1.14749e+06
