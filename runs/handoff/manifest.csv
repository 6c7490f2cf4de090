file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,8027340,c83cd7d1f34f3410ba0d4a1cf70b8a16973607f53ba5c9d13e08ad04f031af9b,hand-off,rel6,v1.0
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel6,v1.0
jbe_chip.spef,spef,present,36603338,59a97163a016c56c1a4d4905c583a3473bae9f5490684fb4b576e30148fc2dc2,hand-off,rel6,v1.0
jbe_chip.slow.spef,spef_slow,present,36603341,6173ebb0a584d0a1840d9045f7df11fc52908e2de1fb359825cb45fd75a9d539,hand-off,rel6,v1.0
jbe_chip.fast.spef,spef_fast,present,36603341,6e7b1a454b1b21cc11a68eac1de4fe59dc7eb68eb3e7a3c873ecd7a0ffeca16a,hand-off,rel6,v1.0
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel6,v1.0
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel6,v1.0
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel6,v1.0
jbe_chip.slow_1p08V_125C.lib,liberty,present,17470,9c309a336a299c0a026c3423dcdbd069b865aeaa804ede4b273b973837f67ee6,hand-off,rel6,v1.0
jbe_chip.typ_1p20V_25C.lib,liberty,present,17456,06ead7f67938d323b7af8aafb3eca72c26619463c40bb45f59134b7877de3f03,hand-off,rel6,v1.0
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17459,79ca65e22d665fcd03ff5fcccaab26c14efe7be82dd29f9856c2c3cd1486c128,hand-off,rel6,v1.0
jbe_chip.pins.csv,pin_list,present,5257,b2749cb30020202b7c50e19c08fcf8b679e97e7b436453598769c1994ee52e6b,hand-off,rel6,v1.0
jbe_chip.gds,gds,present,96801624,6b09b56e4a961ff9e29aa528844fdfd5dfdc71b908fa37313a77624ebabb4e7b,jbe_chip.gds,rel6,36c19a4
jbe_chip.v,netlist,present,4810508,4faa51942e0ef2a9547df273fc47c9140eb0412474b34c14953838f689b3dbe0,final.v,rel6,36c19a4
jbe_chip.def,def,present,39605974,93bf15b7ac01c69794494673f981a46b99db9087b23e830fcf83ba698c2f7f6f,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel6,36c19a4
ir/ir_vdd_rel6.png,ir_map_vdd,present,324079,0fdec57676a69201b72f43610b9bdd13cfc83d248dfd921843130e66683ebc68,ir/ir_vdd_rel6.png,rel6,36c19a4
ir/ir_vss_rel6.png,ir_map_vss,present,303316,050eb43c4da3a1a317610ddc7b18c56374d76cb28d27610724383afc4049f738,ir/ir_vss_rel6.png,rel6,36c19a4
scan_shift/build_timed.log,scan_shift_log,present,32514,a5a77b3bacdc3d819e23269a07c59c4619934e6cf7d18dce6a5b568d000f22e4,scan_shift/build_timed.log,rel6,36c19a4
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel6,36c19a4
scan_shift/fast.log,scan_shift_log,present,1699,df142245f30014d78b781b98349f9542a76dff12aac0551df94df8fa2dfeca78,scan_shift/fast.log,rel6,36c19a4
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel6,36c19a4
scan_shift/predict.log,scan_shift_log,present,829,457086157c7fc2c0787e87fd3666bc43be104a6a2424cd944b60d77325638cc3,scan_shift/predict.log,rel6,36c19a4
scan_shift/prepare.log,scan_shift_log,present,688,ac77b3907896663a3c984a2100079ea1e64f454cfa38b3bb070c4a7b9cd63de0,scan_shift/prepare.log,rel6,36c19a4
scan_shift/slow.log,scan_shift_log,present,1699,cde689d5e546f050f529b85adf3fb20fc1d8ef930835c31b81e4125fef2b1f14,scan_shift/slow.log,rel6,36c19a4
bist_sim/build.log,bist_log,present,369764,b1ded3b73bdbb3a502b2241eeb6ed6fcd4a6c17201cc1da7989597b7009e8f40,bist_sim/build.log,rel6,36c19a4
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel6,36c19a4
bist_sim/test_bist.log,bist_log,present,884,bc173b5b19e4e493967bb35648417d51a0e86e553f2c7ee7bdf1d6902f61802f,bist_sim/test_bist.log,rel6,36c19a4
bist_sim/test_bist_faults.log,bist_log,present,1451,ebbaee3901b4f4af08f5ac6fee5a8168a74bf0faa1211c66e488b65f6f33ac49,bist_sim/test_bist_faults.log,rel6,36c19a4
