file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7962725,10b4aba96a51b0bee4be51250f6402d61bdbe96c11183e4f011bc128b7d8f3be,hand-off,r4e,0573bdb
jbe_chip.lef,lef,present,6814,a792d38bf0248e8f1a9fa6faafd7bb20a8d3d3ddc9775064959a90c1e8209492,hand-off,r4e,0573bdb
jbe_chip.spef,spef,present,36284684,7688fd11bf9c2cfbd00d10844d07c0b21a7eb7893e3637fd79558a6bf7082df1,hand-off,r4e,0573bdb
jbe_chip.slow.spef,spef_slow,present,36284687,0933fd42ae910a43bd8aafe2ee41baefde0721846a4dcf9e9bd1252e3dd70d53,hand-off,r4e,0573bdb
jbe_chip.fast.spef,spef_fast,present,36284687,b9ab9312af11f493cc9f693ddb98a3cc695d6ebeca09f75e4eb5f9be7e498580,hand-off,r4e,0573bdb
jbe_chip.func.sdc,sdc,present,6249,ee0f152b59171dbfa6368efd3cc5e328224311316a1376d6484df27d80f6d3ec,hand-off,r4e,0573bdb
jbe_chip.shift.sdc,sdc,present,5607,c968e8e852315dd7dd51d77022b34cf88ab092576328731dfd8516bf25a466ac,hand-off,r4e,0573bdb
jbe_chip.bist.sdc,sdc,present,6874,b7f923e00bde9a0971840a4da2632c043c4454c94f74feba4e9886b381f8f7fb,hand-off,r4e,0573bdb
jbe_chip.slow_1p08V_125C.lib,liberty,present,17954,7f4ab006cbbed58ebe84dfa766c7f7930ca603a43ce777200613b54f7509bc6f,hand-off,r4e,0573bdb
jbe_chip.typ_1p20V_25C.lib,liberty,present,17939,3389c40df3d4b950d64023823077bd1174ebe7f2054f95a0d9e3d2c3879d1edd,hand-off,r4e,0573bdb
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17943,722bcee9965656e30ac1a329196a4d5b9f197b2f029c0d1834c925262cbfa770,hand-off,r4e,0573bdb
jbe_chip.pins.csv,pin_list,present,5257,33774dadecae0ca36d9f20a5632a1f4b5d9326adcdc62e6d0e5ae61c07ec9b8d,hand-off,r4e,0573bdb
jbe_chip.gds,gds,present,96608868,3f360d89dca3e73b88fe9017dd63bdc97fb7019547b960a2631ffc9a00a94d16,jbe_chip.gds,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
jbe_chip.v,netlist,present,4730335,d14848ae3f0308dd40291ce86a44ac7e0e4fd6b1fd0f3d49dc20517706c9173d,final.v,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
jbe_chip.def,def,present,39466276,f68fbbd3d9ed205c48635e397b7bb8d9b898969d7530d144ccc5a07f0bea900f,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
ir/ir_vdd_r4e.png,ir_map_vdd,present,359588,a5f96b6a8c4b897608e381ca47d04284c141fef5285970e0fc685aee9841da7d,ir/ir_vdd_r4e.png,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
ir/ir_vss_r4e.png,ir_map_vss,present,304540,650b4a9f2833ce3abf31cf89d42c0116b70d09080b813df653a46f353ac3b0d8,ir/ir_vss_r4e.png,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/build_timed.log,scan_shift_log,present,31974,7325cf56b731efb5462e51f6a83baddf758c7e4efcce760b525cf1e78a2e212a,scan_shift/build_timed.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/fast.log,scan_shift_log,present,1699,f91522d034a098f8b4e1a9cd0fc37567503f41d877f96ea34c264dee528f306d,scan_shift/fast.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/predict.log,scan_shift_log,present,829,3bc80a4e3fc3a6c0200a1b580c4204035ee2dd82502b10d56fac7af6d52e6071,scan_shift/predict.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/prepare.log,scan_shift_log,present,678,f23db3a331e58647e3c918331392b602f0d056aec9b8dcbfdb687f45a7e6705e,scan_shift/prepare.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
scan_shift/slow.log,scan_shift_log,present,2036,d1e04889ae36adc60f0a5a8150a8f933ff8e230420b4fd8959bbdfe50a287f7e,scan_shift/slow.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
bist_sim/build.log,bist_log,present,374651,c9e9956593a0d023026eef85cc960c0c8a15e1f332dbbf11413716229636b030,bist_sim/build.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
bist_sim/test_bist.log,bist_log,present,884,a73c1fe66935ec93060c272824916ece90027dac9843ad61780dfdc64e7f5363,bist_sim/test_bist.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
bist_sim/test_bist_faults.log,bist_log,present,1451,400152be1b95553411ad7b1ff131ffa97f4c0f1ac0be66c799e64b799ea44624,bist_sim/test_bist_faults.log,r4e,"9c5906e (r4 layout), 80c626d (repair stage, final, GDS)"
