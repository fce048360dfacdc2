name,figure,value
ocb,bench_ingress_gbps,64.05
ocb,bench_latency_cycles,8
ocb,cell_area_um2,7148.65
ocb,core_area_um2,22404.2
ocb,die_area_um2,23094.7
ocb,excepted_endpoints,1272
ocb,exceptions,23
ocb,hold_slack_ns,0.003123
ocb,max_delays_ns,6
ocb,period_ns,1
ocb,power_mw,134.107
ocb,setup_slack_ns,0.022352
ocb,synth_cells,34703
ocb,timed_endpoints,57832
ocb,wire_length_um,440646
