name,figure,value
drammen_rtr,bench_head_latency_compat_ns,26.406
drammen_rtr,bench_head_latency_fast_ns,21.799
drammen_rtr,bench_inject_flits_per_cycle,1
drammen_rtr,cell_area_um2,5636.04
drammen_rtr,core_area_um2,95830.3
drammen_rtr,die_area_um2,98640.8
drammen_rtr,excepted_endpoints,1922
drammen_rtr,exceptions,18
drammen_rtr,hold_slack_ns,-0.00093
drammen_rtr,max_delays_ns,1
drammen_rtr,period_ns,1.1765
drammen_rtr,power_mw,84.7248
drammen_rtr,setup_slack_ns,-0.04505
drammen_rtr,synth_cells,32940
drammen_rtr,timed_endpoints,34015
drammen_rtr,wire_length_um,617941
rtr_port,bench_head_latency_compat_ns,26.406
rtr_port,bench_head_latency_fast_ns,21.799
rtr_port,bench_inject_flits_per_cycle,1
rtr_port,cell_area_um2,3574.65
rtr_port,core_area_um2,6014.25
rtr_port,die_area_um2,6460.4
rtr_port,excepted_endpoints,1376
rtr_port,exceptions,14
rtr_port,hold_slack_ns,0.001584
rtr_port,max_delays_ns,1
rtr_port,period_ns,1.1765
rtr_port,power_mw,6.29717
rtr_port,setup_slack_ns,0.003626
rtr_port,synth_cells,16991
rtr_port,timed_endpoints,34041
rtr_port,wire_length_um,144715
