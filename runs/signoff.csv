name,figure,value
lehigh_ttd,bench_key_mpps_accepted,595
lehigh_ttd,bench_key_mpps_accepted_moving,595
lehigh_ttd,bench_key_mpps_offered,595
lehigh_ttd,bench_key_mpps_offered_moving,595
lehigh_ttd,bench_key_offered_permille,584
lehigh_ttd,bench_latency_cycles,4
lehigh_ttd,bench_lookup_mps,1000
lehigh_ttd,bench_lookup_mps_moving,908
lehigh_ttd,cell_area_um2,3297.62
lehigh_ttd,core_area_um2,48658.5
lehigh_ttd,die_area_um2,50700.6
lehigh_ttd,excepted_endpoints,1194
lehigh_ttd,exceptions,22
lehigh_ttd,hold_slack_ns,0.008986
lehigh_ttd,max_delays_ns,1
lehigh_ttd,period_ns,1
lehigh_ttd,power_mw,37.1364
lehigh_ttd,setup_slack_ns,0.126028
lehigh_ttd,synth_cells,13253
lehigh_ttd,timed_endpoints,25293
lehigh_ttd,wire_length_um,323012
