name,figure,value
hpr_slice,bench_cycles,5020
hpr_slice,bench_egress_latency_cycles,8
hpr_slice,bench_headers_per_kcycle,1000
hpr_slice,bench_ingress_latency_cycles,13
hpr_slice,cell_area_um2,10337.8
hpr_slice,core_area_um2,27804.2
hpr_slice,die_area_um2,28531.1
hpr_slice,excepted_endpoints,1528
hpr_slice,exceptions,12
hpr_slice,hold_slack_ns,0.001365
hpr_slice,max_delays_ns,11.111
hpr_slice,period_ns,0.6944
hpr_slice,power_mw,119.218
hpr_slice,setup_slack_ns,-0.000298
hpr_slice,synth_cells,47319
hpr_slice,timed_endpoints,75610
hpr_slice,wire_length_um,634053
hpr_top,bench_cycles,5020
hpr_top,bench_egress_latency_cycles,8
hpr_top,bench_headers_per_kcycle,1000
hpr_top,bench_ingress_latency_cycles,13
hpr_top,cell_area_um2,6353.44
hpr_top,core_area_um2,175352
hpr_top,die_area_um2,175352
hpr_top,excepted_endpoints,2948
hpr_top,exceptions,21
hpr_top,hold_slack_ns,0.004135
hpr_top,max_delays_ns,13.1944
hpr_top,period_ns,0.6944
hpr_top,power_mw,605.17
hpr_top,setup_slack_ns,-0.150402
hpr_top,synth_cells,16589
hpr_top,timed_endpoints,47478
hpr_top,wire_length_um,1.71476e+06
