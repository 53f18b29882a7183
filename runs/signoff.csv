name,figure,value
aosta_tle,bench_cycles,658669
aosta_tle,bench_report_latency_cycles,869
aosta_tle,bench_report_latency_slow_cycles,855
aosta_tle,bench_report_latency_sustained_cycles,869
aosta_tle,bench_samples_per_cycle,1
aosta_tle,bench_sustained_end_ns,1.39076e+06
aosta_tle,cell_area_um2,396791
aosta_tle,core_area_um2,5.99876e+06
aosta_tle,die_area_um2,6.10895e+06
aosta_tle,hold_slack_ns,0.009423
aosta_tle,period_ns,12.207
aosta_tle,power_mw,77.8578
aosta_tle,setup_slack_ns,0
aosta_tle,synth_cells,25073
aosta_tle,wire_length_um,2.72031e+06
aosta_tle_eco,bench_cycles,116308
aosta_tle_eco,bench_report_latency_cycles,869
aosta_tle_eco,bench_samples_per_cycle,1
aosta_tle_eco,cell_area_um2,398953
aosta_tle_eco,core_area_um2,5.99876e+06
aosta_tle_eco,die_area_um2,6.10895e+06
aosta_tle_eco,excepted_endpoints,9903
aosta_tle_eco,exceptions,20
aosta_tle_eco,hold_slack_ns,0.114475
aosta_tle_eco,max_delays_ns,78.207
aosta_tle_eco,period_ns,12.207
aosta_tle_eco,power_mw,93.517
aosta_tle_eco,setup_slack_ns,0
aosta_tle_eco,synth_cells,24916
aosta_tle_eco,timed_endpoints,32127
aosta_tle_eco,wire_length_um,2.68196e+06
