file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7898326,6f0138ba378bda9ddd82609100f7881caab8c8f4e3a7e67cdcb939e6e83e8916,hand-off,rel10,e04549c-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel10,e04549c-dirty
jbe_chip.spef,spef,present,35227019,7ee3545b78be86d0d5799da993b0086834684b54d79295e1a851b265d4c229c5,hand-off,rel10,e04549c-dirty
jbe_chip.slow.spef,spef_slow,present,35227022,df01eb638765f451810c6b55f5626305b3a351208e4b073d81cf48b4341dca66,hand-off,rel10,e04549c-dirty
jbe_chip.fast.spef,spef_fast,present,35227022,4aabd4320d850d75d2428f866e67fabce0d21c987475d126fe61a42038011c6e,hand-off,rel10,e04549c-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel10,e04549c-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel10,e04549c-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel10,e04549c-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17950,f2e011314caa1abbc8c00c8d851d231e043afe6d387a416e6c6b32825997b2ec,hand-off,rel10,e04549c-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17938,8232de5a881960d5a72f675746d0462ac564d294dc908a74b1d6278ce51ad8af,hand-off,rel10,e04549c-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17941,ad25f644c60d458e145cdeb5fb0da3948ffe86d74895a4432cb84f4445a6301e,hand-off,rel10,e04549c-dirty
jbe_chip.pins.csv,pin_list,present,5257,d741fe6041d780c47de09b99b81bd40b12b24c98e60884588cc4d4abdfe811ee,hand-off,rel10,e04549c-dirty
jbe_chip.gds,gds,present,95748692,f5c6756ae7e0adb10e3c3cd7ff4e201fde71f58583c245d9191e1ff2485ff180,jbe_chip.gds,rel10,e04549c
jbe_chip.v,netlist,present,4681226,82c4d035e38e530ce865a70a99b480aa7fd8d06f692edd21753b4c975fc276a7,final.v,rel10,e04549c
jbe_chip.def,def,present,38642411,d686b8b30bdfca6c6b364c07dd82f0f6c6cf78fdcd1c9562e1e741d5cbc38d5a,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel10,e04549c
ir/ir_vdd_jbe_chip.png,ir_map_vdd,present,371895,98c87976118ec0d1b1a53cbc50053f10f9126d7bad5c2f015527bd3294d70cb8,ir/ir_vdd_jbe_chip.png,rel10,e04549c
ir/ir_vss_jbe_chip.png,ir_map_vss,present,312599,f2d69fb785db71005d6baf8f622b9b39b6bed37c9a690aec4721a1e06880fd28,ir/ir_vss_jbe_chip.png,rel10,e04549c
scan_shift/build_timed.log,scan_shift_log,present,32514,a5a77b3bacdc3d819e23269a07c59c4619934e6cf7d18dce6a5b568d000f22e4,scan_shift/build_timed.log,rel10,e04549c
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel10,e04549c
scan_shift/fast.log,scan_shift_log,present,1701,91d973a225b9159af54e2f81c42b4a0694fadd05525a75d77a5b93b400a46ec1,scan_shift/fast.log,rel10,e04549c
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel10,e04549c
scan_shift/predict.log,scan_shift_log,present,831,01e179ba5aa1b74356f064f5f45f66188f38a259a230dac9360fb3b86e384940,scan_shift/predict.log,rel10,e04549c
scan_shift/prepare.log,scan_shift_log,present,686,7f3d1612cc2fbcc9e9c27c785b2de303264559c4e9bea4699a4b7360f2aee9d9,scan_shift/prepare.log,rel10,e04549c
scan_shift/slow.log,scan_shift_log,present,1701,a2c3105e08317f4db28a4f97ddae4db71c06c9038953499ef7241a7704b0d2e6,scan_shift/slow.log,rel10,e04549c
bist_sim/build.log,bist_log,present,371694,3e58a72dd24a8f7b99d6c5ea413a27ec219692d55c7a6fd57bfdd2dcaecda33f,bist_sim/build.log,rel10,e04549c
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel10,e04549c
bist_sim/test_bist.log,bist_log,present,884,6d4b48bb368d952b09f96e7694bacaaad7d62232f9b78185353fc7009c8fb444,bist_sim/test_bist.log,rel10,e04549c
bist_sim/test_bist_faults.log,bist_log,present,1451,9ae1757d091e684eb2699dca8423ef6cec5955fd3867fd77e2cb25b68de21b41,bist_sim/test_bist_faults.log,rel10,e04549c
