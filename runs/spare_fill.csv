# Bin fill of build/t1/global_route.odb, written by flow/check_density.py --table
x_um,y_um,used_um2,free_um2,fill
960,440,564.82,883.08,0.6396
1000,440,620.83,904.80,0.6862
1040,440,564.59,904.80,0.6240
1080,440,626.40,890.32,0.7036
960,480,1100.84,1561.60,0.7049
1000,480,1079.10,1600.00,0.6744
1040,480,1106.22,1600.00,0.6914
1080,480,1169.12,1574.40,0.7426
960,520,1170.28,1561.60,0.7494
1000,520,1195.42,1600.00,0.7471
1040,520,1073.17,1600.00,0.6707
1080,520,1227.48,1574.40,0.7796
960,560,834.38,1420.31,0.5875
1000,560,849.01,1448.80,0.5860
1040,560,837.30,1448.80,0.5779
1080,560,961.38,1429.80,0.6724
440,600,619.41,921.60,0.6721
480,600,1128.17,1600.00,0.7051
520,600,1229.43,1600.00,0.7684
560,600,1164.68,1600.00,0.7279
600,600,1239.68,1600.00,0.7748
640,600,1169.35,1600.00,0.7308
680,600,1130.00,1600.00,0.7062
720,600,1156.19,1600.00,0.7226
760,600,971.49,1600.00,0.6072
800,600,1240.14,1600.00,0.7751
840,600,1250.88,1600.00,0.7818
880,600,945.96,1233.04,0.7672
920,600,723.14,1099.20,0.6579
960,600,805.81,1099.20,0.7331
1000,600,669.47,1099.20,0.6090
1040,600,817.43,1099.20,0.7437
1080,600,802.01,1099.20,0.7296
1120,600,727.22,1099.20,0.6616
1160,600,696.69,1223.02,0.5696
1200,600,820.00,1600.00,0.5125
1240,600,860.78,1600.00,0.5380
1280,600,982.93,1600.00,0.6143
1320,600,889.33,1600.00,0.5558
1360,600,1052.45,1600.00,0.6578
1400,600,1258.28,1600.00,0.7864
1440,600,1139.33,1600.00,0.7121
1480,600,1146.30,1600.00,0.7164
1520,600,1073.98,1600.00,0.6712
1560,600,1114.15,1600.00,0.6963
1600,600,379.79,934.40,0.4065
440,640,558.61,921.60,0.6061
480,640,1113.82,1600.00,0.6961
520,640,1020.92,1600.00,0.6381
560,640,1011.53,1600.00,0.6322
600,640,1128.93,1600.00,0.7056
640,640,1037.99,1600.00,0.6487
680,640,978.26,1600.00,0.6114
720,640,1178.64,1600.00,0.7366
760,640,1117.63,1600.00,0.6985
800,640,1199.90,1600.00,0.7499
840,640,1103.31,1600.00,0.6896
880,640,765.44,1091.37,0.7014
920,640,488.68,907.20,0.5387
960,640,560.65,907.20,0.6180
1000,640,652.58,907.20,0.7193
1040,640,628.39,907.20,0.6927
1080,640,567.91,907.20,0.6260
1120,640,471.74,907.20,0.5200
1160,640,553.17,1077.51,0.5134
1200,640,839.17,1600.00,0.5245
1240,640,890.42,1600.00,0.5565
1280,640,1137.25,1600.00,0.7108
1320,640,845.39,1600.00,0.5284
1360,640,923.26,1600.00,0.5770
1400,640,1201.27,1600.00,0.7508
1440,640,1138.63,1600.00,0.7116
1480,640,1138.87,1600.00,0.7118
1520,640,1080.75,1600.00,0.6755
1560,640,1250.30,1600.00,0.7814
1600,640,604.76,934.40,0.6472
440,680,601.21,921.60,0.6524
480,680,1006.46,1600.00,0.6290
520,680,1132.75,1600.00,0.7080
560,680,1079.51,1600.00,0.6747
600,680,1154.63,1600.00,0.7216
640,680,1057.38,1600.00,0.6609
680,680,1086.75,1600.00,0.6792
720,680,1043.80,1600.00,0.6524
760,680,975.93,1600.00,0.6100
800,680,1056.94,1600.00,0.6606
840,680,795.74,1600.00,0.4973
1200,680,683.35,1600.00,0.4271
1240,680,765.85,1600.00,0.4787
1280,680,924.55,1600.00,0.5778
1320,680,1012.97,1600.00,0.6331
1360,680,928.86,1600.00,0.5805
1400,680,1060.72,1600.00,0.6630
1440,680,1195.33,1600.00,0.7471
1480,680,957.17,1600.00,0.5982
1520,680,1069.12,1600.00,0.6682
1560,680,1188.20,1600.00,0.7426
1600,680,626.52,934.40,0.6705
440,720,613.03,921.60,0.6652
480,720,1095.11,1600.00,0.6844
520,720,920.53,1600.00,0.5753
560,720,1136.73,1600.00,0.7105
600,720,1040.34,1600.00,0.6502
640,720,1160.10,1600.00,0.7251
680,720,890.20,1600.00,0.5564
720,720,1274.32,1600.00,0.7964
760,720,1101.35,1600.00,0.6883
800,720,1144.37,1600.00,0.7152
840,720,758.62,1600.00,0.4741
1200,720,712.53,1600.00,0.4453
1240,720,749.80,1600.00,0.4686
1280,720,862.99,1600.00,0.5394
1320,720,981.79,1600.00,0.6136
1360,720,806.57,1600.00,0.5041
1400,720,1231.19,1600.00,0.7695
1440,720,1290.35,1600.00,0.8065
1480,720,1267.92,1600.00,0.7924
1520,720,1169.85,1600.00,0.7312
1560,720,1070.17,1600.00,0.6689
1600,720,564.77,934.40,0.6044
440,760,607.34,921.60,0.6590
480,760,1125.27,1600.00,0.7033
520,760,933.14,1600.00,0.5832
560,760,1094.29,1600.00,0.6839
600,760,919.85,1600.00,0.5749
640,760,1096.07,1600.00,0.6850
680,760,1104.00,1600.00,0.6900
720,760,1058.30,1600.00,0.6614
760,760,1108.48,1600.00,0.6928
800,760,818.67,1600.00,0.5117
840,760,744.68,1600.00,0.4654
1200,760,743.06,1600.00,0.4644
1240,760,801.25,1600.00,0.5008
1280,760,1058.05,1600.00,0.6613
1320,760,911.97,1600.00,0.5700
1360,760,781.95,1600.00,0.4887
1400,760,1159.17,1600.00,0.7245
1440,760,1160.68,1600.00,0.7254
1480,760,1078.84,1600.00,0.6743
1520,760,1086.04,1600.00,0.6788
1560,760,1213.03,1600.00,0.7581
1600,760,572.38,934.40,0.6126
440,800,495.13,921.60,0.5373
480,800,1120.33,1600.00,0.7002
520,800,1017.27,1600.00,0.6358
560,800,1045.06,1600.00,0.6532
600,800,1072.85,1600.00,0.6705
640,800,1179.64,1600.00,0.7373
680,800,848.70,1600.00,0.5304
720,800,842.92,1600.00,0.5268
760,800,1047.73,1600.00,0.6548
800,800,702.97,1600.00,0.4394
840,800,732.87,1600.00,0.4580
1200,800,679.56,1600.00,0.4247
1240,800,681.93,1600.00,0.4262
1280,800,1018.92,1600.00,0.6368
1320,800,874.57,1600.00,0.5466
1360,800,854.44,1600.00,0.5340
1400,800,968.37,1600.00,0.6052
1440,800,1190.94,1600.00,0.7443
1480,800,1129.82,1600.00,0.7061
1520,800,974.40,1600.00,0.6090
1560,800,1140.22,1600.00,0.7126
1600,800,719.56,934.40,0.7701
440,840,637.45,921.60,0.6917
480,840,1018.92,1600.00,0.6368
520,840,1052.47,1600.00,0.6578
560,840,1081.97,1600.00,0.6762
600,840,1046.50,1600.00,0.6541
640,840,1090.53,1600.00,0.6816
680,840,946.13,1600.00,0.5913
720,840,1025.46,1600.00,0.6409
760,840,1184.95,1600.00,0.7406
800,840,933.82,1600.00,0.5836
840,840,833.55,1600.00,0.5210
1200,840,759.77,1600.00,0.4749
1240,840,827.64,1600.00,0.5173
1280,840,1068.32,1600.00,0.6677
1320,840,996.93,1600.00,0.6231
1360,840,901.97,1600.00,0.5637
1400,840,889.17,1600.00,0.5557
1440,840,1162.26,1600.00,0.7264
1480,840,1033.96,1600.00,0.6462
1520,840,1025.94,1600.00,0.6412
1560,840,1055.70,1600.00,0.6598
1600,840,726.16,934.40,0.7771
440,880,657.44,921.60,0.7134
480,880,1140.08,1600.00,0.7126
520,880,1047.61,1600.00,0.6548
560,880,1007.51,1600.00,0.6297
600,880,1038.12,1600.00,0.6488
640,880,1142.72,1600.00,0.7142
680,880,1259.16,1600.00,0.7870
720,880,1050.14,1600.00,0.6563
760,880,1244.77,1600.00,0.7780
800,880,915.24,1600.00,0.5720
840,880,712.62,1600.00,0.4454
1200,880,740.53,1600.00,0.4628
1240,880,783.35,1600.00,0.4896
1280,880,955.74,1600.00,0.5973
1320,880,1325.59,1600.00,0.8285
1360,880,1128.44,1600.00,0.7053
1400,880,914.82,1600.00,0.5718
1440,880,1170.31,1600.00,0.7314
1480,880,1029.07,1600.00,0.6432
1520,880,1084.83,1600.00,0.6780
1560,880,1102.50,1600.00,0.6891
1600,880,676.77,934.40,0.7243
440,920,524.41,921.60,0.5690
480,920,908.26,1600.00,0.5677
520,920,988.73,1600.00,0.6180
560,920,1103.84,1600.00,0.6899
600,920,1020.69,1600.00,0.6379
640,920,1201.01,1600.00,0.7506
680,920,1158.94,1600.00,0.7243
720,920,1243.24,1600.00,0.7770
760,920,1025.26,1600.00,0.6408
800,920,819.30,1600.00,0.5121
840,920,717.53,1600.00,0.4485
1200,920,759.83,1600.00,0.4749
1240,920,833.77,1600.00,0.5211
1280,920,1049.43,1600.00,0.6559
1320,920,1162.04,1600.00,0.7263
1360,920,1056.72,1600.00,0.6604
1400,920,1149.00,1600.00,0.7181
1440,920,1134.16,1600.00,0.7089
1480,920,1091.42,1600.00,0.6821
1520,920,1077.12,1600.00,0.6732
1560,920,1098.90,1600.00,0.6868
1600,920,624.17,934.40,0.6680
440,960,589.56,921.60,0.6397
480,960,937.88,1600.00,0.5862
520,960,1094.42,1600.00,0.6840
560,960,1010.90,1600.00,0.6318
600,960,969.78,1600.00,0.6061
640,960,981.28,1600.00,0.6133
680,960,1096.42,1600.00,0.6853
720,960,1271.04,1600.00,0.7944
760,960,1172.69,1600.00,0.7329
800,960,781.44,1600.00,0.4884
840,960,930.53,1600.00,0.5816
1200,960,886.05,1600.00,0.5538
1240,960,852.65,1600.00,0.5329
1280,960,1225.32,1600.00,0.7658
1320,960,1188.43,1600.00,0.7428
1360,960,1125.32,1600.00,0.7033
1400,960,1056.43,1600.00,0.6603
1440,960,1072.44,1600.00,0.6703
1480,960,1113.43,1600.00,0.6959
1520,960,995.32,1600.00,0.6221
1560,960,1140.93,1600.00,0.7131
1600,960,711.05,934.40,0.7610
440,1000,593.70,921.60,0.6442
480,1000,952.40,1600.00,0.5953
520,1000,1074.47,1600.00,0.6715
560,1000,873.54,1600.00,0.5460
600,1000,1002.33,1600.00,0.6265
640,1000,994.62,1600.00,0.6216
680,1000,1023.57,1600.00,0.6397
720,1000,1171.11,1600.00,0.7319
760,1000,1212.56,1600.00,0.7579
800,1000,848.61,1600.00,0.5304
840,1000,974.67,1600.00,0.6092
1200,1000,930.20,1600.00,0.5814
1240,1000,868.80,1600.00,0.5430
1280,1000,1186.20,1600.00,0.7414
1320,1000,1203.32,1600.00,0.7521
1360,1000,1074.96,1600.00,0.6719
1400,1000,1167.76,1600.00,0.7298
1440,1000,1156.24,1600.00,0.7227
1480,1000,891.39,1600.00,0.5571
1520,1000,1131.84,1600.00,0.7074
1560,1000,963.12,1600.00,0.6020
1600,1000,568.97,934.40,0.6089
440,1040,512.59,921.60,0.5562
480,1040,755.08,1600.00,0.4719
520,1040,1119.65,1600.00,0.6998
560,1040,1094.22,1600.00,0.6839
600,1040,1064.32,1600.00,0.6652
640,1040,816.02,1600.00,0.5100
680,1040,944.69,1600.00,0.5904
720,1040,1066.44,1600.00,0.6665
760,1040,1125.33,1600.00,0.7033
800,1040,832.12,1600.00,0.5201
840,1040,849.34,1600.00,0.5308
1200,1040,1035.70,1600.00,0.6473
1240,1040,850.40,1600.00,0.5315
1280,1040,1150.12,1600.00,0.7188
1320,1040,1014.71,1600.00,0.6342
1360,1040,1198.42,1600.00,0.7490
1400,1040,1110.97,1600.00,0.6944
1440,1040,969.66,1600.00,0.6060
1480,1040,937.41,1600.00,0.5859
1520,1040,1060.67,1600.00,0.6629
1560,1040,1244.11,1600.00,0.7776
1600,1040,622.58,934.40,0.6663
440,1080,407.85,921.60,0.4425
480,1080,804.60,1600.00,0.5029
520,1080,859.51,1600.00,0.5372
560,1080,915.80,1600.00,0.5724
600,1080,941.05,1600.00,0.5882
640,1080,884.43,1600.00,0.5528
680,1080,849.77,1600.00,0.5311
720,1080,880.93,1600.00,0.5506
760,1080,1316.53,1600.00,0.8228
800,1080,918.66,1600.00,0.5742
840,1080,858.78,1600.00,0.5367
1200,1080,776.36,1600.00,0.4852
1240,1080,885.15,1600.00,0.5532
1280,1080,1180.21,1600.00,0.7376
1320,1080,1157.10,1600.00,0.7232
1360,1080,1237.78,1600.00,0.7736
1400,1080,1076.55,1600.00,0.6728
1440,1080,1082.54,1600.00,0.6766
1480,1080,1080.44,1600.00,0.6753
1520,1080,1140.10,1600.00,0.7126
1560,1080,1150.47,1600.00,0.7190
1600,1080,635.43,934.40,0.6800
440,1120,441.00,921.60,0.4785
480,1120,847.34,1600.00,0.5296
520,1120,958.05,1600.00,0.5988
560,1120,938.95,1600.00,0.5868
600,1120,1089.49,1600.00,0.6809
640,1120,1016.33,1600.00,0.6352
680,1120,880.74,1600.00,0.5505
720,1120,1033.24,1600.00,0.6458
760,1120,1276.06,1600.00,0.7975
800,1120,855.44,1600.00,0.5347
840,1120,728.31,1600.00,0.4552
1200,1120,713.81,1600.00,0.4461
1240,1120,797.74,1600.00,0.4986
1280,1120,1146.12,1600.00,0.7163
1320,1120,1147.66,1600.00,0.7173
1360,1120,953.67,1600.00,0.5960
1400,1120,1008.88,1600.00,0.6305
1440,1120,1202.80,1600.00,0.7518
1480,1120,860.08,1600.00,0.5375
1520,1120,1005.53,1600.00,0.6285
1560,1120,1017.77,1600.00,0.6361
1600,1120,697.64,934.40,0.7466
440,1160,564.77,921.60,0.6128
480,1160,927.22,1600.00,0.5795
520,1160,841.38,1600.00,0.5259
560,1160,825.02,1600.00,0.5156
600,1160,888.05,1600.00,0.5550
640,1160,946.25,1600.00,0.5914
680,1160,1110.26,1600.00,0.6939
720,1160,1126.57,1600.00,0.7041
760,1160,1148.45,1600.00,0.7178
800,1160,928.02,1600.00,0.5800
840,1160,734.12,1600.00,0.4588
1200,1160,882.71,1600.00,0.5517
1240,1160,897.18,1600.00,0.5607
1280,1160,1231.24,1600.00,0.7695
1320,1160,1216.58,1600.00,0.7604
1360,1160,1039.72,1600.00,0.6498
1400,1160,909.33,1600.00,0.5683
1440,1160,1175.19,1600.00,0.7345
1480,1160,995.95,1600.00,0.6225
1520,1160,1036.02,1600.00,0.6475
1560,1160,1073.62,1600.00,0.6710
1600,1160,702.93,934.40,0.7523
440,1200,669.00,921.60,0.7259
480,1200,1079.18,1600.00,0.6745
520,1200,1146.73,1600.00,0.7167
560,1200,1107.74,1600.00,0.6923
600,1200,893.66,1600.00,0.5585
640,1200,1017.46,1600.00,0.6359
680,1200,1059.77,1600.00,0.6624
720,1200,975.81,1600.00,0.6099
760,1200,1035.72,1600.00,0.6473
800,1200,857.01,1600.00,0.5356
840,1200,678.80,1600.00,0.4243
1200,1200,808.83,1600.00,0.5055
1240,1200,1071.64,1600.00,0.6698
1280,1200,1260.24,1600.00,0.7876
1320,1200,1177.73,1600.00,0.7361
1360,1200,1106.39,1600.00,0.6915
1400,1200,1203.93,1600.00,0.7525
1440,1200,1174.25,1600.00,0.7339
1480,1200,1109.40,1600.00,0.6934
1520,1200,1132.08,1600.00,0.7075
1560,1200,1204.27,1600.00,0.7527
1600,1200,624.33,934.40,0.6682
440,1240,664.76,921.60,0.7213
480,1240,981.58,1600.00,0.6135
520,1240,1180.54,1600.00,0.7378
560,1240,1203.74,1600.00,0.7523
600,1240,1215.70,1600.00,0.7598
640,1240,1146.86,1600.00,0.7168
680,1240,1075.01,1600.00,0.6719
720,1240,991.45,1600.00,0.6197
760,1240,1145.53,1600.00,0.7160
800,1240,847.82,1600.00,0.5299
840,1240,922.75,1600.00,0.5767
1200,1240,807.88,1600.00,0.5049
1240,1240,779.72,1600.00,0.4873
1280,1240,990.54,1600.00,0.6191
1320,1240,972.95,1600.00,0.6081
1360,1240,1045.21,1600.00,0.6533
1400,1240,1084.44,1600.00,0.6778
1440,1240,1247.19,1600.00,0.7795
1480,1240,876.03,1600.00,0.5475
1520,1240,865.69,1600.00,0.5411
1560,1240,996.15,1600.00,0.6226
1600,1240,515.94,934.40,0.5522
440,1280,645.11,921.60,0.7000
480,1280,1266.30,1600.00,0.7914
520,1280,1311.94,1600.00,0.8200
560,1280,1090.08,1600.00,0.6813
600,1280,1206.36,1600.00,0.7540
640,1280,1183.00,1600.00,0.7394
680,1280,1087.97,1600.00,0.6800
720,1280,1139.21,1600.00,0.7120
760,1280,1103.42,1600.00,0.6896
800,1280,958.56,1600.00,0.5991
840,1280,802.03,1600.00,0.5013
1200,1280,731.77,1600.00,0.4574
1240,1280,809.09,1600.00,0.5057
1280,1280,1005.23,1600.00,0.6283
1320,1280,1256.75,1600.00,0.7855
1360,1280,1129.04,1600.00,0.7056
1400,1280,1258.82,1600.00,0.7868
1440,1280,1039.27,1600.00,0.6495
1480,1280,715.76,1600.00,0.4474
1520,1280,841.23,1600.00,0.5258
1560,1280,1228.61,1600.00,0.7679
1600,1280,601.49,934.40,0.6437
440,1320,639.04,921.60,0.6934
480,1320,1204.55,1600.00,0.7528
520,1320,1248.48,1600.00,0.7803
560,1320,1272.24,1600.00,0.7952
600,1320,1190.20,1600.00,0.7439
640,1320,1074.48,1600.00,0.6715
680,1320,1271.24,1600.00,0.7945
720,1320,1252.00,1600.00,0.7825
760,1320,1136.40,1600.00,0.7102
800,1320,963.42,1600.00,0.6021
840,1320,872.13,1600.00,0.5451
1200,1320,847.58,1600.00,0.5297
1240,1320,713.10,1600.00,0.4457
1280,1320,1188.69,1600.00,0.7429
1320,1320,1303.54,1600.00,0.8147
1360,1320,1179.93,1600.00,0.7375
1400,1320,1336.37,1600.00,0.8352
1440,1320,1102.89,1600.00,0.6893
1480,1320,771.22,1600.00,0.4820
1520,1320,1089.57,1600.00,0.6810
1560,1320,1219.50,1600.00,0.7622
1600,1320,617.30,934.40,0.6606
440,1360,563.94,921.60,0.6119
480,1360,1129.36,1600.00,0.7058
520,1360,1134.22,1600.00,0.7089
560,1360,1138.72,1600.00,0.7117
600,1360,1164.13,1600.00,0.7276
640,1360,1277.75,1600.00,0.7986
680,1360,1115.91,1600.00,0.6974
720,1360,1199.43,1600.00,0.7496
760,1360,986.99,1600.00,0.6169
800,1360,996.46,1600.00,0.6228
840,1360,997.56,1600.00,0.6235
1200,1360,784.39,1600.00,0.4902
1240,1360,844.58,1600.00,0.5279
1280,1360,1128.27,1600.00,0.7052
1320,1360,941.17,1600.00,0.5882
1360,1360,1236.47,1600.00,0.7728
1400,1360,1166.04,1600.00,0.7288
1440,1360,1203.18,1600.00,0.7520
1480,1360,1062.60,1600.00,0.6641
1520,1360,1233.35,1600.00,0.7708
1560,1360,1211.01,1600.00,0.7569
1600,1360,601.56,934.40,0.6438
440,1400,701.96,921.60,0.7617
480,1400,1153.95,1600.00,0.7212
520,1400,1156.62,1600.00,0.7229
560,1400,1295.25,1600.00,0.8095
600,1400,1154.76,1600.00,0.7217
640,1400,1145.63,1600.00,0.7160
680,1400,1069.23,1600.00,0.6683
720,1400,995.66,1600.00,0.6223
760,1400,982.17,1600.00,0.6139
800,1400,1073.98,1600.00,0.6712
840,1400,1246.84,1600.00,0.7793
880,1400,969.06,1197.18,0.8095
920,1400,837.36,1051.20,0.7966
960,1400,863.54,1051.20,0.8215
1000,1400,819.01,1051.20,0.7791
1040,1400,801.79,1051.20,0.7627
1080,1400,799.60,1051.20,0.7607
1120,1400,828.72,1051.20,0.7884
1160,1400,900.06,1186.20,0.7588
1200,1400,1206.21,1600.00,0.7539
1240,1400,1210.44,1600.00,0.7565
1280,1400,1144.99,1600.00,0.7156
1320,1400,1177.56,1600.00,0.7360
1360,1400,1100.46,1600.00,0.6878
1400,1400,1165.24,1600.00,0.7283
1440,1400,1298.07,1600.00,0.8113
1480,1400,1237.88,1600.00,0.7737
1520,1400,1254.07,1600.00,0.7838
1560,1400,1197.02,1600.00,0.7481
1600,1400,548.39,934.40,0.5869
440,1440,543.72,921.60,0.5900
480,1440,1108.17,1600.00,0.6926
520,1440,1001.96,1600.00,0.6262
560,1440,1276.18,1600.00,0.7976
600,1440,1193.65,1600.00,0.7460
640,1440,1191.97,1600.00,0.7450
680,1440,1134.01,1600.00,0.7088
720,1440,1029.71,1600.00,0.6436
760,1440,1133.37,1600.00,0.7084
800,1440,1053.95,1600.00,0.6587
840,1440,1113.48,1600.00,0.6959
880,1440,940.92,1208.42,0.7786
920,1440,824.03,1065.60,0.7733
960,1440,840.79,1065.60,0.7890
1000,1440,862.33,1065.60,0.8092
1040,1440,822.10,1065.60,0.7715
1080,1440,808.56,1065.60,0.7588
1120,1440,803.64,1065.60,0.7542
1160,1440,993.40,1197.73,0.8294
1200,1440,1266.72,1600.00,0.7917
1240,1440,985.54,1600.00,0.6160
1280,1440,1091.79,1600.00,0.6824
1320,1440,1199.25,1600.00,0.7495
1360,1440,1144.65,1600.00,0.7154
1400,1440,1213.77,1600.00,0.7586
1440,1440,1201.75,1600.00,0.7511
1480,1440,1243.67,1600.00,0.7773
1520,1440,1230.31,1600.00,0.7689
1560,1440,1245.90,1600.00,0.7787
1600,1440,645.08,934.40,0.6904
960,1480,1044.93,1352.58,0.7726
1000,1480,1106.55,1378.40,0.8028
1040,1480,1068.78,1378.40,0.7754
1080,1480,1032.14,1361.18,0.7583
960,1520,1216.17,1561.60,0.7788
1000,1520,1239.74,1600.00,0.7748
1040,1520,1292.99,1600.00,0.8081
1080,1520,1312.32,1574.40,0.8335
960,1560,1113.62,1561.60,0.7131
1000,1560,1247.53,1600.00,0.7797
1040,1560,1229.63,1600.00,0.7685
1080,1560,1241.82,1574.40,0.7888
960,1600,720.38,991.62,0.7265
1000,1600,819.41,1016.00,0.8065
1040,1600,826.05,1016.00,0.8130
1080,1600,657.00,999.74,0.6572
