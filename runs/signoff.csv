name,figure,value
barbacena,bench_photons_lost,0
barbacena,bench_photons_per_cycle,1
barbacena,bench_report_cycles,168
barbacena,cell_area_um2,605926
barbacena,core_area_um2,2.25657e+06
barbacena,die_area_um2,5.1876e+06
barbacena,excepted_endpoints,2232
barbacena,exceptions,18
barbacena,hold_slack_ns,-0.039882
barbacena,max_delays_ns,7.5
barbacena,period_ns,7.5
barbacena,power_mw,136.55
barbacena,setup_slack_ns,-1.42157
barbacena,synth_cells,27190
barbacena,timed_endpoints,43774
barbacena,wire_length_um,2.77716e+06
