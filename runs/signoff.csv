name,figure,value
lehigh_ttd,bench_key_mpps_accepted,595
lehigh_ttd,bench_key_mpps_accepted_moving,595
lehigh_ttd,bench_key_mpps_offered,595
lehigh_ttd,bench_key_mpps_offered_moving,595
lehigh_ttd,bench_key_offered_permille,584
lehigh_ttd,bench_latency_cycles,4
lehigh_ttd,bench_lookup_mps,1000
lehigh_ttd,bench_lookup_mps_moving,908
lehigh_ttd,cell_area_um2,3445.46
lehigh_ttd,core_area_um2,48658.5
lehigh_ttd,die_area_um2,50700.6
lehigh_ttd,excepted_endpoints,1208
lehigh_ttd,exceptions,22
lehigh_ttd,hold_slack_ns,0.008035
lehigh_ttd,max_delays_ns,1
lehigh_ttd,period_ns,1
lehigh_ttd,power_mw,37.6546
lehigh_ttd,setup_slack_ns,0.213149
lehigh_ttd,synth_cells,13417
lehigh_ttd,timed_endpoints,25993
lehigh_ttd,wire_length_um,336217
lehigh_ttd_1g2,bench_key_mpps_accepted,595
lehigh_ttd_1g2,bench_key_mpps_accepted_moving,597
lehigh_ttd_1g2,bench_key_mpps_offered,595
lehigh_ttd_1g2,bench_key_mpps_offered_moving,597
lehigh_ttd_1g2,bench_key_offered_permille,487
lehigh_ttd_1g2,bench_latency_cycles,4
lehigh_ttd_1g2,bench_lookup_mps,1200
lehigh_ttd_1g2,bench_lookup_mps_moving,1091
lehigh_ttd_1g2,cell_area_um2,3445.46
lehigh_ttd_1g2,core_area_um2,48658.5
lehigh_ttd_1g2,die_area_um2,50700.6
lehigh_ttd_1g2,excepted_endpoints,1208
lehigh_ttd_1g2,exceptions,22
lehigh_ttd_1g2,hold_slack_ns,0.008035
lehigh_ttd_1g2,max_delays_ns,1
lehigh_ttd_1g2,period_ns,0.833
lehigh_ttd_1g2,power_mw,38.2392
lehigh_ttd_1g2,setup_slack_ns,0.046149
lehigh_ttd_1g2,synth_cells,13417
lehigh_ttd_1g2,timed_endpoints,25993
lehigh_ttd_1g2,wire_length_um,336217
lehigh_ttd_eco2,bench_key_mpps_accepted,595
lehigh_ttd_eco2,bench_key_mpps_accepted_moving,595
lehigh_ttd_eco2,bench_key_mpps_offered,595
lehigh_ttd_eco2,bench_key_mpps_offered_moving,595
lehigh_ttd_eco2,bench_key_offered_permille,584
lehigh_ttd_eco2,bench_latency_cycles,4
lehigh_ttd_eco2,bench_lookup_mps,1000
lehigh_ttd_eco2,bench_lookup_mps_moving,908
lehigh_ttd_eco2,cell_area_um2,3445.46
lehigh_ttd_eco2,core_area_um2,48658.5
lehigh_ttd_eco2,die_area_um2,50700.6
lehigh_ttd_eco2,excepted_endpoints,1224
lehigh_ttd_eco2,exceptions,24
lehigh_ttd_eco2,hold_slack_ns,0.007997
lehigh_ttd_eco2,max_delays_ns,1.8
lehigh_ttd_eco2,period_ns,1
lehigh_ttd_eco2,power_mw,37.657
lehigh_ttd_eco2,setup_slack_ns,0.213132
lehigh_ttd_eco2,synth_cells,13441
lehigh_ttd_eco2,timed_endpoints,26017
lehigh_ttd_eco2,wire_length_um,337083
lehigh_ttd_eco2_1g2,bench_key_mpps_accepted,595
lehigh_ttd_eco2_1g2,bench_key_mpps_accepted_moving,597
lehigh_ttd_eco2_1g2,bench_key_mpps_offered,595
lehigh_ttd_eco2_1g2,bench_key_mpps_offered_moving,597
lehigh_ttd_eco2_1g2,bench_key_offered_permille,487
lehigh_ttd_eco2_1g2,bench_latency_cycles,4
lehigh_ttd_eco2_1g2,bench_lookup_mps,1200
lehigh_ttd_eco2_1g2,bench_lookup_mps_moving,1091
lehigh_ttd_eco2_1g2,cell_area_um2,3445.46
lehigh_ttd_eco2_1g2,core_area_um2,48658.5
lehigh_ttd_eco2_1g2,die_area_um2,50700.6
lehigh_ttd_eco2_1g2,excepted_endpoints,1224
lehigh_ttd_eco2_1g2,exceptions,24
lehigh_ttd_eco2_1g2,hold_slack_ns,0.007997
lehigh_ttd_eco2_1g2,max_delays_ns,1.8
lehigh_ttd_eco2_1g2,period_ns,0.833
lehigh_ttd_eco2_1g2,power_mw,38.2419
lehigh_ttd_eco2_1g2,setup_slack_ns,0.046132
lehigh_ttd_eco2_1g2,synth_cells,13441
lehigh_ttd_eco2_1g2,timed_endpoints,26017
lehigh_ttd_eco2_1g2,wire_length_um,337083
lehigh_ttd_eco3,bench_key_mpps_accepted,595
lehigh_ttd_eco3,bench_key_mpps_accepted_moving,595
lehigh_ttd_eco3,bench_key_mpps_offered,595
lehigh_ttd_eco3,bench_key_mpps_offered_moving,595
lehigh_ttd_eco3,bench_key_offered_permille,584
lehigh_ttd_eco3,bench_latency_cycles,4
lehigh_ttd_eco3,bench_lookup_mps,1000
lehigh_ttd_eco3,bench_lookup_mps_moving,908
lehigh_ttd_eco3,cell_area_um2,3445.46
lehigh_ttd_eco3,core_area_um2,48658.5
lehigh_ttd_eco3,die_area_um2,50700.6
lehigh_ttd_eco3,excepted_endpoints,1224
lehigh_ttd_eco3,exceptions,24
lehigh_ttd_eco3,hold_slack_ns,0.008006
lehigh_ttd_eco3,max_delays_ns,1.8
lehigh_ttd_eco3,period_ns,1
lehigh_ttd_eco3,power_mw,37.657
lehigh_ttd_eco3,setup_slack_ns,0.213326
lehigh_ttd_eco3,synth_cells,13446
lehigh_ttd_eco3,timed_endpoints,26017
lehigh_ttd_eco3,wire_length_um,337102
lehigh_ttd_eco3_1g2,bench_key_mpps_accepted,595
lehigh_ttd_eco3_1g2,bench_key_mpps_accepted_moving,597
lehigh_ttd_eco3_1g2,bench_key_mpps_offered,595
lehigh_ttd_eco3_1g2,bench_key_mpps_offered_moving,597
lehigh_ttd_eco3_1g2,bench_key_offered_permille,487
lehigh_ttd_eco3_1g2,bench_latency_cycles,4
lehigh_ttd_eco3_1g2,bench_lookup_mps,1200
lehigh_ttd_eco3_1g2,bench_lookup_mps_moving,1091
lehigh_ttd_eco3_1g2,cell_area_um2,3445.46
lehigh_ttd_eco3_1g2,core_area_um2,48658.5
lehigh_ttd_eco3_1g2,die_area_um2,50700.6
lehigh_ttd_eco3_1g2,excepted_endpoints,1224
lehigh_ttd_eco3_1g2,exceptions,24
lehigh_ttd_eco3_1g2,hold_slack_ns,0.008006
lehigh_ttd_eco3_1g2,max_delays_ns,1.8
lehigh_ttd_eco3_1g2,period_ns,0.833
lehigh_ttd_eco3_1g2,power_mw,38.2419
lehigh_ttd_eco3_1g2,setup_slack_ns,0.046326
lehigh_ttd_eco3_1g2,synth_cells,13446
lehigh_ttd_eco3_1g2,timed_endpoints,26017
lehigh_ttd_eco3_1g2,wire_length_um,337102
