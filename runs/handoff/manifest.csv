file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7901073,562e57d468d2bcf69d6208d278a3631aebc5196a99fc7fffd6abfbbcd674c2e1,hand-off,rel13,07134c0-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel13,07134c0-dirty
jbe_chip.spef,spef,present,35271764,24373c09ebbc072c1156c9952bc305cf08eefde21871bb9279163717f5ced2a7,hand-off,rel13,07134c0-dirty
jbe_chip.slow.spef,spef_slow,present,35271767,dd8cdc8661415878e94b1a45b601bf5fd7f00ae959490a364653c94384390167,hand-off,rel13,07134c0-dirty
jbe_chip.fast.spef,spef_fast,present,35271767,50dc8d15f07f8c818466980a49cbaf0c3bfc480234d81b71a6c5f0348def57b2,hand-off,rel13,07134c0-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel13,07134c0-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel13,07134c0-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel13,07134c0-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17951,9025dccedc9df79ed6b2a69c7a186793258d1f839fe2c5455555782c76234b53,hand-off,rel13,07134c0-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17938,abff5ce872b55fdbd6f54607c7c6c647898a85975f1f14bd04154c8d899164d2,hand-off,rel13,07134c0-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17941,93853371ca44185109233890c7979f4225f7db746428e193e77f956082c11420,hand-off,rel13,07134c0-dirty
jbe_chip.pins.csv,pin_list,present,5257,d741fe6041d780c47de09b99b81bd40b12b24c98e60884588cc4d4abdfe811ee,hand-off,rel13,07134c0-dirty
jbe_chip.gds,gds,present,95785762,660bd1c0474b1694f1d610d4f9f52f92fe9bcd5a3bed227ab8331eea2ee37c6e,jbe_chip.gds,rel13,07134c0
jbe_chip.v,netlist,present,4684320,c39e67c37aa355d2e6fe2c41da15bc2d0bcccb25d687c6d558c3809f8c2f89cd,final.v,rel13,07134c0
jbe_chip.def,def,present,38673586,9e229622180209bd7f4c704aa24283cc4cb898080785a37de955cc603b95804a,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel13,07134c0
ir/ir_vdd_jbe_chip_eco.png,ir_map_vdd,present,372608,bc06c5cccb24fcd2dc74bd71b0246f67e36fa004dffea836f027b571eeb42a33,ir/ir_vdd_jbe_chip_eco.png,rel13,07134c0
ir/ir_vss_jbe_chip_eco.png,ir_map_vss,present,314362,649e85c22436d8b12d8b6b45d68c5c0b2a2faa0a7895e3ea5eb4217063892e89,ir/ir_vss_jbe_chip_eco.png,rel13,07134c0
scan_shift/build_timed.log,scan_shift_log,present,32946,64d7670b718845c9a41952f40aa7cbb02e817ab0c1588396d0795d9b0620c1b0,scan_shift/build_timed.log,rel13,07134c0
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel13,07134c0
scan_shift/fast.log,scan_shift_log,present,1701,f38e9395bfe45dcf9b1b443b9ff0cf670cce56bdd5acc547c2462ea0d88f11fa,scan_shift/fast.log,rel13,07134c0
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel13,07134c0
scan_shift/predict.log,scan_shift_log,present,831,68c249d8e67a9abedef8b8c08a2108d3fcf14cd7a40f7a3d3582c1c79869451f,scan_shift/predict.log,rel13,07134c0
scan_shift/prepare.log,scan_shift_log,present,694,2acceea9fa15c01f3f167a1ede270051d6680bbc384e4534454592bf230b37f4,scan_shift/prepare.log,rel13,07134c0
scan_shift/slow.log,scan_shift_log,present,1701,9f369a8733a23645a614a0f9a2d897355446c1affd2fe66f4b35fcab3fef1b1a,scan_shift/slow.log,rel13,07134c0
bist_sim/build.log,bist_log,present,375858,e1acaefd38c92515e077be1d41e62e42d3448807ac3c588b8979b9ae972cf1b8,bist_sim/build.log,rel13,07134c0
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel13,07134c0
bist_sim/test_bist.log,bist_log,present,884,18cb1683e479506bcd184b19004d772db72e908eb8f56b099d10f19062109e88,bist_sim/test_bist.log,rel13,07134c0
bist_sim/test_bist_faults.log,bist_log,present,1451,cbe5fa8a45427a1af0d2363f544b4f74a86cb8404a6a84106752808e3cfa981d,bist_sim/test_bist_faults.log,rel13,07134c0
