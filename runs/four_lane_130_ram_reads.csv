sram,pin,capture_register,slack_ns
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[0].u_lane.code_capture[0]$_DFF_PN0_,1.798
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[0].u_lane.code_capture[10]$_DFF_PN0_,1.841
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[0].u_lane.code_capture[11]$_DFF_PN0_,1.845
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[0].u_lane.code_capture[12]$_DFF_PN0_,1.838
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[0].u_lane.code_capture[13]$_DFF_PN0_,1.840
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[0].u_lane.code_capture[14]$_DFF_PN0_,1.838
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[0].u_lane.code_capture[15]$_DFF_PN0_,1.827
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[0].u_lane.code_capture[16]$_DFF_PN0_,1.829
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[0].u_lane.code_capture[17]$_DFF_PN0_,1.851
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[0].u_lane.code_capture[18]$_DFF_PN0_,1.855
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[0].u_lane.code_capture[19]$_DFF_PN0_,1.859
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[0].u_lane.code_capture[1]$_DFF_PN0_,1.810
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[0].u_lane.code_capture[20]$_DFF_PN0_,1.856
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[0].u_lane.code_capture[21]$_DFF_PN0_,1.853
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[0].u_lane.code_capture[22]$_DFF_PN0_,1.812
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[0].u_lane.code_capture[23]$_DFF_PN0_,1.857
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[0].u_lane.code_capture[24]$_DFF_PN0_,1.813
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[0].u_lane.code_capture[25]$_DFF_PN0_,1.821
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[0].u_lane.code_capture[26]$_DFF_PN0_,1.836
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[0].u_lane.code_capture[27]$_DFF_PN0_,1.843
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[0].u_lane.code_capture[28]$_DFF_PN0_,1.843
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[0].u_lane.code_capture[29]$_DFF_PN0_,1.844
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[0].u_lane.code_capture[2]$_DFF_PN0_,1.809
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[0].u_lane.code_capture[30]$_DFF_PN0_,1.827
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[0].u_lane.code_capture[31]$_DFF_PN0_,1.838
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[0].u_lane.code_capture[3]$_DFF_PN0_,1.803
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[0].u_lane.code_capture[4]$_DFF_PN0_,1.803
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[0].u_lane.code_capture[5]$_DFF_PN0_,1.806
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[0].u_lane.code_capture[6]$_DFF_PN0_,1.807
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[0].u_lane.code_capture[7]$_DFF_PN0_,1.841
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[0].u_lane.code_capture[8]$_DFF_PN0_,1.839
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[0].u_lane.code_capture[9]$_DFF_PN0_,1.828
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[0].u_lane.history_capture[0]$_DFF_PN0_,0.333
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[0].u_lane.history_capture[10]$_DFF_PN0_,0.349
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[0].u_lane.history_capture[11]$_DFF_PN0_,0.352
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[0].u_lane.history_capture[12]$_DFF_PN0_,0.345
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[0].u_lane.history_capture[13]$_DFF_PN0_,0.343
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[0].u_lane.history_capture[14]$_DFF_PN0_,0.344
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[0].u_lane.history_capture[15]$_DFF_PN0_,0.354
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[0].u_lane.history_capture[16]$_DFF_PN0_,0.349
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[0].u_lane.history_capture[17]$_DFF_PN0_,0.363
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[0].u_lane.history_capture[18]$_DFF_PN0_,0.360
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[0].u_lane.history_capture[19]$_DFF_PN0_,0.361
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[0].u_lane.history_capture[1]$_DFF_PN0_,0.337
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[0].u_lane.history_capture[20]$_DFF_PN0_,0.353
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[0].u_lane.history_capture[21]$_DFF_PN0_,0.353
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[0].u_lane.history_capture[22]$_DFF_PN0_,0.337
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[0].u_lane.history_capture[23]$_DFF_PN0_,0.335
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[0].u_lane.history_capture[24]$_DFF_PN0_,0.333
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[0].u_lane.history_capture[25]$_DFF_PN0_,0.332
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[0].u_lane.history_capture[26]$_DFF_PN0_,0.333
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[0].u_lane.history_capture[27]$_DFF_PN0_,0.335
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[0].u_lane.history_capture[28]$_DFF_PN0_,0.335
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[0].u_lane.history_capture[29]$_DFF_PN0_,0.316
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[0].u_lane.history_capture[2]$_DFF_PN0_,0.329
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[0].u_lane.history_capture[30]$_DFF_PN0_,0.311
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[0].u_lane.history_capture[31]$_DFF_PN0_,0.313
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[0].u_lane.history_capture[3]$_DFF_PN0_,0.328
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[0].u_lane.history_capture[4]$_DFF_PN0_,0.335
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[0].u_lane.history_capture[5]$_DFF_PN0_,0.336
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[0].u_lane.history_capture[6]$_DFF_PN0_,0.332
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[0].u_lane.history_capture[7]$_DFF_PN0_,0.341
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[0].u_lane.history_capture[8]$_DFF_PN0_,0.354
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[0].u_lane.history_capture[9]$_DFF_PN0_,0.354
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[1].u_lane.code_capture[0]$_DFF_PN0_,1.803
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[1].u_lane.code_capture[10]$_DFF_PN0_,1.860
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[1].u_lane.code_capture[11]$_DFF_PN0_,1.859
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[1].u_lane.code_capture[12]$_DFF_PN0_,1.827
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[1].u_lane.code_capture[13]$_DFF_PN0_,1.836
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[1].u_lane.code_capture[14]$_DFF_PN0_,1.831
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[1].u_lane.code_capture[15]$_DFF_PN0_,1.837
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[1].u_lane.code_capture[16]$_DFF_PN0_,1.846
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[1].u_lane.code_capture[17]$_DFF_PN0_,1.846
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[1].u_lane.code_capture[18]$_DFF_PN0_,1.848
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[1].u_lane.code_capture[19]$_DFF_PN0_,1.853
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[1].u_lane.code_capture[1]$_DFF_PN0_,1.842
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[1].u_lane.code_capture[20]$_DFF_PN0_,1.850
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[1].u_lane.code_capture[21]$_DFF_PN0_,1.851
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[1].u_lane.code_capture[22]$_DFF_PN0_,1.860
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[1].u_lane.code_capture[23]$_DFF_PN0_,1.868
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[1].u_lane.code_capture[24]$_DFF_PN0_,1.856
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[1].u_lane.code_capture[25]$_DFF_PN0_,1.844
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[1].u_lane.code_capture[26]$_DFF_PN0_,1.847
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[1].u_lane.code_capture[27]$_DFF_PN0_,1.853
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[1].u_lane.code_capture[28]$_DFF_PN0_,1.859
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[1].u_lane.code_capture[29]$_DFF_PN0_,1.857
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[1].u_lane.code_capture[2]$_DFF_PN0_,1.834
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[1].u_lane.code_capture[30]$_DFF_PN0_,1.861
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[1].u_lane.code_capture[31]$_DFF_PN0_,1.843
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[1].u_lane.code_capture[3]$_DFF_PN0_,1.836
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[1].u_lane.code_capture[4]$_DFF_PN0_,1.838
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[1].u_lane.code_capture[5]$_DFF_PN0_,1.837
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[1].u_lane.code_capture[6]$_DFF_PN0_,1.832
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[1].u_lane.code_capture[7]$_DFF_PN0_,1.832
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[1].u_lane.code_capture[8]$_DFF_PN0_,1.846
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[1].u_lane.code_capture[9]$_DFF_PN0_,1.838
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[1].u_lane.history_capture[0]$_DFF_PN0_,0.357
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[1].u_lane.history_capture[10]$_DFF_PN0_,0.359
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[1].u_lane.history_capture[11]$_DFF_PN0_,0.374
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[1].u_lane.history_capture[12]$_DFF_PN0_,0.375
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[1].u_lane.history_capture[13]$_DFF_PN0_,0.376
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[1].u_lane.history_capture[14]$_DFF_PN0_,0.395
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[1].u_lane.history_capture[15]$_DFF_PN0_,0.397
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[1].u_lane.history_capture[16]$_DFF_PN0_,0.403
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[1].u_lane.history_capture[17]$_DFF_PN0_,0.369
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[1].u_lane.history_capture[18]$_DFF_PN0_,0.369
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[1].u_lane.history_capture[19]$_DFF_PN0_,0.367
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[1].u_lane.history_capture[1]$_DFF_PN0_,0.356
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[1].u_lane.history_capture[20]$_DFF_PN0_,0.369
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[1].u_lane.history_capture[21]$_DFF_PN0_,0.370
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[1].u_lane.history_capture[22]$_DFF_PN0_,0.373
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[1].u_lane.history_capture[23]$_DFF_PN0_,0.360
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[1].u_lane.history_capture[24]$_DFF_PN0_,0.368
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[1].u_lane.history_capture[25]$_DFF_PN0_,0.367
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[1].u_lane.history_capture[26]$_DFF_PN0_,0.362
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[1].u_lane.history_capture[27]$_DFF_PN0_,0.369
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[1].u_lane.history_capture[28]$_DFF_PN0_,0.367
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[1].u_lane.history_capture[29]$_DFF_PN0_,0.362
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[1].u_lane.history_capture[2]$_DFF_PN0_,0.360
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[1].u_lane.history_capture[30]$_DFF_PN0_,0.357
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[1].u_lane.history_capture[31]$_DFF_PN0_,0.357
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[1].u_lane.history_capture[3]$_DFF_PN0_,0.364
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[1].u_lane.history_capture[4]$_DFF_PN0_,0.348
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[1].u_lane.history_capture[5]$_DFF_PN0_,0.347
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[1].u_lane.history_capture[6]$_DFF_PN0_,0.350
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[1].u_lane.history_capture[7]$_DFF_PN0_,0.389
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[1].u_lane.history_capture[8]$_DFF_PN0_,0.385
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[1].u_lane.history_capture[9]$_DFF_PN0_,0.359
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[2].u_lane.code_capture[0]$_DFF_PN0_,1.829
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[2].u_lane.code_capture[10]$_DFF_PN0_,1.851
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[2].u_lane.code_capture[11]$_DFF_PN0_,1.850
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[2].u_lane.code_capture[12]$_DFF_PN0_,1.851
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[2].u_lane.code_capture[13]$_DFF_PN0_,1.843
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[2].u_lane.code_capture[14]$_DFF_PN0_,1.842
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[2].u_lane.code_capture[15]$_DFF_PN0_,1.842
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[2].u_lane.code_capture[16]$_DFF_PN0_,1.894
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[2].u_lane.code_capture[17]$_DFF_PN0_,1.892
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[2].u_lane.code_capture[18]$_DFF_PN0_,1.838
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[2].u_lane.code_capture[19]$_DFF_PN0_,1.850
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[2].u_lane.code_capture[1]$_DFF_PN0_,1.835
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[2].u_lane.code_capture[20]$_DFF_PN0_,1.848
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[2].u_lane.code_capture[21]$_DFF_PN0_,1.856
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[2].u_lane.code_capture[22]$_DFF_PN0_,1.850
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[2].u_lane.code_capture[23]$_DFF_PN0_,1.854
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[2].u_lane.code_capture[24]$_DFF_PN0_,1.861
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[2].u_lane.code_capture[25]$_DFF_PN0_,1.878
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[2].u_lane.code_capture[26]$_DFF_PN0_,1.865
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[2].u_lane.code_capture[27]$_DFF_PN0_,1.880
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[2].u_lane.code_capture[28]$_DFF_PN0_,1.870
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[2].u_lane.code_capture[29]$_DFF_PN0_,1.879
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[2].u_lane.code_capture[2]$_DFF_PN0_,1.829
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[2].u_lane.code_capture[30]$_DFF_PN0_,1.878
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[2].u_lane.code_capture[31]$_DFF_PN0_,1.884
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[2].u_lane.code_capture[3]$_DFF_PN0_,1.820
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[2].u_lane.code_capture[4]$_DFF_PN0_,1.818
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[2].u_lane.code_capture[5]$_DFF_PN0_,1.824
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[2].u_lane.code_capture[6]$_DFF_PN0_,1.816
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[2].u_lane.code_capture[7]$_DFF_PN0_,1.829
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[2].u_lane.code_capture[8]$_DFF_PN0_,1.823
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[2].u_lane.code_capture[9]$_DFF_PN0_,1.857
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[2].u_lane.history_capture[0]$_DFF_PN0_,0.340
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[2].u_lane.history_capture[10]$_DFF_PN0_,0.360
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[2].u_lane.history_capture[11]$_DFF_PN0_,0.359
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[2].u_lane.history_capture[12]$_DFF_PN0_,0.379
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[2].u_lane.history_capture[13]$_DFF_PN0_,0.395
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[2].u_lane.history_capture[14]$_DFF_PN0_,0.384
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[2].u_lane.history_capture[15]$_DFF_PN0_,0.383
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[2].u_lane.history_capture[16]$_DFF_PN0_,0.390
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[2].u_lane.history_capture[17]$_DFF_PN0_,0.369
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[2].u_lane.history_capture[18]$_DFF_PN0_,0.369
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[2].u_lane.history_capture[19]$_DFF_PN0_,0.375
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[2].u_lane.history_capture[1]$_DFF_PN0_,0.341
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[2].u_lane.history_capture[20]$_DFF_PN0_,0.369
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[2].u_lane.history_capture[21]$_DFF_PN0_,0.384
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[2].u_lane.history_capture[22]$_DFF_PN0_,0.385
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[2].u_lane.history_capture[23]$_DFF_PN0_,0.360
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[2].u_lane.history_capture[24]$_DFF_PN0_,0.361
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[2].u_lane.history_capture[25]$_DFF_PN0_,0.355
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[2].u_lane.history_capture[26]$_DFF_PN0_,0.358
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[2].u_lane.history_capture[27]$_DFF_PN0_,0.354
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[2].u_lane.history_capture[28]$_DFF_PN0_,0.358
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[2].u_lane.history_capture[29]$_DFF_PN0_,0.356
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[2].u_lane.history_capture[2]$_DFF_PN0_,0.331
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[2].u_lane.history_capture[30]$_DFF_PN0_,0.360
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[2].u_lane.history_capture[31]$_DFF_PN0_,0.332
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[2].u_lane.history_capture[3]$_DFF_PN0_,0.332
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[2].u_lane.history_capture[4]$_DFF_PN0_,0.370
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[2].u_lane.history_capture[5]$_DFF_PN0_,0.365
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[2].u_lane.history_capture[6]$_DFF_PN0_,0.369
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[2].u_lane.history_capture[7]$_DFF_PN0_,0.374
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[2].u_lane.history_capture[8]$_DFF_PN0_,0.373
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[2].u_lane.history_capture[9]$_DFF_PN0_,0.365
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[3].u_lane.code_capture[0]$_DFF_PN0_,1.837
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[3].u_lane.code_capture[10]$_DFF_PN0_,1.845
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[3].u_lane.code_capture[11]$_DFF_PN0_,1.831
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[3].u_lane.code_capture[12]$_DFF_PN0_,1.828
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[3].u_lane.code_capture[13]$_DFF_PN0_,1.840
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[3].u_lane.code_capture[14]$_DFF_PN0_,1.841
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[3].u_lane.code_capture[15]$_DFF_PN0_,1.832
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[3].u_lane.code_capture[16]$_DFF_PN0_,1.830
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[3].u_lane.code_capture[17]$_DFF_PN0_,1.836
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[3].u_lane.code_capture[18]$_DFF_PN0_,1.827
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[3].u_lane.code_capture[19]$_DFF_PN0_,1.831
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[3].u_lane.code_capture[1]$_DFF_PN0_,1.817
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[3].u_lane.code_capture[20]$_DFF_PN0_,1.841
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[3].u_lane.code_capture[21]$_DFF_PN0_,1.834
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[3].u_lane.code_capture[22]$_DFF_PN0_,1.831
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[3].u_lane.code_capture[23]$_DFF_PN0_,1.827
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[3].u_lane.code_capture[24]$_DFF_PN0_,1.834
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[3].u_lane.code_capture[25]$_DFF_PN0_,1.830
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[3].u_lane.code_capture[26]$_DFF_PN0_,1.844
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[3].u_lane.code_capture[27]$_DFF_PN0_,1.847
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[3].u_lane.code_capture[28]$_DFF_PN0_,1.837
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[3].u_lane.code_capture[29]$_DFF_PN0_,1.834
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[3].u_lane.code_capture[2]$_DFF_PN0_,1.828
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[3].u_lane.code_capture[30]$_DFF_PN0_,1.832
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[3].u_lane.code_capture[31]$_DFF_PN0_,1.829
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[3].u_lane.code_capture[3]$_DFF_PN0_,1.829
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[3].u_lane.code_capture[4]$_DFF_PN0_,1.823
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[3].u_lane.code_capture[5]$_DFF_PN0_,1.820
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[3].u_lane.code_capture[6]$_DFF_PN0_,1.820
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[3].u_lane.code_capture[7]$_DFF_PN0_,1.822
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[3].u_lane.code_capture[8]$_DFF_PN0_,1.845
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[3].u_lane.code_capture[9]$_DFF_PN0_,1.838
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[3].u_lane.history_capture[0]$_DFF_PN0_,0.312
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[3].u_lane.history_capture[10]$_DFF_PN0_,0.349
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[3].u_lane.history_capture[11]$_DFF_PN0_,0.347
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[3].u_lane.history_capture[12]$_DFF_PN0_,0.346
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[3].u_lane.history_capture[13]$_DFF_PN0_,0.367
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[3].u_lane.history_capture[14]$_DFF_PN0_,0.351
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[3].u_lane.history_capture[15]$_DFF_PN0_,0.348
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[3].u_lane.history_capture[16]$_DFF_PN0_,0.349
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[3].u_lane.history_capture[17]$_DFF_PN0_,0.364
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[3].u_lane.history_capture[18]$_DFF_PN0_,0.376
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[3].u_lane.history_capture[19]$_DFF_PN0_,0.348
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[3].u_lane.history_capture[1]$_DFF_PN0_,0.315
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[3].u_lane.history_capture[20]$_DFF_PN0_,0.348
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[3].u_lane.history_capture[21]$_DFF_PN0_,0.380
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[3].u_lane.history_capture[22]$_DFF_PN0_,0.380
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[3].u_lane.history_capture[23]$_DFF_PN0_,0.382
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[3].u_lane.history_capture[24]$_DFF_PN0_,0.367
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[3].u_lane.history_capture[25]$_DFF_PN0_,0.369
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[3].u_lane.history_capture[26]$_DFF_PN0_,0.356
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[3].u_lane.history_capture[27]$_DFF_PN0_,0.365
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[3].u_lane.history_capture[28]$_DFF_PN0_,0.365
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[3].u_lane.history_capture[29]$_DFF_PN0_,0.364
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[3].u_lane.history_capture[2]$_DFF_PN0_,0.320
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[3].u_lane.history_capture[30]$_DFF_PN0_,0.355
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[3].u_lane.history_capture[31]$_DFF_PN0_,0.361
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[3].u_lane.history_capture[3]$_DFF_PN0_,0.353
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[3].u_lane.history_capture[4]$_DFF_PN0_,0.348
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[3].u_lane.history_capture[5]$_DFF_PN0_,0.353
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[3].u_lane.history_capture[6]$_DFF_PN0_,0.349
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[3].u_lane.history_capture[7]$_DFF_PN0_,0.350
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[3].u_lane.history_capture[8]$_DFF_PN0_,0.356
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[3].u_lane.history_capture[9]$_DFF_PN0_,0.353
