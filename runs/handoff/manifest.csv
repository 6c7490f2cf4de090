file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7996677,fb2560f2b4b86f1b2bd707dff92470b54f2c009548005c34866932d378ef6343,hand-off,rel17,0151b1d
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel17,0151b1d
jbe_chip.spef,spef,present,35915610,50f3088ec8f7cb0f56f6ccae2d7fd79f90426ccd61f7d9f1f40aedf6618d4c78,hand-off,rel17,0151b1d
jbe_chip.slow.spef,spef_slow,present,35915613,866412c003939daf463b660b42c290c9303eaf942666c3c37a94e84948b99d62,hand-off,rel17,0151b1d
jbe_chip.fast.spef,spef_fast,present,35915613,003e005bc46e0f00fb740605599673b9c52e4865e8e57ac6db23e94a64571477,hand-off,rel17,0151b1d
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel17,0151b1d
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel17,0151b1d
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel17,0151b1d
jbe_chip.slow_1p08V_125C.lib,liberty,present,17951,a6aef3b4716ed78400104cd7c33568594adb4835242e458999f8a1824737fd52,hand-off,rel17,0151b1d
jbe_chip.typ_1p20V_25C.lib,liberty,present,17938,11fe2108dd37dc6128236fa8e9caf7f811a1171335a486956e5043afd3a25b5f,hand-off,rel17,0151b1d
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17941,f25369255a47e17ec7f7eb329561ad3924d4b2589b1e04ec154675a8af617575,hand-off,rel17,0151b1d
jbe_chip.pins.csv,pin_list,present,5257,33774dadecae0ca36d9f20a5632a1f4b5d9326adcdc62e6d0e5ae61c07ec9b8d,hand-off,rel17,0151b1d
jbe_chip.spares.csv,spare_list,present,96392,a662e210f7387af0fc62ae3de75995715b67f98439f548c955039c4002933535,hand-off,rel17,0151b1d
jbe_chip.gds,gds,present,96616652,6ade61827e87abe6b2a0782e5fe2112229dd900244b39d0c933ef12e6c45ea90,jbe_chip.gds,rel17,0151b1d
jbe_chip.v,netlist,present,4807328,78b0b2c342cca94d6614c67d5dd3f34433817fc1ffaaeb4704f87cbbdb35cfe8,final.v,rel17,0151b1d
jbe_chip.def,def,present,39156738,ab3a26daab471c1834e665c60df92bc77558df05d543efbec0457e5951ff2211,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel17,0151b1d
ir/ir_vdd_jbe_chip_v21.png,ir_map_vdd,present,373032,93f72b7e08431066125112df65c6db55e43c4c999f11f6c37583242d7a0c72ab,ir/ir_vdd_jbe_chip_v21.png,rel17,0151b1d
ir/ir_vss_jbe_chip_v21.png,ir_map_vss,present,292622,453fe5f55a7272f766598af7cd7118da210b2d2325d1fdd070303850a20a9a0c,ir/ir_vss_jbe_chip_v21.png,rel17,0151b1d
scan_shift/build_timed.log,scan_shift_log,present,32946,bb4917a59d21d8aeb92e478dad657d9eaf8cf7ee5a63c539fd756d518b423dce,scan_shift/build_timed.log,rel17,0151b1d
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel17,0151b1d
scan_shift/fast.log,scan_shift_log,present,1700,13b4400c80142a5375f608d5ee3079197be96514c6dc57dce0c8d46d0638f018,scan_shift/fast.log,rel17,0151b1d
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel17,0151b1d
scan_shift/predict.log,scan_shift_log,present,830,2f11f611294798e682a56616e4237e51861d7b2370d67d6f85241a8c5fb6022e,scan_shift/predict.log,rel17,0151b1d
scan_shift/prepare.log,scan_shift_log,present,736,433bad5418f766d6a8570ab3f135e17cdf6028a5f0368c5d13eb2a2bab289316,scan_shift/prepare.log,rel17,0151b1d
scan_shift/slow.log,scan_shift_log,present,1700,5aca4fe09497b04f02387270e81beb6d4d731007dbff7ca8ff9b4bd76ad8df43,scan_shift/slow.log,rel17,0151b1d
bist_sim/build.log,bist_log,present,634244,18f79ee4f6d604b70c17c4f585bfb0be6f512df7728c10b6ea6ec61691d97f0c,bist_sim/build.log,rel17,0151b1d
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel17,0151b1d
bist_sim/test_bist.log,bist_log,present,884,fe25995c71216a2535d93f6f26e9f1e28dfb0f4bd21931cc9618eae86b504142,bist_sim/test_bist.log,rel17,0151b1d
bist_sim/test_bist_faults.log,bist_log,present,1451,7954cb6a79e71773b7daad720972a19a4f4c4a40ae7b81f9060146b2b0836dc2,bist_sim/test_bist_faults.log,rel17,0151b1d
