name,figure,value
jbe_chip,bench_cycles,48955
jbe_chip,bench_pixels_per_kcycle,1999
jbe_chip,bench_virus_end_ns,353529
jbe_chip,bench_virus_start_ns,2267
jbe_chip,cell_area_um2,567570
jbe_chip,core_area_um2,1.36238e+06
jbe_chip,die_area_um2,4.3264e+06
jbe_chip,excepted_endpoints,9315
jbe_chip,exceptions,24
jbe_chip,hold_slack_ns,0.063246
jbe_chip,max_delays_ns,7.299
jbe_chip,period_ns,7.299
jbe_chip,power_mw,54.8583
jbe_chip,setup_slack_ns,0.201872
jbe_chip,synth_cells,26798
jbe_chip,timed_endpoints,41854
jbe_chip,wire_length_um,1.65777e+06
jbe_chip_eco,bench_cycles,48955
jbe_chip_eco,bench_pixels_per_kcycle,1999
jbe_chip_eco,bench_virus_end_ns,353529
jbe_chip_eco,bench_virus_start_ns,2267
jbe_chip_eco,cell_area_um2,567869
jbe_chip_eco,core_area_um2,1.36238e+06
jbe_chip_eco,die_area_um2,4.3264e+06
jbe_chip_eco,excepted_endpoints,9319
jbe_chip_eco,exceptions,24
jbe_chip_eco,hold_slack_ns,0.066585
jbe_chip_eco,max_delays_ns,7.299
jbe_chip_eco,period_ns,7.299
jbe_chip_eco,power_mw,54.8843
jbe_chip_eco,setup_slack_ns,0.201872
jbe_chip_eco,synth_cells,26822
jbe_chip_eco,timed_endpoints,41872
jbe_chip_eco,wire_length_um,1.6624e+06
jbe_chip_v2,bench_cycles,48955
jbe_chip_v2,bench_pixels_per_kcycle,1999
jbe_chip_v2,bench_virus_end_ns,353529
jbe_chip_v2,bench_virus_start_ns,2267
jbe_chip_v2,cell_area_um2,583834
jbe_chip_v2,core_area_um2,1.36238e+06
jbe_chip_v2,die_area_um2,4.3264e+06
jbe_chip_v2,excepted_endpoints,9337
jbe_chip_v2,exceptions,24
jbe_chip_v2,hold_slack_ns,0.078872
jbe_chip_v2,max_delays_ns,7.299
jbe_chip_v2,period_ns,7.299
jbe_chip_v2,power_mw,56.7929
jbe_chip_v2,setup_slack_ns,0.192762
jbe_chip_v2,synth_cells,26822
jbe_chip_v2,timed_endpoints,41887
jbe_chip_v2,wire_length_um,1.66145e+06
jbe_chip_v21,bench_cycles,48955
jbe_chip_v21,bench_pixels_per_kcycle,1999
jbe_chip_v21,bench_virus_end_ns,353529
jbe_chip_v21,bench_virus_start_ns,2267
jbe_chip_v21,cell_area_um2,583834
jbe_chip_v21,core_area_um2,1.36238e+06
jbe_chip_v21,die_area_um2,4.3264e+06
jbe_chip_v21,excepted_endpoints,9341
jbe_chip_v21,exceptions,24
jbe_chip_v21,hold_slack_ns,0.079005
jbe_chip_v21,max_delays_ns,7.299
jbe_chip_v21,period_ns,7.299
jbe_chip_v21,power_mw,56.7995
jbe_chip_v21,setup_slack_ns,0.192762
jbe_chip_v21,synth_cells,26799
jbe_chip_v21,timed_endpoints,41905
jbe_chip_v21,wire_length_um,1.66984e+06
jbe_chip_v22,bench_bist_done_cycles,5015
jbe_chip_v22,bench_bist_window_accepted,40
jbe_chip_v22,bench_bist_window_refused,25
jbe_chip_v22,bench_cycles,48950
jbe_chip_v22,bench_page_c_transfers_behind_start,7
jbe_chip_v22,bench_pixels_per_kcycle,1999
jbe_chip_v22,bench_virus_end_ns,353489
jbe_chip_v22,bench_virus_start_ns,2267
jbe_chip_v22,cell_area_um2,580799
jbe_chip_v22,core_area_um2,1.36238e+06
jbe_chip_v22,die_area_um2,4.3264e+06
jbe_chip_v22,excepted_endpoints,9314
jbe_chip_v22,exceptions,24
jbe_chip_v22,hold_slack_ns,0.082318
jbe_chip_v22,max_delays_ns,7.299
jbe_chip_v22,period_ns,7.299
jbe_chip_v22,power_mw,56.5986
jbe_chip_v22,setup_slack_ns,0.187329
jbe_chip_v22,synth_cells,26893
jbe_chip_v22,timed_endpoints,42024
jbe_chip_v22,wire_length_um,1.67518e+06
