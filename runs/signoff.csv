name,figure,value
natrolite_sne,bench_lanes,1
natrolite_sne,bench_latency,170
natrolite_sne,bench_normal_interval,16
natrolite_sne,cell_area_um2,13116
natrolite_sne,core_area_um2,42733.1
natrolite_sne,die_area_um2,43636.5
natrolite_sne,excepted_endpoints,0
natrolite_sne,exceptions,2
natrolite_sne,hold_slack_ns,-0.014041
natrolite_sne,latency_spread,0
natrolite_sne,normal_interval_excess,0
natrolite_sne,period_ns,0.889
natrolite_sne,power_mw,74.3266
natrolite_sne,setup_slack_ns,-0.039153
natrolite_sne,synth_cells,84018
natrolite_sne,timed_endpoints,43208
natrolite_sne,wire_length_um,365571
