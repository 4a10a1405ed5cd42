name,figure,value
gtpu_encap,bench_half_switch_faults,0
gtpu_encap,bench_hot_slice_share,0.75
gtpu_encap,bench_latency_cycles,24
gtpu_encap,bench_latency_slice0_downlink_cycles,24
gtpu_encap,bench_latency_slice0_uplink_cycles,24
gtpu_encap,bench_latency_slice1_downlink_cycles,24
gtpu_encap,bench_latency_slice1_uplink_cycles,24
gtpu_encap,bench_latency_slice2_downlink_cycles,24
gtpu_encap,bench_latency_slice2_uplink_cycles,24
gtpu_encap,bench_latency_slice3_downlink_cycles,24
gtpu_encap,bench_latency_slice3_uplink_cycles,24
gtpu_encap,bench_marker_order_faults,0
gtpu_encap,bench_peak_slice_share,1
gtpu_encap,bench_peak_throughput_gpps,1.4706
gtpu_encap,bench_switch_end_markers,14
gtpu_encap,bench_switch_headers_across_commits,107
gtpu_encap,bench_throughput_gpps,1.4706
gtpu_encap,cell_area_um2,7469.39
gtpu_encap,core_area_um2,27518.6
gtpu_encap,die_area_um2,29002.2
gtpu_encap,excepted_endpoints,0
gtpu_encap,exceptions,4
gtpu_encap,hold_slack_ns,0.007942
gtpu_encap,period_ns,0.68
gtpu_encap,power_mw,227.406
gtpu_encap,setup_slack_ns,0.014338
gtpu_encap,synth_cells,34416
gtpu_encap,timed_endpoints,50906
gtpu_encap,wire_length_um,691199
gtpu_slice,bench_half_switch_faults,0
gtpu_slice,bench_hot_slice_share,0.75
gtpu_slice,bench_latency_cycles,24
gtpu_slice,bench_latency_slice0_downlink_cycles,24
gtpu_slice,bench_latency_slice0_uplink_cycles,24
gtpu_slice,bench_latency_slice1_downlink_cycles,24
gtpu_slice,bench_latency_slice1_uplink_cycles,24
gtpu_slice,bench_latency_slice2_downlink_cycles,24
gtpu_slice,bench_latency_slice2_uplink_cycles,24
gtpu_slice,bench_latency_slice3_downlink_cycles,24
gtpu_slice,bench_latency_slice3_uplink_cycles,24
gtpu_slice,bench_marker_order_faults,0
gtpu_slice,bench_peak_slice_share,1
gtpu_slice,bench_peak_throughput_gpps,1.4706
gtpu_slice,bench_switch_end_markers,14
gtpu_slice,bench_switch_headers_across_commits,107
gtpu_slice,bench_throughput_gpps,1.4706
gtpu_slice,cell_area_um2,9846.01
gtpu_slice,core_area_um2,52624.2
gtpu_slice,die_area_um2,54626.9
gtpu_slice,excepted_endpoints,0
gtpu_slice,exceptions,4
gtpu_slice,hold_slack_ns,0.00418
gtpu_slice,period_ns,0.68
gtpu_slice,power_mw,174.161
gtpu_slice,setup_slack_ns,-0.077236
gtpu_slice,synth_cells,47113
gtpu_slice,timed_endpoints,60162
gtpu_slice,wire_length_um,850504
gtpu_top,bench_half_switch_faults,0
gtpu_top,bench_hot_slice_share,0.75
gtpu_top,bench_latency_cycles,24
gtpu_top,bench_latency_slice0_downlink_cycles,24
gtpu_top,bench_latency_slice0_uplink_cycles,24
gtpu_top,bench_latency_slice1_downlink_cycles,24
gtpu_top,bench_latency_slice1_uplink_cycles,24
gtpu_top,bench_latency_slice2_downlink_cycles,24
gtpu_top,bench_latency_slice2_uplink_cycles,24
gtpu_top,bench_latency_slice3_downlink_cycles,24
gtpu_top,bench_latency_slice3_uplink_cycles,24
gtpu_top,bench_marker_order_faults,0
gtpu_top,bench_peak_slice_share,1
gtpu_top,bench_peak_throughput_gpps,1.4706
gtpu_top,bench_switch_end_markers,14
gtpu_top,bench_switch_headers_across_commits,107
gtpu_top,bench_throughput_gpps,1.4706
gtpu_top,cell_area_um2,11827.7
gtpu_top,core_area_um2,440695
gtpu_top,die_area_um2,442229
gtpu_top,excepted_endpoints,40
gtpu_top,exceptions,8
gtpu_top,hold_slack_ns,0.008913
gtpu_top,max_delays_ns,10.68
gtpu_top,period_ns,0.68
gtpu_top,power_mw,960.608
gtpu_top,setup_slack_ns,-0.035367
gtpu_top,synth_cells,42419
gtpu_top,timed_endpoints,76178
gtpu_top,wire_length_um,1.97224e+06
