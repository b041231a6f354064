name,figure,value
barbacena,bench_photons_lost,0
barbacena,bench_photons_per_cycle,1
barbacena,bench_report_cycles,168
barbacena,cell_area_um2,654352
barbacena,core_area_um2,2.33064e+06
barbacena,die_area_um2,5.21904e+06
barbacena,excepted_endpoints,588
barbacena,exceptions,18
barbacena,hold_slack_ns,0.029679
barbacena,max_delays_ns,7.5
barbacena,period_ns,7.5
barbacena,power_mw,140.217
barbacena,setup_slack_ns,0.584691
barbacena,synth_cells,30911
barbacena,timed_endpoints,45632
barbacena,wire_length_um,2.66326e+06
