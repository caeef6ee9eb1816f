name,figure,value
lehigh_ttd,bench_lookup_mps,1000
lehigh_ttd,bench_lookup_mps_moving,908
lehigh_ttd,cell_area_um2,3324.17
lehigh_ttd,core_area_um2,48658.5
lehigh_ttd,die_area_um2,50700.6
lehigh_ttd,excepted_endpoints,1142
lehigh_ttd,exceptions,22
lehigh_ttd,hold_slack_ns,0.008285
lehigh_ttd,max_delays_ns,1
lehigh_ttd,period_ns,1
lehigh_ttd,power_mw,58.7519
lehigh_ttd,setup_slack_ns,0.093052
lehigh_ttd,synth_cells,13209
lehigh_ttd,timed_endpoints,25191
lehigh_ttd,wire_length_um,320115
