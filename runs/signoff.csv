name,figure,value
ocb,bench_ingress_gbps,64.05
ocb,bench_latency_cycles,8
ocb,cell_area_um2,6933.78
ocb,core_area_um2,20733.4
ocb,die_area_um2,21397.9
ocb,excepted_endpoints,1000
ocb,exceptions,23
ocb,hold_slack_ns,-0.130772
ocb,max_delays_ns,6
ocb,period_ns,1
ocb,power_mw,172.904
ocb,setup_slack_ns,-0.210869
ocb,synth_cells,34969
ocb,timed_endpoints,57526
ocb,wire_length_um,457769
