file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7998379,1641e5285f2e67ec918c5cfbc208362753a44ca2d3fe55ec6fc4e49f3a383826,hand-off,rel20,4f04fc2
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel20,4f04fc2
jbe_chip.spef,spef,present,35940589,fad7598c453b319eaf96e703122fbc0905258db6de7d229eb464be492a5d2d8f,hand-off,rel20,4f04fc2
jbe_chip.slow.spef,spef_slow,present,35940592,05e153add8a775749c8460dc4f0e1a39e7c46e388f88f3a362386aec248d35e5,hand-off,rel20,4f04fc2
jbe_chip.fast.spef,spef_fast,present,35940592,25487fd32112b5720379ab19ccb23826e81d68ba5a63e3a9b4702b11c0ba7437,hand-off,rel20,4f04fc2
jbe_chip.func.sdc,sdc,present,6439,b452358fc26dd27b6cb145d5e69371a0e371e8f9aac81ff039676a9678d74171,hand-off,rel20,4f04fc2
jbe_chip.shift.sdc,sdc,present,5797,45b88aa8cd580eaa2c431fbf772543688fe4243b4cd996746b4365114c589d63,hand-off,rel20,4f04fc2
jbe_chip.bist.sdc,sdc,present,7064,2c7f25121de90ea628d7a9c2f13812adf2f4478ae4b9ce34bcad2de93436d7a9,hand-off,rel20,4f04fc2
jbe_chip.slow_1p08V_125C.lib,liberty,present,17469,0f03deac853d8a61486688128ed8f52cd791686333afa1ba97a6e0d10b5f376e,hand-off,rel20,4f04fc2
jbe_chip.typ_1p20V_25C.lib,liberty,present,17456,c22b26ac0def78d5308d1a18aa0bc2d68d471ed2e87f9a8c50820aeea9344b8a,hand-off,rel20,4f04fc2
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17459,887ce83f6ca55a6fdc1a5086999eda3d5116731bddb482e90224097fadc92aa3,hand-off,rel20,4f04fc2
jbe_chip.pins.csv,pin_list,present,5257,33774dadecae0ca36d9f20a5632a1f4b5d9326adcdc62e6d0e5ae61c07ec9b8d,hand-off,rel20,4f04fc2
jbe_chip.spares.csv,spare_list,present,93921,e999b3706983653ffa826586a2acedd766fc36cce8eac80d7738c905321bc167,hand-off,rel20,4f04fc2
jbe_chip.gds,gds,present,96686520,ea76d72369ae9f26d702334fd8bc99ba4b15fcb4021418a1de6d04beab83607c,jbe_chip.gds,rel20,4f04fc2
jbe_chip.v,netlist,present,4789909,16933917a2b81ef655341d9e90c8c57ca1a883173793822d4b3714b2f8250781,final.v,rel20,4f04fc2
jbe_chip.def,def,present,39207491,fe05278b6516766ca2e79669d9df0b2c3848a910fd57a952457a4fcaa7b0125e,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel20,4f04fc2
ir/ir_vdd_jbe_chip_v22.png,ir_map_vdd,present,384002,786a6db2ee366a8bb5e6456258a838b2310da87ff942e7f727faf10e6f484e10,ir/ir_vdd_jbe_chip_v22.png,rel20,4f04fc2
ir/ir_vss_jbe_chip_v22.png,ir_map_vss,present,318083,2d792d94a03f1c6a49c64a9fd42765e786f4b0d1ed958e24c92f228944828781,ir/ir_vss_jbe_chip_v22.png,rel20,4f04fc2
scan_shift/build_timed.log,scan_shift_log,present,32946,00661b23d026001ba45f1b274968c8f023a08b79e16820b3c26f93d7f04ca3f8,scan_shift/build_timed.log,rel20,4f04fc2
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel20,4f04fc2
scan_shift/fast.log,scan_shift_log,present,1700,7c934eb094b1e1feb222d80c4af7db103099ad2637b3e7677e3905403ecc588f,scan_shift/fast.log,rel20,4f04fc2
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel20,4f04fc2
scan_shift/predict.log,scan_shift_log,present,830,42cc7aee55cf04bf396fb699910fd4aa8b49610e11dc6b8d7eb40963189e71a8,scan_shift/predict.log,rel20,4f04fc2
scan_shift/prepare.log,scan_shift_log,present,736,f09ff6d313e736880f30750ed0a91e8a6db153b2ead586e5eeb2f1f1caad3628,scan_shift/prepare.log,rel20,4f04fc2
scan_shift/slow.log,scan_shift_log,present,1700,c1992c65e461d82b0ca7edf003ed93dd69fdd7f11e6a580396fed699c4445c49,scan_shift/slow.log,rel20,4f04fc2
bist_sim/build.log,bist_log,present,654098,4d57758552f17a1e3a5a776b4e8f06cd90d2585564641c3099ae2f6b2593aa7e,bist_sim/build.log,rel20,4f04fc2
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel20,4f04fc2
bist_sim/test_bist.log,bist_log,present,884,6eb2bcf9722fc4ef4d8590b6cf6ecde32a095754f8d5690cbbb160b40ae433d1,bist_sim/test_bist.log,rel20,4f04fc2
bist_sim/test_bist_faults.log,bist_log,present,1451,df4f3b3e0fe1a75f02a4f5a7751657fccb3ba1e22ba5102770da278ff0b806e6,bist_sim/test_bist_faults.log,rel20,4f04fc2
