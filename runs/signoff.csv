name,figure,value
sbb,bench_idle_from_ns,1565
sbb,bench_idle_to_ns,21565
sbb,bench_lookup_latency_max,4
sbb,bench_lookups_per_kcycle,2000
sbb,bench_power_from_ns,4137
sbb,bench_power_to_ns,8137
sbb,cell_area_um2,6562.81
sbb,core_area_um2,30716.4
sbb,die_area_um2,32280.6
sbb,excepted_endpoints,8
sbb,exceptions,6
sbb,hold_slack_ns,0.008502
sbb,max_delays_ns,1
sbb,period_ns,1
sbb,power_mw,51.971
sbb,setup_slack_ns,0.083628
sbb,synth_cells,37247
sbb,timed_endpoints,41248
sbb,wire_length_um,319344
