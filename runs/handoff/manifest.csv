file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7918597,9397a02cb3469c278d0689a091762041428f449f3d62b788eb21fb94a5149623,hand-off,rel7,7fa53da-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel7,7fa53da-dirty
jbe_chip.spef,spef,present,35965090,7efed0fda26c95ecfbee0204ace33e7a7f03543f43aa6f7b0a70ca7113ee9f03,hand-off,rel7,7fa53da-dirty
jbe_chip.slow.spef,spef_slow,present,35965093,5f0c84574decc03da5267901387a65110c100905ebc9e82bf418337cbd02c019,hand-off,rel7,7fa53da-dirty
jbe_chip.fast.spef,spef_fast,present,35965093,a507a4c2d6852de3a067fd0fb05f930476f245cec9d7891f9f6cb9988ca4fca9,hand-off,rel7,7fa53da-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel7,7fa53da-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel7,7fa53da-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel7,7fa53da-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17468,fcc509696c9a895a347533170d223edd58257fb6e28bf481b80a3374c2a4a5cc,hand-off,rel7,7fa53da-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17455,7379ca937c9c6b29e275f671dd2c2eadb9014375673085054b09dff8e95c4025,hand-off,rel7,7fa53da-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17456,f41f47b81d53101a849e4329036fca46bb9b2abae8606b2c337ea50062fe3264,hand-off,rel7,7fa53da-dirty
jbe_chip.pins.csv,pin_list,present,5257,b2749cb30020202b7c50e19c08fcf8b679e97e7b436453598769c1994ee52e6b,hand-off,rel7,7fa53da-dirty
jbe_chip.gds,gds,present,96223524,e85ed1edddc37e81f7d5b70dae10751f678b2bbd652b9dd9a45ee11c80a7a111,jbe_chip.gds,rel7,f2736c4 7fa53da
jbe_chip.v,netlist,present,4690315,64a7dfd1f88f6539ea6da1be459057f0180dd54f896baf8d15ea3b54001da617,final.v,rel7,f2736c4 7fa53da
jbe_chip.def,def,present,38988118,cc112d585254b8847a66aa178dce99d48dffb30347bf7fd507a1c443c04adefb,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel7,f2736c4 7fa53da
ir/ir_vdd_jbe_chip.png,ir_map_vdd,present,327907,8aa5003aea36ab2ae3cd99bfa79d3685ab55d7e3323310a8e745b86a68abd096,ir/ir_vdd_jbe_chip.png,rel7,f2736c4 7fa53da
ir/ir_vdd_rel7.png,ir_map_vdd,present,327603,50a32a23b2da539bf822370b4f3883ffad0fec62ff5923e2a4cd556cf2b63318,ir/ir_vdd_rel7.png,rel7,f2736c4 7fa53da
ir/ir_vss_jbe_chip.png,ir_map_vss,present,298072,a7eb6add595a29a4732b565c4996db443c4fc5df0de1874aa0a1d239fa80e10a,ir/ir_vss_jbe_chip.png,rel7,f2736c4 7fa53da
ir/ir_vss_rel7.png,ir_map_vss,present,297808,fd084c76f34a449487dc5f7f21ccb28bd51127784812ade638fffcd510819180,ir/ir_vss_rel7.png,rel7,f2736c4 7fa53da
scan_shift/build_timed.log,scan_shift_log,present,32514,a5a77b3bacdc3d819e23269a07c59c4619934e6cf7d18dce6a5b568d000f22e4,scan_shift/build_timed.log,rel7,f2736c4 7fa53da
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel7,f2736c4 7fa53da
scan_shift/fast.log,scan_shift_log,present,1699,e20c6d219593bf941ea8f1e928ef253bc81d770aa320d86d158d798479b8438b,scan_shift/fast.log,rel7,f2736c4 7fa53da
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel7,f2736c4 7fa53da
scan_shift/predict.log,scan_shift_log,present,829,457086157c7fc2c0787e87fd3666bc43be104a6a2424cd944b60d77325638cc3,scan_shift/predict.log,rel7,f2736c4 7fa53da
scan_shift/prepare.log,scan_shift_log,present,688,ccb023b93d2e4d5945b181075a900f247111e9c5647623e855ab74fa939505c2,scan_shift/prepare.log,rel7,f2736c4 7fa53da
scan_shift/slow.log,scan_shift_log,present,1699,0c8e64a38ec40653471681db6298627726c6e845883173a2118f68ef074fa004,scan_shift/slow.log,rel7,f2736c4 7fa53da
bist_sim/build.log,bist_log,present,385900,dd1ac2e81611da05682c11c266cbc658c54e61a8c60d9755c1db0069d1e2aad5,bist_sim/build.log,rel7,f2736c4 7fa53da
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel7,f2736c4 7fa53da
bist_sim/test_bist.log,bist_log,present,886,ce7da5b97a1c7695eb55e6947555bb2d6db24b0969259fbc27e829af9d551a9d,bist_sim/test_bist.log,rel7,f2736c4 7fa53da
bist_sim/test_bist_faults.log,bist_log,present,1451,6e9db11ed54932426a453b59ba5eb724e673c1c1ab59d0db9b37a794973ade0e,bist_sim/test_bist_faults.log,rel7,f2736c4 7fa53da
