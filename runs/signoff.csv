name,figure,value
natrolite_sne,bench_lanes,1
natrolite_sne,bench_latency,171
natrolite_sne,bench_normal_interval,16
natrolite_sne,cell_area_um2,13293.4
natrolite_sne,core_area_um2,40759.6
natrolite_sne,die_area_um2,41641.9
natrolite_sne,excepted_endpoints,0
natrolite_sne,exceptions,2
natrolite_sne,hold_slack_ns,0.005766
natrolite_sne,latency_spread,0
natrolite_sne,normal_interval_excess,0
natrolite_sne,period_ns,0.889
natrolite_sne,power_mw,75.0444
natrolite_sne,setup_slack_ns,0.021766
natrolite_sne,synth_cells,83209
natrolite_sne,timed_endpoints,44084
natrolite_sne,wire_length_um,371908
natrolite_sne_eco,bench_lanes,1
natrolite_sne_eco,bench_latency,171
natrolite_sne_eco,bench_normal_interval,16
natrolite_sne_eco,cell_area_um2,13299.2
natrolite_sne_eco,core_area_um2,40759.6
natrolite_sne_eco,die_area_um2,41641.9
natrolite_sne_eco,excepted_endpoints,0
natrolite_sne_eco,exceptions,2
natrolite_sne_eco,hold_slack_ns,0.005766
natrolite_sne_eco,latency_spread,0
natrolite_sne_eco,normal_interval_excess,0
natrolite_sne_eco,period_ns,0.889
natrolite_sne_eco,power_mw,75.0533
natrolite_sne_eco,setup_slack_ns,0.021766
natrolite_sne_eco,synth_cells,83253
natrolite_sne_eco,timed_endpoints,44104
natrolite_sne_eco,wire_length_um,373354
