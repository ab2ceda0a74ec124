name,figure,value
almond_wcd,bench_cycles,12830
almond_wcd,bench_host_to_peer_latency_cycles,7
almond_wcd,bench_host_updates_per_kcycle,1000
almond_wcd,bench_host_updates_per_kcycle_near_round_trip_limit,1000
almond_wcd,bench_host_updates_per_kcycle_twice_round_trip_limit,546.4
almond_wcd,bench_partner_records_per_kcycle,858.9
almond_wcd,cell_area_um2,6509.91
almond_wcd,core_area_um2,287403
almond_wcd,die_area_um2,287403
almond_wcd,excepted_endpoints,792
almond_wcd,exceptions,7
almond_wcd,hold_slack_ns,0.002936
almond_wcd,max_delays_ns,1.176
almond_wcd,period_ns,1.176
almond_wcd,power_mw,276.685
almond_wcd,setup_slack_ns,0.030156
almond_wcd,synth_cells,32588
almond_wcd,timed_endpoints,37608
almond_wcd,wire_length_um,766088
wcd_slice,bench_cycles,12830
wcd_slice,bench_host_to_peer_latency_cycles,7
wcd_slice,bench_host_updates_per_kcycle,1000
wcd_slice,bench_host_updates_per_kcycle_near_round_trip_limit,1000
wcd_slice,bench_host_updates_per_kcycle_twice_round_trip_limit,546.4
wcd_slice,bench_partner_records_per_kcycle,858.9
wcd_slice,cell_area_um2,4430.88
wcd_slice,core_area_um2,19346
wcd_slice,die_area_um2,19656
wcd_slice,excepted_endpoints,0
wcd_slice,exceptions,1
wcd_slice,hold_slack_ns,0.011639
wcd_slice,period_ns,1.176
wcd_slice,power_mw,32.2419
wcd_slice,setup_slack_ns,0.07999
wcd_slice,synth_cells,23214
wcd_slice,timed_endpoints,26352
wcd_slice,wire_length_um,259425
