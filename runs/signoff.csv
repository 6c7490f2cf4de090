name,figure,value
jbe_chip,bench_cycles,48948
jbe_chip,bench_pixels_per_kcycle,1999
jbe_chip,bench_virus_end_ns,353479
jbe_chip,bench_virus_start_ns,2267
jbe_chip,cell_area_um2,583480
jbe_chip,core_area_um2,1.37966e+06
jbe_chip,die_area_um2,4.3264e+06
jbe_chip,excepted_endpoints,9417
jbe_chip,exceptions,22
jbe_chip,hold_slack_ns,-0.168666
jbe_chip,max_delays_ns,7.299
jbe_chip,period_ns,7.299
jbe_chip,power_mw,74.5145
jbe_chip,setup_slack_ns,-5.9619
jbe_chip,synth_cells,28543
jbe_chip,timed_endpoints,41804
jbe_chip,wire_length_um,2.5255e+06
