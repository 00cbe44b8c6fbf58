name,figure,value
sfb,bench_cycles,13147
sfb,bench_if_samples_per_kcycle,1000
sfb,bench_output_end_ns,112121
sfb,bench_output_start_ns,98232
sfb,cell_area_um2,1.38879e+06
sfb,core_area_um2,6.06632e+06
sfb,die_area_um2,6.17311e+06
sfb,die_aspect_ratio,1.30014
sfb,excepted_endpoints,18331
sfb,exceptions,38
sfb,hold_slack_ns,0.122678
sfb,max_delays_ns,9
sfb,period_ns,9.042
sfb,power_mw,164.553
sfb,setup_slack_ns,0.397582
sfb,synth_cells,82879
sfb,timed_endpoints,152748
sfb,wire_length_um,6.55809e+06
sfb_eco1,bench_cycles,13147
sfb_eco1,bench_if_samples_per_kcycle,1000
sfb_eco1,bench_output_end_ns,112121
sfb_eco1,bench_output_start_ns,98232
sfb_eco1,cell_area_um2,1.39035e+06
sfb_eco1,core_area_um2,6.06632e+06
sfb_eco1,die_area_um2,6.17311e+06
sfb_eco1,die_aspect_ratio,1.30014
sfb_eco1,excepted_endpoints,18335
sfb_eco1,exceptions,38
sfb_eco1,hold_slack_ns,0.122823
sfb_eco1,max_delays_ns,9
sfb_eco1,period_ns,9.042
sfb_eco1,power_mw,164.617
sfb_eco1,setup_slack_ns,0.156154
sfb_eco1,synth_cells,83461
sfb_eco1,timed_endpoints,152772
sfb_eco1,wire_length_um,6.58676e+06
