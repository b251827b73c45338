name,figure,value
wou_chan,bench_ready_edge_both_high,24
wou_chan,bench_ready_edge_both_low,24
wou_chan,bench_ready_edge_mrst_high,15
wou_chan,bench_ready_edge_mrst_low,15
wou_chan,bench_ready_edge_mrst_test_high,11
wou_chan,bench_ready_edge_mrst_test_low,11
wou_chan,bench_ready_edge_nrst_high,24
wou_chan,bench_ready_edge_nrst_low,24
wou_chan,bench_release_cycles,8
wou_chan,bench_throughput_gbps,230.42
wou_chan,bench_throughput_one_beat_gbps,230.42
wou_chan,cell_area_um2,11582.9
wou_chan,core_area_um2,15696.2
wou_chan,die_area_um2,16266.8
wou_chan,excepted_endpoints,12938
wou_chan,exceptions,10
wou_chan,hold_slack_ns,0.016485
wou_chan,max_delays_ns,11.265
wou_chan,period_ns,1.111
wou_chan,power_mw,29.0706
wou_chan,setup_slack_ns,0.008617
wou_chan,synth_cells,60014
wou_chan,timed_endpoints,62460
wou_chan,wire_length_um,414728
wou_top,bench_ready_edge_both_high,24
wou_top,bench_ready_edge_both_low,24
wou_top,bench_ready_edge_mrst_high,15
wou_top,bench_ready_edge_mrst_low,15
wou_top,bench_ready_edge_nrst_high,24
wou_top,bench_ready_edge_nrst_low,24
wou_top,bench_release_cycles,8
wou_top,bench_throughput_gbps,230.42
wou_top,cell_area_um2,21874.5
wou_top,core_area_um2,452657
wou_top,die_area_um2,455745
wou_top,excepted_endpoints,33270
wou_top,exceptions,11
wou_top,hold_slack_ns,0.012836
wou_top,max_delays_ns,12.411
wou_top,period_ns,1.111
wou_top,power_mw,381.721
wou_top,setup_slack_ns,0.000365
wou_top,synth_cells,73581
wou_top,timed_endpoints,74216
wou_top,wire_length_um,3.76694e+06
