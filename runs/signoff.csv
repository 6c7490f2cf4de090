name,figure,value
jbe_chip,cell_area_um2,579726
jbe_chip,core_area_um2,1.37966e+06
jbe_chip,die_area_um2,4.3264e+06
jbe_chip,hold_slack_ns,-0.049564
jbe_chip,period_ns,7.299
jbe_chip,power_mw,74.4669
jbe_chip,setup_slack_ns,-8.74251
jbe_chip,synth_cells,28543
jbe_chip,wire_length_um,2.4526e+06
