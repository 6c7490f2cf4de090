file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7975798,f9141de3d08ff92aa4d5d4c10ffee7060b373870072de13e4aa8ce033da2e29d,hand-off,rel18,cf396be-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel18,cf396be-dirty
jbe_chip.spef,spef,present,35864241,7c1c5b821b3edadcba69e2c796b87e84fd3859e8e56d0d8f95f6633d02d1cecf,hand-off,rel18,cf396be-dirty
jbe_chip.slow.spef,spef_slow,present,35864244,30c15181348ea29719874482f026bb64baeea0369fc48f96515db54a06de6e66,hand-off,rel18,cf396be-dirty
jbe_chip.fast.spef,spef_fast,present,35864244,7055d8988cc7389147eb1dd269e7b366351ec1490c08dcf91783958718381410,hand-off,rel18,cf396be-dirty
jbe_chip.func.sdc,sdc,present,6439,b452358fc26dd27b6cb145d5e69371a0e371e8f9aac81ff039676a9678d74171,hand-off,rel18,cf396be-dirty
jbe_chip.shift.sdc,sdc,present,5797,45b88aa8cd580eaa2c431fbf772543688fe4243b4cd996746b4365114c589d63,hand-off,rel18,cf396be-dirty
jbe_chip.bist.sdc,sdc,present,7064,2c7f25121de90ea628d7a9c2f13812adf2f4478ae4b9ce34bcad2de93436d7a9,hand-off,rel18,cf396be-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17468,c9a512ce20bee381d1af37a6e979baa469e2a89af6ce68b2fb254cfaa3754cb8,hand-off,rel18,cf396be-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17455,4d9d44cbbb790116ee6205d41e02b10454e7e1c9ad3a4f966c7a517ef9cff62d,hand-off,rel18,cf396be-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17458,9ced28ff6e72ce90518101ff5f5a9755bdaec4bdbc98d9e01b158cde62fb3a7a,hand-off,rel18,cf396be-dirty
jbe_chip.pins.csv,pin_list,present,5257,33774dadecae0ca36d9f20a5632a1f4b5d9326adcdc62e6d0e5ae61c07ec9b8d,hand-off,rel18,cf396be-dirty
jbe_chip.spares.csv,spare_list,present,93921,248cf258c64dfa286c22193d053f7199370c7986eddbce52a6f91e727e6102ee,hand-off,rel18,cf396be-dirty
jbe_chip.gds,gds,present,96607918,d319542a7145331bf94a6880042efa4bc4038928665b44e87325c7488d385c65,jbe_chip.gds,rel18,cf396be
jbe_chip.v,netlist,present,4798452,568ff300879a406d51e6a81ba67ed5b7e903b86dfe9ba9f5315a1af4211888d0,final.v,rel18,cf396be
jbe_chip.def,def,present,39129615,4596b13654292446ea865feb881f34320ebc1f4bcd062adb8410d2a877f797fb,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel18,cf396be
ir/ir_vdd_jbe_chip_v22.png,ir_map_vdd,present,373684,7deff792ebe1eaa7bc5d52f51dfd296d8d0bbe973baf3228b21c089106a7fc72,ir/ir_vdd_jbe_chip_v22.png,rel18,cf396be
ir/ir_vss_jbe_chip_v22.png,ir_map_vss,present,319809,471bc694477b250a734cf3df7934cf35bab199e950e3d8d1aa1b44a944ef3e82,ir/ir_vss_jbe_chip_v22.png,rel18,cf396be
scan_shift/build_timed.log,scan_shift_log,present,32946,00661b23d026001ba45f1b274968c8f023a08b79e16820b3c26f93d7f04ca3f8,scan_shift/build_timed.log,rel18,cf396be
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel18,cf396be
scan_shift/fast.log,scan_shift_log,present,1700,1320819ae1c72dabbaee85635c81b8be3a9d83e36fe1584698383f40b370fcdf,scan_shift/fast.log,rel18,cf396be
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel18,cf396be
scan_shift/predict.log,scan_shift_log,present,830,ca29b12739f841790722771659e1dd0a747616a82037464e583943155a8fd724,scan_shift/predict.log,rel18,cf396be
scan_shift/prepare.log,scan_shift_log,present,736,3df86e8ede9729e055a154b8c49a0ae7f94a8c432de50f65f7a4dddaff70a5ff,scan_shift/prepare.log,rel18,cf396be
scan_shift/slow.log,scan_shift_log,present,1700,834931e17daa19f5ac92b1e23d8eb360ddd27c34c3558d01cd5fe983bd26ad08,scan_shift/slow.log,rel18,cf396be
bist_sim/build.log,bist_log,present,648889,98ba177bbf804fe947ee9b94fa9d6e6a641413e767665671550821ab0581a624,bist_sim/build.log,rel18,cf396be
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel18,cf396be
bist_sim/test_bist.log,bist_log,present,884,324248b9dd666eeff726a61f5d402f96ef36cbf69e8a953d1b4f2f1d83846579,bist_sim/test_bist.log,rel18,cf396be
bist_sim/test_bist_faults.log,bist_log,present,1451,3e55b55747648759cdefda14de7d300b84d0c079e5d719ee22b1ed3b24cc5d22,bist_sim/test_bist_faults.log,rel18,cf396be
