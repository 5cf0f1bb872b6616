name,figure,value
hpr_slice,bench_cycles,6825
hpr_slice,bench_egress_latency_cycles,8
hpr_slice,bench_headers_per_kcycle,1000
hpr_slice,bench_ingress_latency_cycles,13
hpr_slice,cell_area_um2,10275.1
hpr_slice,core_area_um2,30592.3
hpr_slice,die_area_um2,31352.8
hpr_slice,excepted_endpoints,1526
hpr_slice,exceptions,12
hpr_slice,hold_slack_ns,0.010752
hpr_slice,max_delays_ns,11.111
hpr_slice,period_ns,0.6944
hpr_slice,power_mw,115.252
hpr_slice,setup_slack_ns,0.017015
hpr_slice,synth_cells,47091
hpr_slice,timed_endpoints,75609
hpr_slice,wire_length_um,605899
hpr_slice_eco,bench_cycles,6825
hpr_slice_eco,bench_egress_latency_cycles,8
hpr_slice_eco,bench_headers_per_kcycle,1000
hpr_slice_eco,bench_ingress_latency_cycles,13
hpr_slice_eco,cell_area_um2,10325.2
hpr_slice_eco,core_area_um2,30592.3
hpr_slice_eco,die_area_um2,31352.8
hpr_slice_eco,eco_added_share,0.00816676
hpr_slice_eco,eco_resized_share,0.000603703
hpr_slice_eco,excepted_endpoints,1526
hpr_slice_eco,exceptions,12
hpr_slice_eco,hold_slack_ns,0.01017
hpr_slice_eco,max_delays_ns,11.0667
hpr_slice_eco,period_ns,0.6667
hpr_slice_eco,power_mw,118.622
hpr_slice_eco,setup_slack_ns,0.006311
hpr_slice_eco,synth_cells,47091
hpr_slice_eco,timed_endpoints,75609
hpr_slice_eco,wire_length_um,607143
hpr_top,bench_cycles,6825
hpr_top,bench_egress_latency_cycles,8
hpr_top,bench_headers_per_kcycle,1000
hpr_top,bench_ingress_latency_cycles,13
hpr_top,cell_area_um2,7012.38
hpr_top,core_area_um2,187445
hpr_top,die_area_um2,187445
hpr_top,excepted_endpoints,2994
hpr_top,exceptions,22
hpr_top,hold_slack_ns,0.008319
hpr_top,max_delays_ns,13.611
hpr_top,period_ns,0.6944
hpr_top,power_mw,604.659
hpr_top,setup_slack_ns,0.010284
hpr_top,synth_cells,17812
hpr_top,timed_endpoints,48022
hpr_top,wire_length_um,1.70074e+06
hpr_top_eco,bench_cycles,6825
hpr_top_eco,bench_egress_latency_cycles,8
hpr_top_eco,bench_headers_per_kcycle,1000
hpr_top_eco,bench_ingress_latency_cycles,13
hpr_top_eco,cell_area_um2,7016.28
hpr_top_eco,core_area_um2,187445
hpr_top_eco,die_area_um2,187445
hpr_top_eco,eco_added_share,0
hpr_top_eco,eco_resized_share,0.00152902
hpr_top_eco,excepted_endpoints,2994
hpr_top_eco,exceptions,22
hpr_top_eco,hold_slack_ns,0.006979
hpr_top_eco,max_delays_ns,13.5667
hpr_top_eco,period_ns,0.6667
hpr_top_eco,power_mw,604.262
hpr_top_eco,setup_slack_ns,0.002862
hpr_top_eco,synth_cells,17812
hpr_top_eco,timed_endpoints,48022
hpr_top_eco,wire_length_um,1.70046e+06
