Pin order
=========

Written by ``scripts/pin_order.py`` (``make pin-order``) from the top's final DEF of the layout at commit d49165c.

The die is 420.606 x 264.330 um. Every signal pin lies on the die boundary and is listed in edge order, with the position of its centre along the edge, measured from the corner named in its section. Supply pins are described in the integration notes.

Fetch target queue (north)
--------------------------

185 pins, measured from the north-west corner towards the east.

=======================  ===  =====  =============
Pin                      Dir  Layer  Position (um)
=======================  ===  =====  =============
``ftq_pred_target[19]``  out  M3     155.673
``ftq_pred_start[22]``   out  M3     155.745
``ftq_pred_target[11]``  out  M3     155.817
``ftq_pred_target[41]``  out  M3     155.889
``ftq_pred_start[27]``   out  M3     155.961
``ftq_pred_start[1]``    out  M3     156.033
``ftq_pred_start[18]``   out  M3     156.105
``ftq_pred_start[13]``   out  M3     156.177
``ftq_pred_start[5]``    out  M3     156.249
``ftq_pred_start[40]``   out  M3     156.321
``ftq_pred_target[16]``  out  M3     156.393
``ftq_pred_target[6]``   out  M3     156.465
``ftq_pred_length[4]``   out  M3     156.537
``ftq_pred_start[23]``   out  M3     156.609
``ftq_pred_start[10]``   out  M3     156.681
``ftq_pred_start[17]``   out  M3     156.753
``ftq_pred_start[15]``   out  M3     156.825
``ftq_pred_target[12]``  out  M3     156.897
``ftq_pred_start[24]``   out  M3     156.969
``ftq_pred_start[8]``    out  M3     157.041
``ftq_pred_start[30]``   out  M3     157.113
``ftq_pred_target[21]``  out  M3     157.185
``ftq_pred_start[3]``    out  M3     157.257
``ftq_pred_start[4]``    out  M3     157.329
``ftq_pred_target[38]``  out  M3     157.401
``ftq_pred_target[8]``   out  M3     157.473
``ftq_pred_start[25]``   out  M3     157.545
``ftq_pred_start[16]``   out  M3     157.617
``ftq_pred_exit[0]``     out  M3     157.689
``ftq_pred_target[3]``   out  M3     157.761
``ftq_pred_target[37]``  out  M3     157.833
``ftq_pred_start[41]``   out  M3     157.905
``ftq_pred_start[19]``   out  M3     157.977
``ftq_pred_start[28]``   out  M3     158.049
``ftq_pred_start[2]``    out  M3     158.121
``ftq_pred_length[1]``   out  M3     158.193
``ftq_pred_start[21]``   out  M3     158.265
``ftq_pred_target[29]``  out  M3     158.409
``ftq_pred_target[7]``   out  M3     159.201
``ftq_pred_target[24]``  out  M3     159.345
``ftq_pred_target[18]``  out  M3     159.489
``ftq_pred_start[37]``   out  M3     159.633
``ftq_pred_start[35]``   out  M3     159.705
``ftq_pred_target[39]``  out  M3     159.849
``ftq_pred_next[10]``    out  M3     159.921
``ftq_pred_target[34]``  out  M3     159.993
``ftq_pred_target[9]``   out  M3     160.065
``ftq_pred_target[33]``  out  M3     160.137
``ftq_pred_target[17]``  out  M3     160.209
``ftq_pred_next[13]``    out  M3     160.281
``ftq_pred_target[4]``   out  M3     160.353
``ftq_pred_start[6]``    out  M3     160.425
``ftq_pred_next[9]``     out  M3     160.497
``ftq_pred_next[20]``    out  M3     160.569
``ftq_pred_target[28]``  out  M3     160.641
``ftq_pred_next[5]``     out  M3     160.713
``ftq_pred_next[3]``     out  M3     160.785
``ftq_pred_next[41]``    out  M3     160.857
``ftq_pred_target[14]``  out  M3     160.929
``ftq_pred_next[22]``    out  M3     161.001
``ftq_pred_start[20]``   out  M3     161.073
``ftq_pred_next[30]``    out  M3     161.145
``ftq_redir_addr[13]``   in   M3     161.217
``ftq_redir_addr[5]``    in   M3     161.289
``ftq_redir_addr[3]``    in   M3     161.361
``ftq_redir_addr[10]``   in   M3     161.433
``ftq_redir_addr[9]``    in   M3     161.505
``ftq_pred_target[22]``  out  M3     161.577
``ftq_redir_addr[0]``    in   M3     161.649
``ftq_redir_addr[1]``    in   M3     161.721
``ftq_pred_next[39]``    out  M3     161.793
``ftq_pred_next[40]``    out  M3     161.865
``ftq_redir_addr[41]``   in   M3     161.937
``ftq_redir_addr[30]``   in   M3     162.009
``ftq_redir_addr[40]``   in   M3     162.081
``ftq_redir_addr[39]``   in   M3     162.153
``ftq_redir_addr[35]``   in   M3     162.225
``ftq_redir_addr[20]``   in   M3     162.297
``ftq_redir_addr[22]``   in   M3     162.369
``ftq_pred_target[26]``  out  M3     162.441
``ftq_pred_next[35]``    out  M3     162.513
``ftq_redir_addr[33]``   in   M3     162.585
``ftq_pred_next[33]``    out  M3     162.657
``ftq_redir_addr[25]``   in   M3     162.729
``ftq_redir_addr[31]``   in   M3     162.801
``ftq_redir_addr[16]``   in   M3     162.873
``ftq_pred_next[16]``    out  M3     162.945
``ftq_redir_addr[28]``   in   M3     163.017
``ftq_pred_target[2]``   out  M3     163.089
``ftq_pred_next[25]``    out  M3     163.161
``ftq_pred_next[28]``    out  M3     163.233
``ftq_pred_tid``         out  M3     163.305
``ftq_pred_next[31]``    out  M3     163.521
``ftq_pred_start[11]``   out  M3     163.593
``ftq_redir_addr[11]``   in   M3     163.665
``ftq_redir_addr[15]``   in   M3     163.737
``ftq_redir_addr[14]``   in   M3     163.809
``ftq_redir_addr[38]``   in   M3     163.881
``ftq_redir_addr[27]``   in   M3     163.953
``ftq_pred_target[23]``  out  M3     164.025
``ftq_pred_target[32]``  out  M3     164.097
``ftq_pred_target[10]``  out  M3     164.169
``ftq_pred_target[36]``  out  M3     164.241
``ftq_pred_next[38]``    out  M3     164.313
``ftq_pred_next[14]``    out  M3     164.385
``ftq_redir_addr[34]``   in   M3     164.457
``ftq_pred_next[15]``    out  M3     164.529
``ftq_pred_start[14]``   out  M3     164.601
``ftq_redir_addr[18]``   in   M3     164.673
``ftq_pred_next[27]``    out  M3     164.745
``ftq_pred_target[27]``  out  M3     164.817
``ftq_pred_next[11]``    out  M3     164.889
``ftq_redir_addr[23]``   in   M3     164.961
``ftq_pred_target[13]``  out  M3     165.033
``ftq_pred_next[18]``    out  M3     165.105
``ftq_pred_next[34]``    out  M3     165.177
``ftq_pred_next[23]``    out  M3     165.249
``ftq_redir_addr[36]``   in   M3     165.321
``ftq_pred_start[12]``   out  M3     165.393
``ftq_redir_addr[24]``   in   M3     165.465
``ftq_pred_target[15]``  out  M3     165.537
``ftq_pred_next[36]``    out  M3     165.609
``ftq_redir_addr[12]``   in   M3     165.681
``ftq_redir_addr[32]``   in   M3     165.753
``ftq_redir_addr[26]``   in   M3     165.897
``ftq_redir_addr[8]``    in   M3     165.969
``ftq_pred_next[24]``    out  M3     166.257
``ftq_pred_next[12]``    out  M3     166.329
``ftq_pred_next[32]``    out  M3     166.473
``ftq_pred_next[26]``    out  M3     166.617
``ftq_pred_next[8]``     out  M3     166.689
``ftq_redir_addr[21]``   in   M3     166.833
``ftq_redir_addr[19]``   in   M3     166.905
``ftq_redir_addr[17]``   in   M3     166.977
``ftq_pred_target[30]``  out  M3     167.049
``ftq_pred_start[9]``    out  M3     167.121
``ftq_redir_addr[29]``   in   M3     167.193
``ftq_pred_target[25]``  out  M3     167.265
``ftq_redir_addr[37]``   in   M3     167.337
``ftq_pred_target[35]``  out  M3     167.409
``ftq_redir_addr[2]``    in   M3     167.481
``ftq_redir_addr[4]``    in   M3     167.553
``ftq_pred_target[20]``  out  M3     167.625
``ftq_redir_addr[7]``    in   M3     167.697
``ftq_redir_addr[6]``    in   M3     167.769
``ftq_pred_next[19]``    out  M3     168.129
``ftq_redir_tid``        in   M3     168.273
``ftq_pred_valid``       out  M3     168.705
``ftq_pred_ready[0]``    in   M3     168.777
``ftq_pred_next[37]``    out  M3     168.921
``ftq_pred_next[21]``    out  M3     169.065
``ftq_pred_ready[1]``    in   M3     169.137
``ftq_pred_next[29]``    out  M3     169.353
``ftq_pred_next[17]``    out  M3     169.497
``ftq_pred_next[4]``     out  M3     169.641
``ftq_pred_start[26]``   out  M3     169.713
``ftq_pred_start[31]``   out  M3     169.785
``ftq_pred_start[0]``    out  M3     169.857
``ftq_pred_start[29]``   out  M3     169.929
``ftq_pred_length[0]``   out  M3     170.001
``ftq_pred_length[2]``   out  M3     170.073
``ftq_pred_next[6]``     out  M3     170.145
``ftq_pred_target[31]``  out  M3     170.217
``ftq_pred_next[2]``     out  M3     170.289
``ftq_pred_length[5]``   out  M3     170.361
``ftq_pred_next[7]``     out  M3     170.433
``ftq_pred_target[40]``  out  M3     170.505
``ftq_pred_target[5]``   out  M3     170.577
``ftq_pred_start[7]``    out  M3     170.649
``ftq_pred_start[32]``   out  M3     170.721
``ftq_pred_next[1]``     out  M3     170.793
``ftq_pred_start[34]``   out  M3     170.865
``ftq_pred_next[0]``     out  M3     170.937
``ftq_pred_target[0]``   out  M3     171.009
``ftq_pred_target[1]``   out  M3     171.081
``ftq_pred_start[33]``   out  M3     171.153
``ftq_pred_start[36]``   out  M3     171.225
``ftq_pred_exit[1]``     out  M3     171.297
``ftq_pred_length[3]``   out  M3     171.369
``ftq_pred_hit``         out  M3     171.441
``ftq_pred_exit[2]``     out  M3     171.513
``ftq_pred_start[38]``   out  M3     171.585
``ftq_pred_start[39]``   out  M3     171.657
``ftq_redir_valid``      in   M3     172.305
``ftq_redir_ready``      out  M3     405.945
=======================  ===  =====  =============

Cache fill (east)
-----------------

557 pins, measured from the south-east corner towards the north.

==================  ===  =====  =============
Pin                 Dir  Layer  Position (um)
==================  ===  =====  =============
``fill_data[164]``  in   M4     13.644
``fill_data[165]``  in   M4     13.740
``fill_data[166]``  in   M4     13.932
``fill_data[187]``  in   M4     14.028
``fill_data[188]``  in   M4     14.124
``fill_data[192]``  in   M4     14.316
``fill_data[193]``  in   M4     14.412
``fill_data[198]``  in   M4     14.508
``fill_data[219]``  in   M4     14.700
``fill_data[220]``  in   M4     14.796
``fill_data[221]``  in   M4     14.892
``fill_data[225]``  in   M4     15.084
``fill_data[197]``  in   M4     15.180
``fill_data[218]``  in   M4     15.276
``fill_data[248]``  in   M4     15.468
``fill_data[224]``  in   M4     15.564
``fill_data[285]``  in   M4     15.660
``fill_data[288]``  in   M4     15.852
``fill_data[190]``  in   M4     15.948
``fill_data[195]``  in   M4     16.044
``fill_data[232]``  in   M4     16.236
``fill_data[247]``  in   M4     16.332
``fill_data[289]``  in   M4     16.428
``fill_data[292]``  in   M4     16.620
``fill_data[291]``  in   M4     16.716
``fill_data[234]``  in   M4     16.812
``fill_data[196]``  in   M4     17.004
``fill_data[249]``  in   M4     17.100
``fill_data[293]``  in   M4     17.196
``fill_data[222]``  in   M4     17.388
``fill_data[235]``  in   M4     17.484
``fill_data[189]``  in   M4     17.580
``fill_data[229]``  in   M4     17.772
``fill_data[246]``  in   M4     17.868
``fill_data[216]``  in   M4     17.964
``fill_data[294]``  in   M4     18.156
``fill_data[203]``  in   M4     18.252
``fill_data[186]``  in   M4     18.348
``fill_data[230]``  in   M4     18.540
``fill_data[233]``  in   M4     18.636
``fill_data[215]``  in   M4     18.732
``fill_data[296]``  in   M4     18.924
``fill_data[227]``  in   M4     19.020
``fill_data[297]``  in   M4     19.116
``fill_data[250]``  in   M4     19.308
``fill_data[298]``  in   M4     19.404
``fill_addr[8]``    in   M4     19.500
``fill_data[202]``  in   M4     19.692
``fill_data[228]``  in   M4     19.788
``fill_data[217]``  in   M4     19.884
``fill_data[284]``  in   M4     20.076
``fill_data[281]``  in   M4     20.172
``fill_data[282]``  in   M4     20.268
``fill_data[290]``  in   M4     20.460
``fill_data[299]``  in   M4     20.556
``fill_data[182]``  in   M4     20.652
``fill_data[200]``  in   M4     20.844
``fill_data[163]``  in   M4     20.940
``fill_data[251]``  in   M4     21.036
``fill_data[283]``  in   M4     21.228
``fill_data[310]``  in   M4     21.324
``fill_data[171]``  in   M4     21.420
``fill_data[183]``  in   M4     21.612
``fill_data[160]``  in   M4     21.708
``fill_data[185]``  in   M4     21.804
``fill_data[244]``  in   M4     21.996
``fill_data[311]``  in   M4     22.092
``fill_data[312]``  in   M4     22.188
``fill_data[313]``  in   M4     22.380
``fill_data[184]``  in   M4     22.476
``fill_data[161]``  in   M4     22.572
``fill_data[231]``  in   M4     22.764
``fill_data[168]``  in   M4     22.860
``fill_data[314]``  in   M4     22.956
``fill_data[170]``  in   M4     23.148
``fill_data[315]``  in   M4     23.244
``fill_data[162]``  in   M4     23.340
``fill_data[253]``  in   M4     23.532
``fill_data[316]``  in   M4     23.628
``fill_data[169]``  in   M4     23.724
``fill_data[226]``  in   M4     23.916
``fill_data[317]``  in   M4     24.012
``fill_data[214]``  in   M4     24.108
``fill_data[238]``  in   M4     24.300
``fill_data[125]``  in   M4     24.396
``fill_data[318]``  in   M4     24.492
``fill_data[25]``   in   M4     24.684
``fill_data[167]``  in   M4     24.780
``fill_data[123]``  in   M4     24.876
``fill_data[180]``  in   M4     25.068
``fill_data[236]``  in   M4     25.164
``fill_data[124]``  in   M4     25.260
``fill_data[286]``  in   M4     25.452
``fill_data[155]``  in   M4     25.548
``fill_data[345]``  in   M4     25.644
``fill_data[237]``  in   M4     25.836
``fill_data[346]``  in   M4     25.932
``fill_data[212]``  in   M4     26.028
``fill_data[347]``  in   M4     26.220
``fill_data[156]``  in   M4     26.316
``fill_data[348]``  in   M4     26.412
``fill_data[173]``  in   M4     26.604
``fill_data[201]``  in   M4     26.700
``fill_data[349]``  in   M4     26.796
``fill_data[194]``  in   M4     26.988
``fill_data[350]``  in   M4     27.084
``fill_data[254]``  in   M4     27.180
``fill_data[308]``  in   M4     27.372
``fill_data[122]``  in   M4     27.468
``fill_data[157]``  in   M4     27.564
``fill_data[172]``  in   M4     27.756
``fill_data[121]``  in   M4     27.852
``fill_data[199]``  in   M4     27.948
``fill_data[295]``  in   M4     28.140
``fill_data[377]``  in   M4     28.236
``fill_data[378]``  in   M4     28.332
``fill_data[379]``  in   M4     28.524
``fill_data[154]``  in   M4     28.620
``fill_data[126]``  in   M4     28.716
``fill_data[205]``  in   M4     28.908
``fill_data[174]``  in   M4     29.004
``fill_data[206]``  in   M4     29.100
``fill_data[239]``  in   M4     29.292
``fill_data[27]``   in   M4     29.388
``fill_data[380]``  in   M4     29.484
``fill_data[28]``   in   M4     29.676
``fill_data[158]``  in   M4     29.772
``fill_data[204]``  in   M4     29.868
``fill_data[240]``  in   M4     30.060
``fill_data[300]``  in   M4     30.156
``fill_data[175]``  in   M4     30.252
``fill_data[242]``  in   M4     30.444
``fill_data[29]``   in   M4     30.540
``fill_data[381]``  in   M4     30.636
``fill_data[382]``  in   M4     30.828
``fill_data[384]``  in   M4     30.924
``fill_data[243]``  in   M4     31.020
``fill_data[302]``  in   M4     31.212
``fill_data[385]``  in   M4     31.308
``fill_data[386]``  in   M4     31.404
``fill_data[252]``  in   M4     31.596
``fill_data[387]``  in   M4     31.692
``fill_data[388]``  in   M4     31.788
``fill_data[207]``  in   M4     31.980
``fill_data[26]``   in   M4     32.076
``fill_data[179]``  in   M4     32.172
``fill_data[301]``  in   M4     32.364
``fill_data[389]``  in   M4     32.460
``fill_data[390]``  in   M4     32.556
``fill_data[178]``  in   M4     32.748
``fill_data[241]``  in   M4     32.844
``fill_data[303]``  in   M4     32.940
``fill_data[392]``  in   M4     33.132
``fill_data[394]``  in   M4     33.228
``fill_data[395]``  in   M4     33.324
``fill_data[397]``  in   M4     33.516
``fill_data[307]``  in   M4     33.612
``fill_data[153]``  in   M4     33.708
``fill_data[176]``  in   M4     33.900
``fill_data[306]``  in   M4     33.996
``fill_data[391]``  in   M4     34.092
``fill_data[396]``  in   M4     34.284
``fill_data[398]``  in   M4     34.380
``fill_data[304]``  in   M4     34.476
``fill_data[393]``  in   M4     34.668
``fill_data[404]``  in   M4     34.764
``fill_data[407]``  in   M4     34.860
``fill_data[208]``  in   M4     35.052
``fill_data[408]``  in   M4     35.148
``fill_data[409]``  in   M4     35.244
``fill_data[410]``  in   M4     35.436
``fill_data[411]``  in   M4     35.532
``fill_data[412]``  in   M4     35.628
``fill_data[177]``  in   M4     35.820
``fill_data[210]``  in   M4     35.916
``fill_data[399]``  in   M4     36.012
``fill_data[406]``  in   M4     36.204
``fill_data[305]``  in   M4     36.300
``fill_data[375]``  in   M4     36.396
``fill_data[413]``  in   M4     36.588
``fill_data[414]``  in   M4     36.684
``fill_data[211]``  in   M4     36.780
``fill_data[30]``   in   M4     36.972
``fill_data[372]``  in   M4     37.068
``fill_data[442]``  in   M4     37.164
``fill_data[443]``  in   M4     37.356
``fill_data[444]``  in   M4     37.452
``fill_addr[6]``    in   M4     37.548
``fill_data[445]``  in   M4     37.740
``fill_data[360]``  in   M4     37.836
``fill_data[374]``  in   M4     37.932
``fill_data[357]``  in   M4     38.124
``fill_data[441]``  in   M4     38.220
``fill_data[446]``  in   M4     38.316
``fill_data[359]``  in   M4     38.508
``fill_data[362]``  in   M4     38.604
``fill_addr[9]``    in   M4     38.700
``fill_data[352]``  in   M4     38.892
``fill_data[353]``  in   M4     38.988
``fill_data[255]``  in   M4     39.084
``fill_data[361]``  in   M4     39.276
``fill_data[358]``  in   M4     39.372
``fill_data[403]``  in   M4     39.468
``fill_data[448]``  in   M4     39.660
``fill_data[191]``  in   M4     39.756
``fill_data[355]``  in   M4     39.852
``fill_data[439]``  in   M4     40.044
``fill_addr[10]``   in   M4     40.140
``fill_data[101]``  in   M4     40.236
``fill_data[354]``  in   M4     40.428
``fill_data[363]``  in   M4     40.524
``fill_data[400]``  in   M4     40.620
``fill_data[415]``  in   M4     40.812
``fill_data[102]``  in   M4     40.908
``fill_addr[13]``   in   M4     41.004
``fill_data[209]``  in   M4     41.196
``fill_data[356]``  in   M4     41.292
``fill_data[376]``  in   M4     41.388
``fill_data[402]``  in   M4     41.580
``fill_data[436]``  in   M4     41.676
``fill_data[438]``  in   M4     41.772
``fill_data[425]``  in   M4     41.964
``fill_addr[17]``   in   M4     42.060
``fill_data[426]``  in   M4     42.156
``fill_data[427]``  in   M4     42.348
``fill_addr[15]``   in   M4     42.444
``fill_data[364]``  in   M4     42.540
``fill_data[440]``  in   M4     42.732
``fill_data[401]``  in   M4     42.828
``fill_data[366]``  in   M4     42.924
``fill_data[417]``  in   M4     43.116
``fill_data[423]``  in   M4     43.212
``fill_data[365]``  in   M4     43.308
``fill_data[120]``  in   M4     43.500
``fill_data[416]``  in   M4     43.596
``fill_addr[19]``   in   M4     43.692
``fill_data[100]``  in   M4     43.884
``fill_data[223]``  in   M4     43.980
``fill_data[118]``  in   M4     44.076
``fill_data[419]``  in   M4     44.268
``fill_addr[18]``   in   M4     44.364
``fill_data[119]``  in   M4     44.460
``fill_data[424]``  in   M4     44.652
``fill_data[104]``  in   M4     44.748
``fill_data[107]``  in   M4     44.844
``fill_addr[20]``   in   M4     45.036
``fill_data[420]``  in   M4     45.132
``fill_data[418]``  in   M4     45.228
``fill_data[106]``  in   M4     45.420
``fill_data[367]``  in   M4     45.516
``fill_data[422]``  in   M4     45.612
``fill_data[429]``  in   M4     45.804
``fill_data[449]``  in   M4     45.900
``fill_data[451]``  in   M4     45.996
``fill_data[452]``  in   M4     46.188
``fill_data[105]``  in   M4     46.284
``fill_data[421]``  in   M4     46.380
``fill_data[428]``  in   M4     46.572
``fill_data[430]``  in   M4     46.668
``fill_data[434]``  in   M4     46.764
``fill_data[450]``  in   M4     46.956
``fill_data[453]``  in   M4     47.052
``fill_data[454]``  in   M4     47.148
``fill_data[456]``  in   M4     47.340
``fill_data[116]``  in   M4     47.436
``fill_data[457]``  in   M4     47.532
``fill_data[458]``  in   M4     47.724
``fill_data[459]``  in   M4     47.820
``fill_data[468]``  in   M4     47.916
``fill_data[470]``  in   M4     48.108
``fill_data[455]``  in   M4     48.204
``fill_data[471]``  in   M4     48.300
``fill_data[368]``  in   M4     48.492
``fill_data[472]``  in   M4     48.588
``fill_data[473]``  in   M4     48.684
``fill_data[474]``  in   M4     48.876
``fill_data[431]``  in   M4     48.972
``fill_data[460]``  in   M4     49.068
``fill_data[475]``  in   M4     49.260
``fill_data[476]``  in   M4     49.356
``fill_data[477]``  in   M4     49.452
``fill_data[370]``  in   M4     49.644
``fill_data[461]``  in   M4     49.740
``fill_data[478]``  in   M4     49.836
``fill_data[480]``  in   M4     50.028
``fill_data[462]``  in   M4     50.124
``fill_data[481]``  in   M4     50.220
``fill_data[482]``  in   M4     50.412
``fill_data[483]``  in   M4     50.508
``fill_data[484]``  in   M4     50.604
``fill_data[485]``  in   M4     50.796
``fill_data[371]``  in   M4     50.892
``fill_data[463]``  in   M4     50.988
``fill_data[486]``  in   M4     51.180
``fill_data[487]``  in   M4     51.276
``fill_data[488]``  in   M4     51.372
``fill_data[432]``  in   M4     51.564
``fill_data[433]``  in   M4     51.660
``fill_data[489]``  in   M4     51.756
``fill_data[466]``  in   M4     51.948
``fill_data[464]``  in   M4     52.044
``fill_data[490]``  in   M4     52.140
``fill_data[491]``  in   M4     52.332
``fill_data[435]``  in   M4     52.428
``fill_data[492]``  in   M4     52.524
``fill_data[493]``  in   M4     52.716
``fill_data[494]``  in   M4     52.812
``fill_data[447]``  in   M4     52.908
``fill_data[467]``  in   M4     53.100
``fill_data[495]``  in   M4     53.196
``fill_data[496]``  in   M4     53.292
``fill_data[497]``  in   M4     53.484
``fill_data[103]``  in   M4     53.580
``fill_data[465]``  in   M4     53.676
``fill_data[498]``  in   M4     53.868
``fill_data[499]``  in   M4     53.964
``fill_data[500]``  in   M4     54.060
``fill_addr[12]``   in   M4     54.252
``fill_data[383]``  in   M4     54.348
``fill_data[369]``  in   M4     54.444
``fill_data[502]``  in   M4     54.636
``fill_data[109]``  in   M4     54.732
``fill_addr[11]``   in   M4     54.828
``fill_data[503]``  in   M4     55.020
``fill_addr[14]``   in   M4     55.116
``fill_data[504]``  in   M4     55.212
``fill_data[505]``  in   M4     55.404
``fill_data[506]``  in   M4     55.500
``fill_addr[16]``   in   M4     55.596
``fill_data[110]``  in   M4     55.788
``fill_data[319]``  in   M4     55.884
``fill_data[507]``  in   M4     55.980
``fill_data[508]``  in   M4     56.172
``fill_data[509]``  in   M4     56.268
``fill_data[510]``  in   M4     56.364
``fill_data[111]``  in   M4     56.556
``fill_data[58]``   in   M4     56.652
``fill_data[108]``  in   M4     56.748
``fill_data[159]``  in   M4     56.940
``fill_data[59]``   in   M4     57.036
``fill_data[60]``   in   M4     57.132
``fill_data[61]``   in   M4     57.324
``fill_data[127]``  in   M4     57.420
``fill_data[62]``   in   M4     57.516
``fill_data[114]``  in   M4     57.708
``fill_data[89]``   in   M4     57.804
``fill_data[90]``   in   M4     57.900
``fill_data[112]``  in   M4     58.092
``fill_data[91]``   in   M4     58.188
``fill_data[92]``   in   M4     58.284
``fill_data[93]``   in   M4     58.476
``fill_data[113]``  in   M4     58.572
``fill_data[479]``  in   M4     58.668
``fill_data[115]``  in   M4     58.860
``fill_data[94]``   in   M4     58.956
``fill_data[96]``   in   M4     59.052
``fill_data[145]``  in   M4     59.244
``fill_data[97]``   in   M4     59.340
``fill_data[141]``  in   M4     59.436
``fill_data[511]``  in   M4     59.628
``fill_data[98]``   in   M4     59.724
``fill_data[143]``  in   M4     59.820
``fill_data[148]``  in   M4     60.012
``fill_data[99]``   in   M4     60.108
``fill_data[150]``  in   M4     60.492
``fill_data[146]``  in   M4     60.588
``fill_data[128]``  in   M4     60.972
``fill_data[137]``  in   M4     61.260
``fill_data[142]``  in   M4     61.548
``fill_data[151]``  in   M4     61.644
``fill_data[144]``  in   M4     61.740
``fill_data[134]``  in   M4     62.124
``fill_data[147]``  in   M4     62.412
``fill_data[152]``  in   M4     62.796
``fill_data[130]``  in   M4     62.892
``fill_data[139]``  in   M4     63.660
``fill_data[140]``  in   M4     63.852
``fill_data[135]``  in   M4     64.428
``fill_data[136]``  in   M4     64.620
``fill_data[131]``  in   M4     64.716
``fill_data[138]``  in   M4     64.812
``fill_data[132]``  in   M4     65.580
``fill_data[343]``  in   M4     65.772
``fill_data[133]``  in   M4     65.868
``fill_data[330]``  in   M4     66.156
``fill_data[328]``  in   M4     66.252
``fill_data[344]``  in   M4     66.540
``fill_data[340]``  in   M4     66.924
``fill_data[129]``  in   M4     67.116
``fill_data[331]``  in   M4     67.308
``fill_data[57]``   in   M4     67.500
``fill_data[56]``   in   M4     67.788
``fill_data[40]``   in   M4     68.172
``fill_data[55]``   in   M4     68.556
``fill_data[42]``   in   M4     69.036
``fill_data[38]``   in   M4     69.420
``fill_data[41]``   in   M4     69.708
``fill_data[54]``   in   M4     70.092
``fill_data[43]``   in   M4     70.380
``fill_data[49]``   in   M4     70.476
``fill_data[36]``   in   M4     70.572
``fill_data[63]``   in   M4     70.860
``fill_data[48]``   in   M4     71.340
``fill_data[52]``   in   M4     71.724
``fill_data[34]``   in   M4     71.916
``fill_data[50]``   in   M4     72.396
``fill_data[39]``   in   M4     72.492
``fill_data[46]``   in   M4     73.068
``fill_data[35]``   in   M4     73.548
``fill_data[51]``   in   M4     73.644
``fill_data[47]``   in   M4     73.836
``fill_data[44]``   in   M4     74.316
``fill_data[32]``   in   M4     74.604
``fill_data[335]``  in   M4     74.796
``fill_data[37]``   in   M4     74.988
``fill_data[45]``   in   M4     75.084
``fill_data[33]``   in   M4     75.180
``fill_data[338]``  in   M4     75.564
``fill_data[327]``  in   M4     75.756
``fill_data[351]``  in   M4     75.948
``fill_data[336]``  in   M4     76.716
``fill_data[329]``  in   M4     76.908
``fill_data[339]``  in   M4     77.004
``fill_data[342]``  in   M4     77.388
``fill_data[333]``  in   M4     77.676
``fill_data[337]``  in   M4     77.868
``fill_data[332]``  in   M4     78.156
``fill_valid``      in   M4     78.252
``fill_data[322]``  in   M4     78.636
``fill_data[334]``  in   M4     78.828
``fill_data[76]``   in   M4     78.924
``fill_data[81]``   in   M4     79.404
``fill_data[84]``   in   M4     79.596
``fill_data[83]``   in   M4     79.980
``fill_data[86]``   in   M4     80.556
``fill_data[73]``   in   M4     80.844
``fill_data[80]``   in   M4     81.132
``fill_data[95]``   in   M4     81.228
``fill_data[82]``   in   M4     81.708
``fill_data[71]``   in   M4     81.900
``fill_data[31]``   in   M4     81.996
``fill_data[78]``   in   M4     82.284
``fill_data[88]``   in   M4     82.860
``fill_data[15]``   in   M4     83.052
``fill_data[79]``   in   M4     83.244
``fill_data[287]``  in   M4     83.532
``fill_data[19]``   in   M4     83.820
``fill_data[75]``   in   M4     83.916
``fill_data[77]``   in   M4     84.684
``fill_data[20]``   in   M4     84.780
``fill_data[74]``   in   M4     84.972
``fill_data[18]``   in   M4     85.356
``fill_data[17]``   in   M4     85.452
``fill_data[87]``   in   M4     85.548
``fill_data[7]``    in   M4     85.740
``fill_data[72]``   in   M4     86.124
``fill_data[16]``   in   M4     86.220
``fill_data[12]``   in   M4     86.700
``fill_data[275]``  in   M4     86.892
``fill_data[14]``   in   M4     87.372
``fill_data[9]``    in   M4     87.660
``fill_data[271]``  in   M4     87.756
``fill_data[273]``  in   M4     88.140
``fill_data[13]``   in   M4     88.620
``fill_data[272]``  in   M4     88.812
``fill_data[274]``  in   M4     88.908
``fill_data[22]``   in   M4     89.004
``fill_data[270]``  in   M4     89.292
``fill_data[269]``  in   M4     97.356
``fill_data[276]``  in   M4     107.628
``fill_data[268]``  in   M4     114.252
``fill_data[263]``  in   M4     121.164
``fill_data[324]``  in   M4     133.740
``fill_data[265]``  in   M4     142.956
``fill_data[323]``  in   M4     150.732
``fill_data[267]``  in   M4     186.924
``fill_data[264]``  in   M4     187.116
``fill_data[280]``  in   M4     197.292
``fill_data[266]``  in   M4     199.980
``fill_data[278]``  in   M4     205.164
``fill_addr[21]``   in   M4     207.180
``fill_data[279]``  in   M4     208.044
``fill_addr[39]``   in   M4     209.484
``fill_data[66]``   in   M4     212.076
``fill_data[258]``  in   M4     214.956
``fill_addr[41]``   in   M4     215.244
``fill_addr[30]``   in   M4     217.068
``fill_addr[23]``   in   M4     217.644
``fill_addr[26]``   in   M4     218.028
``fill_addr[25]``   in   M4     218.700
``fill_addr[7]``    in   M4     219.756
``fill_addr[24]``   in   M4     219.852
``fill_addr[33]``   in   M4     219.948
``fill_data[8]``    in   M4     220.140
``fill_addr[31]``   in   M4     220.236
``fill_data[67]``   in   M4     220.332
``fill_data[24]``   in   M4     220.524
``fill_data[261]``  in   M4     220.620
``fill_data[4]``    in   M4     220.908
``fill_data[23]``   in   M4     221.100
``fill_addr[32]``   in   M4     221.292
``fill_addr[29]``   in   M4     221.388
``fill_data[5]``    in   M4     221.484
``fill_data[10]``   in   M4     221.676
``fill_data[6]``    in   M4     222.252
``fill_addr[35]``   in   M4     222.444
``fill_data[325]``  in   M4     222.828
``fill_addr[38]``   in   M4     223.212
``fill_data[326]``  in   M4     223.692
``fill_addr[34]``   in   M4     223.788
``fill_data[68]``   in   M4     224.076
``fill_data[320]``  in   M4     224.748
``fill_addr[28]``   in   M4     224.844
``fill_data[11]``   in   M4     224.940
``fill_data[321]``  in   M4     225.132
``fill_data[262]``  in   M4     225.516
``fill_addr[22]``   in   M4     225.612
``fill_addr[27]``   in   M4     225.708
``fill_data[259]``  in   M4     225.996
``fill_addr[40]``   in   M4     226.380
``fill_addr[37]``   in   M4     226.476
``fill_data[69]``   in   M4     226.668
``fill_addr[36]``   in   M4     227.148
``fill_data[70]``   in   M4     227.628
``fill_data[64]``   in   M4     228.300
``fill_data[65]``   in   M4     228.396
``fill_data[3]``    in   M4     228.588
``fill_data[260]``  in   M4     230.316
``fill_data[2]``    in   M4     230.508
``fill_data[257]``  in   M4     230.604
``fill_data[0]``    in   M4     230.700
``fill_data[1]``    in   M4     230.892
``fill_data[256]``  in   M4     230.988
``fill_addr[0]``    in   M4     249.516
``fill_addr[1]``    in   M4     249.708
``fill_addr[2]``    in   M4     249.804
``fill_addr[3]``    in   M4     249.900
``fill_addr[4]``    in   M4     250.092
``fill_addr[5]``    in   M4     250.188
``fill_data[117]``  in   M4     250.284
``fill_data[149]``  in   M4     250.476
``fill_data[181]``  in   M4     250.572
``fill_data[213]``  in   M4     250.668
``fill_data[21]``   in   M4     250.860
``fill_data[245]``  in   M4     250.956
``fill_data[277]``  in   M4     251.532
``fill_data[85]``   in   M4     251.628
``fill_data[309]``  in   M4     251.724
``fill_data[341]``  in   M4     251.820
``fill_data[373]``  in   M4     251.916
``fill_data[53]``   in   M4     252.012
``fill_data[405]``  in   M4     252.108
``fill_data[437]``  in   M4     252.204
``fill_data[469]``  in   M4     252.300
``fill_data[501]``  in   M4     252.396
``fill_ready``      out  M4     253.836
``rst_n``           in   M4     257.772
==================  ===  =====  =============

Retire (south)
--------------

180 pins, measured from the south-west corner towards the east.

==================  ===  =====  =============
Pin                 Dir  Layer  Position (um)
==================  ===  =====  =============
``ret_target[0]``   in   M3     340.713
``ret_target[10]``  in   M3     340.785
``ret_target[11]``  in   M3     340.857
``ret_target[12]``  in   M3     340.929
``ret_target[13]``  in   M3     341.001
``ret_target[14]``  in   M3     341.073
``ret_target[15]``  in   M3     341.145
``ret_target[16]``  in   M3     341.217
``ret_target[17]``  in   M3     341.289
``ret_target[18]``  in   M3     341.361
``ret_target[19]``  in   M3     341.433
``ret_target[1]``   in   M3     341.505
``ret_target[20]``  in   M3     341.577
``ret_target[21]``  in   M3     341.649
``ret_target[22]``  in   M3     341.721
``ret_target[23]``  in   M3     341.793
``ret_target[24]``  in   M3     341.865
``ret_target[25]``  in   M3     341.937
``ret_target[26]``  in   M3     342.009
``ret_target[27]``  in   M3     342.081
``ret_target[28]``  in   M3     342.153
``ret_target[29]``  in   M3     342.225
``ret_target[2]``   in   M3     342.297
``ret_target[30]``  in   M3     342.369
``ret_target[31]``  in   M3     342.441
``ret_target[32]``  in   M3     342.513
``ret_target[33]``  in   M3     342.585
``ret_target[34]``  in   M3     342.657
``ret_target[35]``  in   M3     342.729
``ret_target[36]``  in   M3     342.801
``ret_target[37]``  in   M3     342.873
``ret_target[38]``  in   M3     342.945
``ret_target[39]``  in   M3     343.017
``ret_target[3]``   in   M3     343.089
``ret_target[40]``  in   M3     343.161
``ret_target[41]``  in   M3     343.233
``ret_target[42]``  in   M3     343.305
``ret_target[43]``  in   M3     343.377
``ret_target[44]``  in   M3     343.449
``ret_target[45]``  in   M3     343.521
``ret_target[46]``  in   M3     343.593
``ret_target[47]``  in   M3     343.665
``ret_target[48]``  in   M3     343.737
``ret_target[49]``  in   M3     343.809
``ret_target[4]``   in   M3     343.881
``ret_target[50]``  in   M3     343.953
``ret_target[51]``  in   M3     344.025
``ret_target[52]``  in   M3     344.097
``ret_target[53]``  in   M3     344.169
``ret_target[54]``  in   M3     344.241
``ret_target[55]``  in   M3     344.313
``ret_target[56]``  in   M3     344.385
``ret_target[57]``  in   M3     344.457
``ret_target[58]``  in   M3     344.529
``ret_target[59]``  in   M3     344.601
``ret_target[5]``   in   M3     344.673
``ret_target[60]``  in   M3     344.745
``ret_target[61]``  in   M3     344.817
``ret_target[62]``  in   M3     344.889
``ret_target[63]``  in   M3     344.961
``ret_target[64]``  in   M3     345.033
``ret_target[65]``  in   M3     345.105
``ret_target[66]``  in   M3     345.177
``ret_target[67]``  in   M3     345.249
``ret_target[68]``  in   M3     345.321
``ret_target[69]``  in   M3     345.393
``ret_target[6]``   in   M3     345.465
``ret_target[70]``  in   M3     345.537
``ret_target[71]``  in   M3     345.609
``ret_target[72]``  in   M3     345.681
``ret_target[73]``  in   M3     345.753
``ret_target[74]``  in   M3     345.825
``ret_pc[9]``       in   M3     354.105
``ret_pc[12]``      in   M3     354.177
``ret_pc[10]``      in   M3     354.249
``ret_pc[11]``      in   M3     354.681
``ret_pc[27]``      in   M3     354.753
``ret_pc[28]``      in   M3     354.825
``ret_valid[0]``    in   M3     354.897
``ret_type[2]``     in   M3     354.969
``ret_type[1]``     in   M3     355.041
``ret_type[0]``     in   M3     355.113
``ret_pc[21]``      in   M3     355.257
``ret_taken[0]``    in   M3     355.401
``ret_pc[51]``      in   M3     355.545
``ret_pc[52]``      in   M3     355.617
``ret_valid[1]``    in   M3     355.689
``ret_pc[63]``      in   M3     355.761
``ret_pc[53]``      in   M3     355.833
``ret_pc[64]``      in   M3     355.905
``ret_pc[22]``      in   M3     355.977
``ret_pc[69]``      in   M3     356.121
``ret_pc[37]``      in   M3     356.193
``ret_pc[70]``      in   M3     356.265
``ret_pc[79]``      in   M3     356.337
``ret_pc[54]``      in   M3     356.481
``ret_pc[38]``      in   M3     356.553
``ret_pc[80]``      in   M3     356.625
``ret_pc[26]``      in   M3     357.417
``ret_pc[68]``      in   M3     357.489
``ret_taken[1]``    in   M3     357.849
``ret_pc[83]``      in   M3     357.921
``ret_pc[82]``      in   M3     357.993
``ret_pc[40]``      in   M3     358.065
``ret_pc[41]``      in   M3     358.137
``ret_type[3]``     in   M3     358.209
``ret_type[4]``     in   M3     358.281
``ret_type[5]``     in   M3     358.353
``ret_pc[23]``      in   M3     358.425
``ret_pc[65]``      in   M3     358.569
``ret_pc[24]``      in   M3     358.785
``ret_pc[66]``      in   M3     358.857
``ret_pc[67]``      in   M3     358.929
``ret_pc[25]``      in   M3     359.217
``ret_pc[81]``      in   M3     359.289
``ret_pc[39]``      in   M3     359.361
``ret_pc[14]``      in   M3     359.721
``ret_pc[56]``      in   M3     359.793
``ret_pc[55]``      in   M3     360.297
``ret_pc[13]``      in   M3     360.369
``ret_pc[60]``      in   M3     361.161
``ret_pc[18]``      in   M3     361.377
``ret_pc[57]``      in   M3     361.665
``ret_pc[15]``      in   M3     361.809
``ret_pc[29]``      in   M3     361.881
``ret_pc[30]``      in   M3     361.953
``ret_pc[71]``      in   M3     362.025
``ret_pc[72]``      in   M3     362.169
``ret_pc[17]``      in   M3     362.457
``ret_pc[59]``      in   M3     362.601
``ret_pc[78]``      in   M3     362.673
``ret_pc[16]``      in   M3     362.745
``ret_pc[36]``      in   M3     362.817
``ret_pc[58]``      in   M3     363.033
``ret_pc[34]``      in   M3     363.465
``ret_pc[76]``      in   M3     363.609
``ret_pc[77]``      in   M3     363.681
``ret_pc[35]``      in   M3     363.897
``ret_pc[62]``      in   M3     363.969
``ret_pc[6]``       in   M3     364.041
``ret_pc[20]``      in   M3     364.113
``ret_pc[8]``       in   M3     364.185
``ret_pc[7]``       in   M3     364.257
``ret_pc[75]``      in   M3     364.473
``ret_pc[33]``      in   M3     364.833
``ret_pc[73]``      in   M3     364.905
``ret_pc[31]``      in   M3     364.977
``ret_pc[61]``      in   M3     365.049
``ret_pc[74]``      in   M3     365.121
``ret_pc[19]``      in   M3     365.193
``ret_pc[32]``      in   M3     365.265
``ret_pc[50]``      in   M3     367.137
``ret_pc[49]``      in   M3     367.281
``ret_pc[48]``      in   M3     367.353
``ret_pc[45]``      in   M3     369.369
``ret_pc[44]``      in   M3     369.441
``ret_pc[47]``      in   M3     369.513
``ret_pc[46]``      in   M3     369.585
``ret_pc[3]``       in   M3     370.377
``ret_pc[2]``       in   M3     370.449
``ret_pc[5]``       in   M3     370.521
``ret_pc[4]``       in   M3     370.593
``ret_pc[0]``       in   M3     393.489
``ret_pc[1]``       in   M3     393.561
``ret_pc[42]``      in   M3     393.633
``ret_pc[43]``      in   M3     393.705
``ret_target[75]``  in   M3     407.025
``ret_target[76]``  in   M3     407.097
``ret_target[77]``  in   M3     407.169
``ret_target[78]``  in   M3     407.241
``ret_target[79]``  in   M3     407.313
``ret_target[7]``   in   M3     407.385
``ret_target[80]``  in   M3     407.457
``ret_target[81]``  in   M3     407.529
``ret_target[82]``  in   M3     407.601
``ret_target[83]``  in   M3     407.673
``ret_target[8]``   in   M3     407.745
``ret_target[9]``   in   M3     407.817
``ret_tid[0]``      in   M3     407.889
``ret_tid[1]``      in   M3     407.961
==================  ===  =====  =============

Control, clock, reset and scan (west)
-------------------------------------

201 pins, measured from the south-west corner towards the north.

==================  ===  =====  =============
Pin                 Dir  Layer  Position (um)
==================  ===  =====  =============
``scan_in[39]``     in   M4     79.308
``scan_in[38]``     in   M4     79.404
``scan_in[37]``     in   M4     79.500
``scan_in[36]``     in   M4     79.596
``scan_in[35]``     in   M4     79.692
``scan_in[16]``     in   M4     79.788
``scan_in[23]``     in   M4     79.884
``scan_in[17]``     in   M4     79.980
``scan_in[24]``     in   M4     80.076
``ctl_rdata[30]``   out  M4     80.172
``ctl_rdata[29]``   out  M4     80.268
``ctl_rdata[28]``   out  M4     80.364
``ctl_rdata[25]``   out  M4     80.460
``ctl_rdata[23]``   out  M4     80.556
``ctl_rdata[22]``   out  M4     80.652
``ctl_rdata[21]``   out  M4     80.748
``ctl_rdata[20]``   out  M4     80.844
``ctl_rdata[17]``   out  M4     80.940
``ctl_rdata[31]``   out  M4     81.036
``ctl_rdata[27]``   out  M4     81.132
``ctl_rdata[26]``   out  M4     81.228
``ctl_rdata[24]``   out  M4     81.324
``ctl_rdata[19]``   out  M4     81.420
``ctl_rdata[16]``   out  M4     81.516
``ctl_rdata[13]``   out  M4     81.612
``ctl_rdata[12]``   out  M4     81.708
``ctl_rdata[15]``   out  M4     81.804
``ctl_rdata[14]``   out  M4     81.900
``ctl_araddr[2]``   in   M4     81.996
``ctl_rdata[11]``   out  M4     82.092
``ctl_rdata[0]``    out  M4     82.188
``ctl_rdata[10]``   out  M4     82.284
``ctl_araddr[3]``   in   M4     82.380
``ctl_araddr[10]``  in   M4     82.476
``ctl_araddr[11]``  in   M4     82.572
``ctl_araddr[4]``   in   M4     82.668
``ctl_araddr[6]``   in   M4     82.764
``ctl_araddr[5]``   in   M4     82.860
``ctl_rdata[8]``    out  M4     82.956
``ctl_rdata[4]``    out  M4     83.052
``ctl_rdata[7]``    out  M4     83.148
``ctl_rdata[6]``    out  M4     83.244
``ctl_rdata[5]``    out  M4     83.340
``ctl_rdata[9]``    out  M4     83.436
``ctl_rdata[18]``   out  M4     83.532
``ctl_rdata[2]``    out  M4     83.628
``ctl_rdata[3]``    out  M4     83.724
``ctl_rdata[1]``    out  M4     83.820
``scan_out[16]``    out  M4     83.916
``scan_out[23]``    out  M4     84.012
``scan_out[17]``    out  M4     84.108
``scan_out[24]``    out  M4     84.204
``scan_out[18]``    out  M4     84.300
``scan_out[25]``    out  M4     84.396
``scan_out[19]``    out  M4     84.492
``scan_out[26]``    out  M4     84.588
``scan_out[20]``    out  M4     84.684
``scan_out[27]``    out  M4     84.780
``scan_out[21]``    out  M4     84.876
``scan_out[28]``    out  M4     84.972
``scan_out[22]``    out  M4     85.068
``scan_out[29]``    out  M4     85.164
``scan_in[18]``     in   M4     85.260
``scan_in[25]``     in   M4     85.356
``scan_in[19]``     in   M4     85.452
``scan_in[26]``     in   M4     85.548
``scan_in[20]``     in   M4     85.644
``scan_in[27]``     in   M4     85.740
``scan_in[21]``     in   M4     85.836
``scan_in[28]``     in   M4     85.932
``scan_in[22]``     in   M4     86.028
``scan_in[29]``     in   M4     86.124
``ctl_araddr[7]``   in   M4     86.220
``ctl_araddr[8]``   in   M4     86.316
``ctl_araddr[9]``   in   M4     86.412
``ctl_rresp[1]``    out  M4     86.508
``ctl_rresp[0]``    out  M4     86.604
``ctl_rready``      in   M4     86.700
``ctl_rvalid``      out  M4     86.796
``ctl_arvalid``     in   M4     86.892
``ctl_arready``     out  M4     86.988
``scan_in[1]``      in   M4     87.084
``scan_in[0]``      in   M4     87.180
``ctl_wstrb[3]``    in   M4     87.276
``ctl_wstrb[2]``    in   M4     87.372
``ctl_wstrb[1]``    in   M4     87.468
``ctl_wdata[9]``    in   M4     87.564
``ctl_wdata[8]``    in   M4     87.660
``ctl_wdata[7]``    in   M4     87.756
``ctl_wdata[6]``    in   M4     87.852
``ctl_wdata[5]``    in   M4     87.948
``ctl_wdata[4]``    in   M4     88.044
``ctl_wdata[3]``    in   M4     88.140
``ctl_wdata[31]``   in   M4     88.236
``ctl_wdata[30]``   in   M4     88.332
``ctl_wdata[2]``    in   M4     88.428
``ctl_wdata[29]``   in   M4     88.524
``ctl_wdata[28]``   in   M4     88.620
``ctl_wdata[27]``   in   M4     88.716
``ctl_wdata[26]``   in   M4     88.812
``ctl_aresetn``     in   M4     88.908
``ctl_wdata[24]``   in   M4     89.004
``ctl_wdata[23]``   in   M4     89.100
``ctl_wdata[22]``   in   M4     89.196
``ctl_wdata[21]``   in   M4     89.292
``ctl_wdata[20]``   in   M4     89.388
``ctl_wdata[1]``    in   M4     89.484
``ctl_wdata[19]``   in   M4     89.580
``ctl_wdata[18]``   in   M4     89.676
``ctl_wdata[17]``   in   M4     89.772
``ctl_wdata[16]``   in   M4     89.868
``ctl_wdata[15]``   in   M4     89.964
``ctl_wdata[14]``   in   M4     90.060
``ctl_wdata[13]``   in   M4     90.156
``ctl_wdata[12]``   in   M4     90.252
``ctl_wdata[11]``   in   M4     90.348
``ctl_wdata[10]``   in   M4     90.444
``ctl_awaddr[1]``   in   M4     90.540
``ctl_awaddr[0]``   in   M4     90.636
``ctl_wdata[25]``   in   M4     90.732
``ctl_wstrb[0]``    in   M4     90.828
``ctl_bresp[1]``    out  M4     90.924
``ctl_bresp[0]``    out  M4     91.020
``ctl_wdata[0]``    in   M4     91.116
``ctl_bready``      in   M4     91.212
``ctl_bvalid``      out  M4     91.308
``ctl_wvalid``      in   M4     91.404
``ctl_wready``      out  M4     91.500
``aclk_en``         in   M4     91.596
``ctl_awready``     out  M4     91.692
``ctl_awvalid``     in   M4     91.788
``ctl_araddr[1]``   in   M4     91.884
``ctl_araddr[0]``   in   M4     91.980
``ctl_awaddr[3]``   in   M4     92.460
``ctl_awaddr[2]``   in   M4     92.556
``ctl_awaddr[8]``   in   M4     93.132
``ctl_awaddr[9]``   in   M4     93.228
``ctl_awaddr[10]``  in   M4     93.324
``ctl_awaddr[11]``  in   M4     93.420
``ctl_awaddr[5]``   in   M4     93.516
``ctl_awaddr[6]``   in   M4     93.612
``ctl_awaddr[7]``   in   M4     93.708
``ctl_awaddr[4]``   in   M4     93.804
``scan_mode``       in   M4     108.588
``scan_en``         in   M4     135.180
``clk``             in   M4     138.732
``scan_out[0]``     out  M4     179.820
``scan_out[1]``     out  M4     179.916
``scan_in[8]``      in   M4     180.012
``scan_in[15]``     in   M4     180.108
``scan_in[7]``      in   M4     180.204
``scan_in[14]``     in   M4     180.300
``scan_in[6]``      in   M4     180.396
``scan_in[13]``     in   M4     180.492
``scan_in[5]``      in   M4     180.588
``scan_in[12]``     in   M4     180.684
``scan_in[4]``      in   M4     180.780
``scan_in[11]``     in   M4     180.876
``scan_out[8]``     out  M4     180.972
``scan_out[15]``    out  M4     181.068
``scan_out[7]``     out  M4     181.164
``scan_out[14]``    out  M4     181.260
``scan_out[6]``     out  M4     181.356
``scan_out[13]``    out  M4     181.452
``scan_out[5]``     out  M4     181.548
``scan_out[12]``    out  M4     181.644
``scan_out[4]``     out  M4     181.740
``scan_out[11]``    out  M4     181.836
``scan_out[3]``     out  M4     181.932
``scan_out[10]``    out  M4     182.028
``scan_out[9]``     out  M4     182.124
``scan_out[2]``     out  M4     182.220
``scan_in[3]``      in   M4     182.316
``scan_in[10]``     in   M4     182.412
``scan_in[9]``      in   M4     182.508
``scan_in[2]``      in   M4     182.604
``scan_out[35]``    out  M4     182.700
``scan_out[36]``    out  M4     182.796
``scan_out[41]``    out  M4     182.892
``scan_out[44]``    out  M4     182.988
``scan_out[43]``    out  M4     183.084
``scan_out[42]``    out  M4     183.180
``scan_out[40]``    out  M4     183.276
``scan_out[39]``    out  M4     183.372
``scan_out[37]``    out  M4     183.468
``scan_out[34]``    out  M4     183.564
``scan_out[31]``    out  M4     183.660
``scan_out[33]``    out  M4     183.756
``scan_out[38]``    out  M4     183.852
``scan_out[32]``    out  M4     183.948
``scan_out[30]``    out  M4     184.044
``scan_in[34]``     in   M4     184.140
``scan_in[33]``     in   M4     184.236
``scan_in[32]``     in   M4     184.332
``scan_in[31]``     in   M4     184.428
``scan_in[44]``     in   M4     184.524
``scan_in[43]``     in   M4     184.620
``scan_in[42]``     in   M4     184.716
``scan_in[41]``     in   M4     184.812
``scan_in[40]``     in   M4     184.908
``scan_in[30]``     in   M4     185.004
==================  ===  =====  =============
