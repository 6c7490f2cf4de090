file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7984703,29986ed03b454c54a8558171ee9c558924f01fa291be1ccc2a2fac7d60d05136,hand-off,rel14,a56bd18-dirty
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel14,a56bd18-dirty
jbe_chip.spef,spef,present,35878487,e883bd9d9c3bf6978363a0ab6659a1c0cec06f6315866052a9ef3cf83aa60f61,hand-off,rel14,a56bd18-dirty
jbe_chip.slow.spef,spef_slow,present,35878490,ec314a79009f53ec0d9b4bee254b085e51f9eb14fc924376a69bc6c05803f27f,hand-off,rel14,a56bd18-dirty
jbe_chip.fast.spef,spef_fast,present,35878490,193ad6487c6dbdfea403b4b3701bf24f48ebc92db2dd3967d5b5bf762707718a,hand-off,rel14,a56bd18-dirty
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,rel14,a56bd18-dirty
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,rel14,a56bd18-dirty
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,rel14,a56bd18-dirty
jbe_chip.slow_1p08V_125C.lib,liberty,present,17951,c28948d66c5c285a9dd7acd77458ed6ca13d94673acf17f469663b1659c1d373,hand-off,rel14,a56bd18-dirty
jbe_chip.typ_1p20V_25C.lib,liberty,present,17939,07d25dca37e71271369e542c43d2b4e27890dd440ec337d397c1a0fd4ba6cf03,hand-off,rel14,a56bd18-dirty
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17943,a7560bf28a6913f260a4adaf16a14470b048643e9d1e253fad139919a40549da,hand-off,rel14,a56bd18-dirty
jbe_chip.pins.csv,pin_list,present,5257,92530fe9ade154f7ad8966587571fdf2009c3f56f6a30ea94ae315055c84c8fd,hand-off,rel14,a56bd18-dirty
jbe_chip.spares.csv,spare_list,present,101163,a3fe8bcc2b9bc1150eb885af11b0bf30c3296eb53bef89ff3a979ed8b83fc82b,hand-off,rel14,a56bd18-dirty
jbe_chip.gds,gds,present,96025804,efd108696ad8173a77ddfb8a8cbb8c9cfb253ca63d3466196c6b58eaf0e698f1,jbe_chip.gds,rel14,a56bd18
jbe_chip.v,netlist,present,4797432,83faa674f1c7c4c2d885c906a194613cb4b104621e685da955574bd28108b07f,final.v,rel14,a56bd18
jbe_chip.def,def,present,39217774,55d141dde063770ca6d769ce076031fb2392bf3256c043d60c8bbbb515707c31,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel14,a56bd18
ir/ir_vdd_jbe_chip_v2.png,ir_map_vdd,present,365557,e9d778605f30afafb7031f352af65edce3fd37084dd291274fdadbab1bff597f,ir/ir_vdd_jbe_chip_v2.png,rel14,a56bd18
ir/ir_vss_jbe_chip_v2.png,ir_map_vss,present,308146,376e5879d414dbd7258f295910299ce27870f568f0b6dcaf5c0e071ff581e28e,ir/ir_vss_jbe_chip_v2.png,rel14,a56bd18
scan_shift/build_timed.log,scan_shift_log,present,32838,8459fbf2a1c66628cfff857697de2aeeb950f52019ae0eb0058f353ac5df72ec,scan_shift/build_timed.log,rel14,a56bd18
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel14,a56bd18
scan_shift/fast.log,scan_shift_log,present,1700,a410a78338cc18c9e6d3157ad1228f1a772bf5773fc233e5b61451ea3bf6a9ae,scan_shift/fast.log,rel14,a56bd18
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel14,a56bd18
scan_shift/predict.log,scan_shift_log,present,830,979fe38671313956f6087a9052a9bf6ff5014d38834ee2c5d49e2812fe0c66a6,scan_shift/predict.log,rel14,a56bd18
scan_shift/prepare.log,scan_shift_log,present,694,320a24c4db6d233d484237fa50b7a8ea51582420bdc2303bb5bb80b41368c84d,scan_shift/prepare.log,rel14,a56bd18
scan_shift/slow.log,scan_shift_log,present,1700,2df7681ebb643ee3cd2a91e9a7b9e53cc03b6dffc53e8e11125faf26b5769477,scan_shift/slow.log,rel14,a56bd18
bist_sim/build.log,bist_log,present,657851,3447f78844f976b6c5027a1d8b6d40e6c295dbc8ac31abb50a2f7dcad9c4f8b7,bist_sim/build.log,rel14,a56bd18
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel14,a56bd18
bist_sim/test_bist.log,bist_log,present,884,d396bbaac24b47ccd25e44aded4453ee84f2060c4b358e85fd3f0f06e28e31d4,bist_sim/test_bist.log,rel14,a56bd18
bist_sim/test_bist_faults.log,bist_log,present,1451,43a2614ed46f92c64151ef9316373acdb76533cb0e4827d86097a9b3d2076081,bist_sim/test_bist_faults.log,rel14,a56bd18
