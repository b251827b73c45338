name,figure,value
wou_chan,bench_ready_edge_both_high,20
wou_chan,bench_ready_edge_both_low,20
wou_chan,bench_ready_edge_mrst_high,13
wou_chan,bench_ready_edge_mrst_low,12
wou_chan,bench_ready_edge_nrst_high,20
wou_chan,bench_ready_edge_nrst_low,19
wou_chan,bench_release_cycles,8
wou_chan,bench_throughput_gbps,230.42
wou_chan,cell_area_um2,10022.5
wou_chan,core_area_um2,15696.2
wou_chan,die_area_um2,16266.8
wou_chan,excepted_endpoints,31384
wou_chan,exceptions,12
wou_chan,hold_slack_ns,0.015823
wou_chan,max_delays_ns,11.265
wou_chan,period_ns,1.111
wou_chan,power_mw,24.8123
wou_chan,setup_slack_ns,0.004302
wou_chan,synth_cells,54532
wou_chan,timed_endpoints,57877
wou_chan,wire_length_um,372399
wou_top,bench_ready_edge_both_high,20
wou_top,bench_ready_edge_both_low,20
wou_top,bench_ready_edge_mrst_high,13
wou_top,bench_ready_edge_mrst_low,12
wou_top,bench_ready_edge_nrst_high,20
wou_top,bench_ready_edge_nrst_low,19
wou_top,bench_release_cycles,8
wou_top,bench_throughput_gbps,230.42
wou_top,cell_area_um2,14877.2
wou_top,core_area_um2,452657
wou_top,die_area_um2,455745
wou_top,excepted_endpoints,7842
wou_top,exceptions,11
wou_top,hold_slack_ns,-0.005219
wou_top,max_delays_ns,12.411
wou_top,period_ns,1.111
wou_top,power_mw,360.158
wou_top,setup_slack_ns,-0.053398
wou_top,synth_cells,50669
wou_top,timed_endpoints,48982
wou_top,wire_length_um,3.58132e+06
