file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,8027340,c83cd7d1f34f3410ba0d4a1cf70b8a16973607f53ba5c9d13e08ad04f031af9b,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.spef,spef,present,36603338,0059ed8be2c0ea8d94aacf3c044e08199be486341470835ef436c2c743f2ee2b,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.slow.spef,spef_slow,present,36603341,8a5afa98f0be679abf77214a97271c2b22845a967aa77245702c7cdd999f7432,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.fast.spef,spef_fast,present,36603341,f60f743d75730092b674763a1605c42142299e496626db5a267f1650c0c0df3a,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17470,9c309a336a299c0a026c3423dcdbd069b865aeaa804ede4b273b973837f67ee6,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17456,06ead7f67938d323b7af8aafb3eca72c26619463c40bb45f59134b7877de3f03,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17459,79ca65e22d665fcd03ff5fcccaab26c14efe7be82dd29f9856c2c3cd1486c128,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.pins.csv,pin_list,present,5257,b2749cb30020202b7c50e19c08fcf8b679e97e7b436453598769c1994ee52e6b,hand-off,rel5p,v1.0-7-gfca2f1d-dirty
jbe_chip.gds,gds,present,96801624,3bea1351db0e5b28a6dad72ed0c02cf51b1eee924746b9a97ec20f9f5c095462,jbe_chip.gds,rel5p,"c3e4d3e, final at fca2f1d"
jbe_chip.v,netlist,present,4810508,4faa51942e0ef2a9547df273fc47c9140eb0412474b34c14953838f689b3dbe0,final.v,rel5p,"c3e4d3e, final at fca2f1d"
jbe_chip.def,def,present,39605974,93bf15b7ac01c69794494673f981a46b99db9087b23e830fcf83ba698c2f7f6f,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel5p,"c3e4d3e, final at fca2f1d"
ir/ir_vdd_jbe_chip.png,ir_map_vdd,present,324521,5c0875836a2fa4cc669d2e5d5aa96a4c00a120bf847f751ebafbe7a30d5a4dc7,ir/ir_vdd_jbe_chip.png,rel5p,"c3e4d3e, final at fca2f1d"
ir/ir_vss_jbe_chip.png,ir_map_vss,present,303778,a0764a74aea6654d9bb70404452778bf41ec2b0afc93c77ae712b4bef7086f45,ir/ir_vss_jbe_chip.png,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/build_timed.log,scan_shift_log,present,32514,a5a77b3bacdc3d819e23269a07c59c4619934e6cf7d18dce6a5b568d000f22e4,scan_shift/build_timed.log,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/fast.log,scan_shift_log,present,1699,df142245f30014d78b781b98349f9542a76dff12aac0551df94df8fa2dfeca78,scan_shift/fast.log,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/predict.log,scan_shift_log,present,829,457086157c7fc2c0787e87fd3666bc43be104a6a2424cd944b60d77325638cc3,scan_shift/predict.log,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/prepare.log,scan_shift_log,present,688,ac77b3907896663a3c984a2100079ea1e64f454cfa38b3bb070c4a7b9cd63de0,scan_shift/prepare.log,rel5p,"c3e4d3e, final at fca2f1d"
scan_shift/slow.log,scan_shift_log,present,1699,cde689d5e546f050f529b85adf3fb20fc1d8ef930835c31b81e4125fef2b1f14,scan_shift/slow.log,rel5p,"c3e4d3e, final at fca2f1d"
bist_sim/build.log,bist_log,present,369929,07af995f43e2bcacdf3bc7d9db7233e64f05873736f400e19dd7fd84377bd877,bist_sim/build.log,rel5p,"c3e4d3e, final at fca2f1d"
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel5p,"c3e4d3e, final at fca2f1d"
bist_sim/test_bist.log,bist_log,present,884,5cdc53d4ac3fba557087ec2e3311a6997b59111adf55bda2134280c8aa72c352,bist_sim/test_bist.log,rel5p,"c3e4d3e, final at fca2f1d"
bist_sim/test_bist_faults.log,bist_log,present,1451,58915a5888074f07bece31e93255599dfaed4291c556d75e5b1ad62486dcb632,bist_sim/test_bist_faults.log,rel5p,"c3e4d3e, final at fca2f1d"
