name,figure,value
sbb,bench_idle_from_ns,1565
sbb,bench_idle_to_ns,21565
sbb,bench_lookup_latency_max,4
sbb,bench_lookups_per_kcycle,2000
sbb,bench_power_from_ns,4137
sbb,bench_power_to_ns,8137
sbb,cell_area_um2,6623.96
sbb,core_area_um2,30716.4
sbb,die_area_um2,32280.6
sbb,excepted_endpoints,8
sbb,exceptions,6
sbb,hold_slack_ns,0.006009
sbb,max_delays_ns,1
sbb,period_ns,1
sbb,power_mw,52.1572
sbb,setup_slack_ns,0.03072
sbb,synth_cells,37247
sbb,timed_endpoints,41400
sbb,wire_length_um,322409
sbb_1g25,bench_idle_from_ns,1252
sbb_1g25,bench_idle_to_ns,17252
sbb_1g25,bench_lookup_latency_max,4
sbb_1g25,bench_lookups_per_kcycle,2000
sbb_1g25,bench_power_from_ns,3309
sbb_1g25,bench_power_to_ns,6509
sbb_1g25,cell_area_um2,7631.3
sbb_1g25,core_area_um2,30716.4
sbb_1g25,die_area_um2,32280.6
sbb_1g25,excepted_endpoints,8
sbb_1g25,exceptions,6
sbb_1g25,hold_slack_ns,0.001461
sbb_1g25,max_delays_ns,0.8
sbb_1g25,period_ns,0.8
sbb_1g25,power_mw,66.2423
sbb_1g25,setup_slack_ns,0.00262
sbb_1g25,synth_cells,39727
sbb_1g25,timed_endpoints,41846
sbb_1g25,wire_length_um,408812
sbb_8gb,bench_idle_from_ns,1258
sbb_8gb,bench_idle_to_ns,17258
sbb_8gb,bench_lookup_latency_max,4
sbb_8gb,bench_lookups_per_kcycle,2000
sbb_8gb,bench_power_from_ns,3309
sbb_8gb,bench_power_to_ns,6509
sbb_8gb,cell_area_um2,9877.32
sbb_8gb,core_area_um2,50286.2
sbb_8gb,die_area_um2,52282.4
sbb_8gb,excepted_endpoints,8
sbb_8gb,exceptions,6
sbb_8gb,hold_slack_ns,0.003005
sbb_8gb,max_delays_ns,0.8
sbb_8gb,period_ns,0.8
sbb_8gb,power_mw,97.724
sbb_8gb,setup_slack_ns,0.002178
sbb_8gb,synth_cells,48571
sbb_8gb,timed_endpoints,53454
sbb_8gb,wire_length_um,876474
sbb_compact,bench_idle_from_ns,1252
sbb_compact,bench_idle_to_ns,17252
sbb_compact,bench_lookup_latency_max,4
sbb_compact,bench_lookups_per_kcycle,2000
sbb_compact,bench_power_from_ns,3309
sbb_compact,bench_power_to_ns,6509
sbb_compact,cell_area_um2,7634.15
sbb_compact,core_area_um2,25566.5
sbb_compact,die_area_um2,26994.9
sbb_compact,excepted_endpoints,8
sbb_compact,exceptions,6
sbb_compact,hold_slack_ns,0.001521
sbb_compact,max_delays_ns,0.8
sbb_compact,period_ns,0.8
sbb_compact,power_mw,66.2576
sbb_compact,setup_slack_ns,0.006388
sbb_compact,synth_cells,39727
sbb_compact,timed_endpoints,41846
sbb_compact,wire_length_um,426687
sbb_eco,bench_idle_from_ns,1565
sbb_eco,bench_idle_to_ns,21565
sbb_eco,bench_lookup_latency_max,4
sbb_eco,bench_lookups_per_kcycle,2000
sbb_eco,bench_power_from_ns,4137
sbb_eco,bench_power_to_ns,8137
sbb_eco,cell_area_um2,6623.96
sbb_eco,core_area_um2,30716.4
sbb_eco,die_area_um2,32280.6
sbb_eco,excepted_endpoints,8
sbb_eco,exceptions,6
sbb_eco,hold_slack_ns,0.005977
sbb_eco,max_delays_ns,1
sbb_eco,period_ns,1
sbb_eco,power_mw,52.1638
sbb_eco,setup_slack_ns,0.03072
sbb_eco,synth_cells,37243
sbb_eco,timed_endpoints,41408
sbb_eco,wire_length_um,324360
