file,kind,status,bytes,sha256,source,run,commit
jbe_chip.pg.v,netlist_supplies,present,7998379,1641e5285f2e67ec918c5cfbc208362753a44ca2d3fe55ec6fc4e49f3a383826,hand-off,rel21,5199d12
jbe_chip.lef,lef,present,6731,a62a978daf58419e9db5a3877fd7f3ec35ac24aa2912e0286dacb43427de299d,hand-off,rel21,5199d12
jbe_chip.spef,spef,present,35940589,d2e20ec8d246bd354fdb6a19b96e797ae0ef60c4dfff7af8d04f7345cea20ddc,hand-off,rel21,5199d12
jbe_chip.slow.spef,spef_slow,present,35940592,574fccc5f0982c81f0d8b2dd6ee8ddfe608b268125ae60493a373a769c1ad512,hand-off,rel21,5199d12
jbe_chip.fast.spef,spef_fast,present,35940592,ab4e4d0b98796ce642ae315e7c3cee42c21e4633bf44c907ab81ee66e70722fc,hand-off,rel21,5199d12
jbe_chip.func.sdc,sdc,present,6439,b452358fc26dd27b6cb145d5e69371a0e371e8f9aac81ff039676a9678d74171,hand-off,rel21,5199d12
jbe_chip.shift.sdc,sdc,present,5797,45b88aa8cd580eaa2c431fbf772543688fe4243b4cd996746b4365114c589d63,hand-off,rel21,5199d12
jbe_chip.bist.sdc,sdc,present,7064,2c7f25121de90ea628d7a9c2f13812adf2f4478ae4b9ce34bcad2de93436d7a9,hand-off,rel21,5199d12
jbe_chip.slow_1p08V_125C.lib,liberty,present,17467,2890c77b854a566a13631e8ec8577daa5fa986bb4f1b81cda6a114dc2a246cee,hand-off,rel21,5199d12
jbe_chip.typ_1p20V_25C.lib,liberty,present,17454,f84b200043b45a70741dc1dcbd84edf513fe410e6e264f757c4fe588bd609b9f,hand-off,rel21,5199d12
jbe_chip.fast_1p32V_m40C.lib,liberty,present,17459,0be5c3400d9adab3baf55174fbbe0f429148bcb3bcc5102a24cf891b359bbd3c,hand-off,rel21,5199d12
jbe_chip.pins.csv,pin_list,present,5257,33774dadecae0ca36d9f20a5632a1f4b5d9326adcdc62e6d0e5ae61c07ec9b8d,hand-off,rel21,5199d12
jbe_chip.spares.csv,spare_list,present,93921,e999b3706983653ffa826586a2acedd766fc36cce8eac80d7738c905321bc167,hand-off,rel21,5199d12
jbe_chip.gds,gds,present,96682600,c0ccbe36898aee48122379c07ed456c66103df0af2b0726877bafb18db35458e,jbe_chip.gds,rel21,5199d12
jbe_chip.v,netlist,present,4789909,16933917a2b81ef655341d9e90c8c57ca1a883173793822d4b3714b2f8250781,final.v,rel21,5199d12
jbe_chip.def,def,present,39204464,71bcf519eed5f2b91ba8f3ab2f46fd3c633cbf94751cdcbba837f5dff9c82dc7,orfs/results/ihp-sg13g2/jbe_chip/base/6_final.def,rel21,5199d12
ir/ir_vdd_jbe_chip_v22.png,ir_map_vdd,present,384197,f7ebb7cd6606c1a92a571b9f46d4bc8c8c98bdd68059b3bd143497a8c8be5119,ir/ir_vdd_jbe_chip_v22.png,rel21,5199d12
ir/ir_vss_jbe_chip_v22.png,ir_map_vss,present,318302,4fddf0cd9e8d0dfaf86b43fc5fdca3df4d5b58b9404abacebb68b53487bfd8c9,ir/ir_vss_jbe_chip_v22.png,rel21,5199d12
scan_shift/build_timed.log,scan_shift_log,present,32946,00661b23d026001ba45f1b274968c8f023a08b79e16820b3c26f93d7f04ca3f8,scan_shift/build_timed.log,rel21,5199d12
scan_shift/build_zero.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/build_zero.log,rel21,5199d12
scan_shift/fast.log,scan_shift_log,present,1700,7c934eb094b1e1feb222d80c4af7db103099ad2637b3e7677e3905403ecc588f,scan_shift/fast.log,rel21,5199d12
scan_shift/models.log,scan_shift_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,scan_shift/models.log,rel21,5199d12
scan_shift/predict.log,scan_shift_log,present,830,42cc7aee55cf04bf396fb699910fd4aa8b49610e11dc6b8d7eb40963189e71a8,scan_shift/predict.log,rel21,5199d12
scan_shift/prepare.log,scan_shift_log,present,736,f09ff6d313e736880f30750ed0a91e8a6db153b2ead586e5eeb2f1f1caad3628,scan_shift/prepare.log,rel21,5199d12
scan_shift/slow.log,scan_shift_log,present,1700,c1992c65e461d82b0ca7edf003ed93dd69fdd7f11e6a580396fed699c4445c49,scan_shift/slow.log,rel21,5199d12
bist_sim/build.log,bist_log,present,654098,4bb90a2dec9be78b038f71cd9df93ec4fe67a369e80a6e7ca7386036defd35d1,bist_sim/build.log,rel21,5199d12
bist_sim/models.log,bist_log,present,0,e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855,bist_sim/models.log,rel21,5199d12
bist_sim/test_bist.log,bist_log,present,884,34f4a69748fbfb4ae9178a2bc305dffd7881561645110de06c77ff319c51c5e3,bist_sim/test_bist.log,rel21,5199d12
bist_sim/test_bist_faults.log,bist_log,present,1451,9d8ad9df6c42da15dcae9f3e4880273f1c31c2b3b341cb875ef40f26d0d3e505,bist_sim/test_bist_faults.log,rel21,5199d12
