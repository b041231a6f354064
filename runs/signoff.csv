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
barbacena_150,cell_area_um2,684105
barbacena_150,core_area_um2,2.33064e+06
barbacena_150,die_area_um2,5.21904e+06
barbacena_150,excepted_endpoints,596
barbacena_150,exceptions,18
barbacena_150,hold_slack_ns,0.077781
barbacena_150,max_delays_ns,6.666
barbacena_150,period_ns,6.666
barbacena_150,setup_slack_ns,0.286622
barbacena_150,synth_cells,30789
barbacena_150,timed_endpoints,45691
barbacena_150,wire_length_um,2.71153e+06
barbacena_150_at_133,bench_photons_lost,0
barbacena_150_at_133,bench_photons_per_cycle,1
barbacena_150_at_133,bench_report_cycles,168
barbacena_150_at_133,cell_area_um2,684105
barbacena_150_at_133,core_area_um2,2.33064e+06
barbacena_150_at_133,die_area_um2,5.21904e+06
barbacena_150_at_133,excepted_endpoints,596
barbacena_150_at_133,exceptions,18
barbacena_150_at_133,hold_slack_ns,0.077781
barbacena_150_at_133,max_delays_ns,7.5
barbacena_150_at_133,period_ns,7.5
barbacena_150_at_133,power_mw,140.362
barbacena_150_at_133,setup_slack_ns,1.12062
barbacena_150_at_133,synth_cells,30789
barbacena_150_at_133,timed_endpoints,45691
barbacena_150_at_133,wire_length_um,2.71153e+06
barbacena_fifo_irq,bench_photons_lost,0
barbacena_fifo_irq,bench_photons_per_cycle,1
barbacena_fifo_irq,bench_report_cycles,168
barbacena_fifo_irq,cell_area_um2,679627
barbacena_fifo_irq,core_area_um2,2.32974e+06
barbacena_fifo_irq,die_area_um2,5.21904e+06
barbacena_fifo_irq,excepted_endpoints,588
barbacena_fifo_irq,exceptions,18
barbacena_fifo_irq,hold_slack_ns,0.063872
barbacena_fifo_irq,max_delays_ns,7.5
barbacena_fifo_irq,period_ns,7.5
barbacena_fifo_irq,power_mw,140.006
barbacena_fifo_irq,setup_slack_ns,0.390425
barbacena_fifo_irq,synth_cells,30789
barbacena_fifo_irq,timed_endpoints,45688
barbacena_fifo_irq,wire_length_um,2.7421e+06
barbacena_rev_b,bench_photons_lost,0
barbacena_rev_b,bench_photons_per_cycle,1
barbacena_rev_b,bench_report_cycles,168
barbacena_rev_b,cell_area_um2,679627
barbacena_rev_b,core_area_um2,2.32974e+06
barbacena_rev_b,die_area_um2,5.21904e+06
barbacena_rev_b,excepted_endpoints,588
barbacena_rev_b,exceptions,18
barbacena_rev_b,hold_slack_ns,0.063967
barbacena_rev_b,max_delays_ns,7.5
barbacena_rev_b,period_ns,7.5
barbacena_rev_b,power_mw,139.984
barbacena_rev_b,setup_slack_ns,0.391574
barbacena_rev_b,synth_cells,30786
barbacena_rev_b,timed_endpoints,45661
barbacena_rev_b,wire_length_um,2.73616e+06
barbacena_tmr_irq,bench_photons_lost,0
barbacena_tmr_irq,bench_photons_per_cycle,1
barbacena_tmr_irq,bench_report_cycles,168
barbacena_tmr_irq,cell_area_um2,654850
barbacena_tmr_irq,core_area_um2,2.33064e+06
barbacena_tmr_irq,die_area_um2,5.21904e+06
barbacena_tmr_irq,excepted_endpoints,588
barbacena_tmr_irq,exceptions,18
barbacena_tmr_irq,hold_slack_ns,0.028879
barbacena_tmr_irq,max_delays_ns,7.5
barbacena_tmr_irq,period_ns,7.5
barbacena_tmr_irq,power_mw,140.26
barbacena_tmr_irq,setup_slack_ns,0.103289
barbacena_tmr_irq,synth_cells,30786
barbacena_tmr_irq,timed_endpoints,45659
barbacena_tmr_irq,wire_length_um,2.6924e+06
