file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7995222,f8f2216d59fc69dc3aed6cbb2ecc998b6f354e442b9c7a91486440b8115cbec3,hand-off,rel15,eeac52a-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel15,eeac52a-dirty
jbe_chip.spef,spef,present,35861462,c1d4d46d2ba57c01528633ed154f85ac6e98731cb2951f10997f83c848aa9785,hand-off,rel15,eeac52a-dirty
jbe_chip.slow.spef,spef_slow,present,35861465,f9081ceca1279029c615e47e9387d4c1a805eaafe193a7101a8fbf54facd9b01,hand-off,rel15,eeac52a-dirty
jbe_chip.fast.spef,spef_fast,present,35861465,cb119d0eabe63a5290cd2a0bc9da5a6900e5b131ccb6476f668cf1c71d33d0df,hand-off,rel15,eeac52a-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel15,eeac52a-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel15,eeac52a-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel15,eeac52a-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17949,e1a6d09b40b6637b26736809f94c3f55c145655f9689d0e86ca055e17ee0c71d,hand-off,rel15,eeac52a-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17936,6d7796f2bb23a3b521b6ad933d237213efd8049bb7e3daa15dbf3a300014d74d,hand-off,rel15,eeac52a-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17939,60aeff17d664940b5d0d46acc362d90de88e9f86df0d9d54e6cccbac7f0e9d58,hand-off,rel15,eeac52a-dirty
jbe_chip.pins.csv,pin_list,present,5257,33774dadecae0ca36d9f20a5632a1f4b5d9326adcdc62e6d0e5ae61c07ec9b8d,hand-off,rel15,eeac52a-dirty
jbe_chip.spares.csv,spare_list,present,93925,3ab5e89510280bc257ffb88f79b4a1c7ec0ee32153389628448cd0b993282183,hand-off,rel15,eeac52a-dirty
jbe_chip.gds,gds,present,96582668,21232a1a18ccea5828d6d11f7a21168b26e2ddf431166b289e3cc682a15be013,jbe_chip.gds,rel15,eeac52a
jbe_chip.v,netlist,present,4805873,15d8b0df734207de2d111b7c244aa8d8b02e9dd2ef1b22c7d19387faddeadb6f,final.v,rel15,eeac52a
jbe_chip.def,def,present,39119257,dfdab88d74fc2fe88e750d7dcedabb6fac6b469d3a7f77f68d0421ac7a5317d6,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel15,eeac52a
ir/ir_vdd_jbe_chip_v2.png,ir_map_vdd,present,373006,178ef39f7c5720b7974307a85a5ab33bc2ff563f6feb141974ed5c6f9eb6d3ed,ir/ir_vdd_jbe_chip_v2.png,rel15,eeac52a
ir/ir_vss_jbe_chip_v2.png,ir_map_vss,present,292390,4f3cfa310a67ff999e89e286fface5da9170d198541bfbe05d233bc49d5dba20,ir/ir_vss_jbe_chip_v2.png,rel15,eeac52a
scan_shift/build_timed.log,scan_shift_log,present,32838,8459fbf2a1c66628cfff857697de2aeeb950f52019ae0eb0058f353ac5df72ec,scan_shift/build_timed.log,rel15,eeac52a
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel15,eeac52a
scan_shift/fast.log,scan_shift_log,present,1700,19f27f1c8207ce2ade5e548d8da48c349199e09ab7144f9b1c8b3107dbb95c74,scan_shift/fast.log,rel15,eeac52a
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel15,eeac52a
scan_shift/predict.log,scan_shift_log,present,830,2eddd39209cdd7e9906ac9009b928b1ec4259f1af7ead041dcd482b8a1b7998f,scan_shift/predict.log,rel15,eeac52a
scan_shift/prepare.log,scan_shift_log,present,694,bd5c3c23364ef6f44a275385c1c8b282b5fb0db77fd0cd0c088eb31dc397d1a1,scan_shift/prepare.log,rel15,eeac52a
scan_shift/slow.log,scan_shift_log,present,1700,4312d39833d9df33380319fc1ca456228846d2894f4b15eb1470bb865f16d415,scan_shift/slow.log,rel15,eeac52a
bist_sim/build.log,bist_log,present,642290,d892fd5d1c8b647f41b75cfd2bc55c317c64d7c8b51e65b23906667bedd7beaf,bist_sim/build.log,rel15,eeac52a
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel15,eeac52a
bist_sim/test_bist.log,bist_log,present,884,4c044126909b5472f0c10ab11518b880ba03f9ba60c5c28f314dc8a5c2f64d68,bist_sim/test_bist.log,rel15,eeac52a
bist_sim/test_bist_faults.log,bist_log,present,1451,ec9d5da64c3b492a6bcbc6c9c570ded2b4c9f7fdeb31dd81ba4cd70a6a65d41a,bist_sim/test_bist_faults.log,rel15,eeac52a
