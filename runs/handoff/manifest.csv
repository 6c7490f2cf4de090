file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7921910,f215efb26c3065d8195f0f9c353ba501ba9bc47f1833c743ce37b731acb261ce,hand-off,rel8,db1d88d-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel8,db1d88d-dirty
jbe_chip.spef,spef,present,35967167,4ba39b23aebd67a595794db34d37b05bc93acc5b9bda71a07db284e01cbc9b4f,hand-off,rel8,db1d88d-dirty
jbe_chip.slow.spef,spef_slow,present,35967170,b31571841962b79fc7d6b8456f8e592d8300589f96d7a0f4043492c5b61a89a7,hand-off,rel8,db1d88d-dirty
jbe_chip.fast.spef,spef_fast,present,35967170,2cb15957da2eb9714d82d040555f27925bad4b590703bb7d6712a4e906e8f34b,hand-off,rel8,db1d88d-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel8,db1d88d-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel8,db1d88d-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel8,db1d88d-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17468,e2d3bffbdc19f7474696ecf59f4b00410226414126f7464b3b8dc9b53895991e,hand-off,rel8,db1d88d-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17455,de1900575f47710eba78a69b55646c4c24ff346b5547a960a90705851f7e37b8,hand-off,rel8,db1d88d-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17458,27532d0359744cfe142c4dc3f695c9c82f06761265ce7e319a2bd6e396ddcd30,hand-off,rel8,db1d88d-dirty
jbe_chip.pins.csv,pin_list,present,5257,b2749cb30020202b7c50e19c08fcf8b679e97e7b436453598769c1994ee52e6b,hand-off,rel8,db1d88d-dirty
jbe_chip.gds,gds,present,96265142,214aa44f206069f1bc6e99f6e2eb64da9dc945572989f028778eea073e6a4ff3,jbe_chip.gds,rel8,db1d88d
jbe_chip.v,netlist,present,4689117,20a5b1d57664aae67a3d39a8f4209097d63ca2ea270b097f2180e5cf54f6d5e4,final.v,rel8,db1d88d
jbe_chip.def,def,present,39011265,1c43feebc6e90c8f1f507d80a0c845a6581aa4d14e6a4f0774c27ef7ce6b4488,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel8,db1d88d
ir/ir_vdd_jbe_chip.png,ir_map_vdd,present,327100,150575f31c6975351db0d50bc3604d5552e7b3b990123b7023c6f67650c684ce,ir/ir_vdd_jbe_chip.png,rel8,db1d88d
ir/ir_vss_jbe_chip.png,ir_map_vss,present,294282,4480cb4e1c5bf9e9577cb9d02ee8ee228b2739544688da92b5ec229349cf43c5,ir/ir_vss_jbe_chip.png,rel8,db1d88d
scan_shift/build_timed.log,scan_shift_log,present,32514,a5a77b3bacdc3d819e23269a07c59c4619934e6cf7d18dce6a5b568d000f22e4,scan_shift/build_timed.log,rel8,db1d88d
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel8,db1d88d
scan_shift/fast.log,scan_shift_log,present,1699,7c431d02782684c9fd3d455cd0e17ae0c0a5451498335282070118f2c5b2d1af,scan_shift/fast.log,rel8,db1d88d
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel8,db1d88d
scan_shift/predict.log,scan_shift_log,present,829,457086157c7fc2c0787e87fd3666bc43be104a6a2424cd944b60d77325638cc3,scan_shift/predict.log,rel8,db1d88d
scan_shift/prepare.log,scan_shift_log,present,688,18dce11f01fc4bc1ce5e3c5cba1424c2b90419debc5db81d2737dbfb1a38148d,scan_shift/prepare.log,rel8,db1d88d
scan_shift/slow.log,scan_shift_log,present,1699,c039ce53a65ebe08e559d2eb8f72d72c291d4bf3d8d09bc29381901cc92193bd,scan_shift/slow.log,rel8,db1d88d
bist_sim/build.log,bist_log,present,385868,a4ba5941c8279542d7b53e98eec2de1c35f01c95ce9005b38ef707c38cebb4ef,bist_sim/build.log,rel8,db1d88d
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel8,db1d88d
bist_sim/test_bist.log,bist_log,present,884,08e08f6c5b2255c81d999639f7a498686c27fd7ef4e2a53a4724d272a27f7bb5,bist_sim/test_bist.log,rel8,db1d88d
bist_sim/test_bist_faults.log,bist_log,present,1451,ee694f7c758e5feb22894d58f6825a9da55c1aa7c505c129b3ea0cfa664bb027,bist_sim/test_bist_faults.log,rel8,db1d88d
