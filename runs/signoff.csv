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
