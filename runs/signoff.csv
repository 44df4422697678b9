name,figure,value
rtr_slice,bench_inner_flits_per_cycle,1
rtr_slice,bench_inner_latency_cycles,8
rtr_slice,bench_z_flits_per_cycle,0.5
rtr_slice,cell_area_um2,3910.55
rtr_slice,core_area_um2,8262.78
rtr_slice,die_area_um2,8442.87
rtr_slice,excepted_endpoints,0
rtr_slice,exceptions,1
rtr_slice,hold_slack_ns,0.002154
rtr_slice,period_ns,0.8888
rtr_slice,power_mw,47.7099
rtr_slice,setup_slack_ns,-0.006691
rtr_slice,synth_cells,19948
rtr_slice,timed_endpoints,21544
rtr_slice,wire_length_um,179554
rtr_top,bench_inner_flits_per_cycle,1
rtr_top,bench_inner_latency_cycles,8
rtr_top,bench_z_flits_per_cycle,0.5
rtr_top,cell_area_um2,11881.1
rtr_top,core_area_um2,98692
rtr_top,die_area_um2,99384.4
rtr_top,excepted_endpoints,1156
rtr_top,exceptions,70
rtr_top,hold_slack_ns,-0.015316
rtr_top,max_delays_ns,12.0316
rtr_top,period_ns,0.8888
rtr_top,power_mw,419.871
rtr_top,setup_slack_ns,-0.03243
rtr_top,synth_cells,54266
rtr_top,timed_endpoints,58002
rtr_top,wire_length_um,900410
