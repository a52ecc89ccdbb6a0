name,figure,value
usb4_tx,bench_lane_align_words,1
usb4_tx,bench_latency_ns,20.5
usb4_tx,bench_port_gbps,120.7
usb4_tx,cell_area_um2,4894.24
usb4_tx,core_area_um2,91116.8
usb4_tx,die_area_um2,92756.8
usb4_tx,excepted_endpoints,776
usb4_tx,exceptions,14
usb4_tx,hold_slack_ns,0.010766
usb4_tx,max_delays_ns,0.6835
usb4_tx,multicycles,7
usb4_tx,period_ns,0.6835
usb4_tx,power_mw,55.9975
usb4_tx,setup_slack_ns,0.018218
usb4_tx,synth_cells,18871
usb4_tx,timed_endpoints,35603
usb4_tx,top_own_power_mw,24.1411
usb4_tx,wire_length_um,299007
usb4_tx_eco,bench_lane_align_words,1
usb4_tx_eco,bench_latency_ns,20.5
usb4_tx_eco,bench_port_gbps,120.7
usb4_tx_eco,cell_area_um2,5285.61
usb4_tx_eco,core_area_um2,91116.8
usb4_tx_eco,die_area_um2,92756.8
usb4_tx_eco,excepted_endpoints,776
usb4_tx_eco,exceptions,14
usb4_tx_eco,hold_slack_ns,0.004735
usb4_tx_eco,max_delays_ns,0.6835
usb4_tx_eco,multicycles,7
usb4_tx_eco,period_ns,0.6835
usb4_tx_eco,power_mw,105.594
usb4_tx_eco,setup_slack_ns,0.016144
usb4_tx_eco,synth_cells,19161
usb4_tx_eco,timed_endpoints,35595
usb4_tx_eco,wire_length_um,413604
usb4_tx_slice,bench_lane_align_words,1
usb4_tx_slice,bench_latency_ns,20.5
usb4_tx_slice,bench_port_gbps,120.7
usb4_tx_slice,cell_area_um2,2254.72
usb4_tx_slice,core_area_um2,3275.25
usb4_tx_slice,die_area_um2,3508.53
usb4_tx_slice,excepted_endpoints,44
usb4_tx_slice,exceptions,11
usb4_tx_slice,hold_slack_ns,0.00531
usb4_tx_slice,max_delays_ns,1.367
usb4_tx_slice,period_ns,1.367
usb4_tx_slice,power_mw,3.14044
usb4_tx_slice,setup_slack_ns,0.149389
usb4_tx_slice,synth_cells,11157
usb4_tx_slice,timed_endpoints,17976
usb4_tx_slice,wire_length_um,69225.1
usb4_tx_slice_eco,bench_lane_align_words,1
usb4_tx_slice_eco,bench_latency_ns,20.5
usb4_tx_slice_eco,bench_port_gbps,120.7
usb4_tx_slice_eco,cell_area_um2,2279.44
usb4_tx_slice_eco,core_area_um2,3275.25
usb4_tx_slice_eco,die_area_um2,3508.53
usb4_tx_slice_eco,excepted_endpoints,44
usb4_tx_slice_eco,exceptions,11
usb4_tx_slice_eco,hold_slack_ns,0.005587
usb4_tx_slice_eco,max_delays_ns,1.367
usb4_tx_slice_eco,period_ns,1.367
usb4_tx_slice_eco,power_mw,5.89625
usb4_tx_slice_eco,setup_slack_ns,0.13387
usb4_tx_slice_eco,synth_cells,11150
usb4_tx_slice_eco,timed_endpoints,17915
usb4_tx_slice_eco,wire_length_um,59587.5
