sram,pin,capture_register,slack_ns
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[0].u_lane.code_capture[0]$_DFF_PN0_,2.646
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[0].u_lane.code_capture[10]$_DFF_PN0_,2.652
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[0].u_lane.code_capture[11]$_DFF_PN0_,2.644
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[0].u_lane.code_capture[12]$_DFF_PN0_,2.646
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[0].u_lane.code_capture[13]$_DFF_PN0_,2.655
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[0].u_lane.code_capture[14]$_DFF_PN0_,2.646
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[0].u_lane.code_capture[15]$_DFF_PN0_,2.649
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[0].u_lane.code_capture[16]$_DFF_PN0_,2.644
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[0].u_lane.code_capture[17]$_DFF_PN0_,2.648
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[0].u_lane.code_capture[18]$_DFF_PN0_,2.654
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[0].u_lane.code_capture[19]$_DFF_PN0_,2.655
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[0].u_lane.code_capture[1]$_DFF_PN0_,2.652
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[0].u_lane.code_capture[20]$_DFF_PN0_,2.663
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[0].u_lane.code_capture[21]$_DFF_PN0_,2.661
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[0].u_lane.code_capture[22]$_DFF_PN0_,2.650
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[0].u_lane.code_capture[23]$_DFF_PN0_,2.656
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[0].u_lane.code_capture[24]$_DFF_PN0_,2.648
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[0].u_lane.code_capture[25]$_DFF_PN0_,2.652
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[0].u_lane.code_capture[26]$_DFF_PN0_,2.653
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[0].u_lane.code_capture[27]$_DFF_PN0_,2.642
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[0].u_lane.code_capture[28]$_DFF_PN0_,2.640
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[0].u_lane.code_capture[29]$_DFF_PN0_,2.655
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[0].u_lane.code_capture[2]$_DFF_PN0_,2.645
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[0].u_lane.code_capture[30]$_DFF_PN0_,2.653
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[0].u_lane.code_capture[31]$_DFF_PN0_,2.654
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[0].u_lane.code_capture[3]$_DFF_PN0_,2.638
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[0].u_lane.code_capture[4]$_DFF_PN0_,2.645
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[0].u_lane.code_capture[5]$_DFF_PN0_,2.650
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[0].u_lane.code_capture[6]$_DFF_PN0_,2.652
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[0].u_lane.code_capture[7]$_DFF_PN0_,2.647
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[0].u_lane.code_capture[8]$_DFF_PN0_,2.650
g_lane[0].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[0].u_lane.code_capture[9]$_DFF_PN0_,2.647
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[0].u_lane.history_capture[0]$_DFF_PN0_,1.176
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[0].u_lane.history_capture[10]$_DFF_PN0_,1.174
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[0].u_lane.history_capture[11]$_DFF_PN0_,1.175
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[0].u_lane.history_capture[12]$_DFF_PN0_,1.181
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[0].u_lane.history_capture[13]$_DFF_PN0_,1.176
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[0].u_lane.history_capture[14]$_DFF_PN0_,1.183
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[0].u_lane.history_capture[15]$_DFF_PN0_,1.183
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[0].u_lane.history_capture[16]$_DFF_PN0_,1.176
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[0].u_lane.history_capture[17]$_DFF_PN0_,1.180
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[0].u_lane.history_capture[18]$_DFF_PN0_,1.187
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[0].u_lane.history_capture[19]$_DFF_PN0_,1.178
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[0].u_lane.history_capture[1]$_DFF_PN0_,1.172
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[0].u_lane.history_capture[20]$_DFF_PN0_,1.189
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[0].u_lane.history_capture[21]$_DFF_PN0_,1.166
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[0].u_lane.history_capture[22]$_DFF_PN0_,1.166
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[0].u_lane.history_capture[23]$_DFF_PN0_,1.172
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[0].u_lane.history_capture[24]$_DFF_PN0_,1.127
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[0].u_lane.history_capture[25]$_DFF_PN0_,1.137
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[0].u_lane.history_capture[26]$_DFF_PN0_,1.134
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[0].u_lane.history_capture[27]$_DFF_PN0_,1.135
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[0].u_lane.history_capture[28]$_DFF_PN0_,1.130
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[0].u_lane.history_capture[29]$_DFF_PN0_,1.160
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[0].u_lane.history_capture[2]$_DFF_PN0_,1.179
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[0].u_lane.history_capture[30]$_DFF_PN0_,1.158
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[0].u_lane.history_capture[31]$_DFF_PN0_,1.164
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[0].u_lane.history_capture[3]$_DFF_PN0_,1.177
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[0].u_lane.history_capture[4]$_DFF_PN0_,1.177
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[0].u_lane.history_capture[5]$_DFF_PN0_,1.173
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[0].u_lane.history_capture[6]$_DFF_PN0_,1.185
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[0].u_lane.history_capture[7]$_DFF_PN0_,1.177
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[0].u_lane.history_capture[8]$_DFF_PN0_,1.178
g_lane[0].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[0].u_lane.history_capture[9]$_DFF_PN0_,1.177
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[1].u_lane.code_capture[0]$_DFF_PN0_,2.651
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[1].u_lane.code_capture[10]$_DFF_PN0_,2.675
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[1].u_lane.code_capture[11]$_DFF_PN0_,2.672
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[1].u_lane.code_capture[12]$_DFF_PN0_,2.657
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[1].u_lane.code_capture[13]$_DFF_PN0_,2.666
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[1].u_lane.code_capture[14]$_DFF_PN0_,2.656
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[1].u_lane.code_capture[15]$_DFF_PN0_,2.665
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[1].u_lane.code_capture[16]$_DFF_PN0_,2.677
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[1].u_lane.code_capture[17]$_DFF_PN0_,2.653
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[1].u_lane.code_capture[18]$_DFF_PN0_,2.654
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[1].u_lane.code_capture[19]$_DFF_PN0_,2.654
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[1].u_lane.code_capture[1]$_DFF_PN0_,2.656
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[1].u_lane.code_capture[20]$_DFF_PN0_,2.659
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[1].u_lane.code_capture[21]$_DFF_PN0_,2.638
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[1].u_lane.code_capture[22]$_DFF_PN0_,2.656
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[1].u_lane.code_capture[23]$_DFF_PN0_,2.655
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[1].u_lane.code_capture[24]$_DFF_PN0_,2.651
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[1].u_lane.code_capture[25]$_DFF_PN0_,2.649
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[1].u_lane.code_capture[26]$_DFF_PN0_,2.651
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[1].u_lane.code_capture[27]$_DFF_PN0_,2.652
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[1].u_lane.code_capture[28]$_DFF_PN0_,2.650
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[1].u_lane.code_capture[29]$_DFF_PN0_,2.647
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[1].u_lane.code_capture[2]$_DFF_PN0_,2.656
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[1].u_lane.code_capture[30]$_DFF_PN0_,2.655
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[1].u_lane.code_capture[31]$_DFF_PN0_,2.641
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[1].u_lane.code_capture[3]$_DFF_PN0_,2.647
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[1].u_lane.code_capture[4]$_DFF_PN0_,2.641
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[1].u_lane.code_capture[5]$_DFF_PN0_,2.653
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[1].u_lane.code_capture[6]$_DFF_PN0_,2.663
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[1].u_lane.code_capture[7]$_DFF_PN0_,2.667
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[1].u_lane.code_capture[8]$_DFF_PN0_,2.669
g_lane[1].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[1].u_lane.code_capture[9]$_DFF_PN0_,2.675
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[1].u_lane.history_capture[0]$_DFF_PN0_,1.174
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[1].u_lane.history_capture[10]$_DFF_PN0_,1.198
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[1].u_lane.history_capture[11]$_DFF_PN0_,1.198
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[1].u_lane.history_capture[12]$_DFF_PN0_,1.200
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[1].u_lane.history_capture[13]$_DFF_PN0_,1.196
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[1].u_lane.history_capture[14]$_DFF_PN0_,1.202
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[1].u_lane.history_capture[15]$_DFF_PN0_,1.203
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[1].u_lane.history_capture[16]$_DFF_PN0_,1.150
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[1].u_lane.history_capture[17]$_DFF_PN0_,1.164
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[1].u_lane.history_capture[18]$_DFF_PN0_,1.161
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[1].u_lane.history_capture[19]$_DFF_PN0_,1.164
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[1].u_lane.history_capture[1]$_DFF_PN0_,1.170
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[1].u_lane.history_capture[20]$_DFF_PN0_,1.151
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[1].u_lane.history_capture[21]$_DFF_PN0_,1.152
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[1].u_lane.history_capture[22]$_DFF_PN0_,1.161
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[1].u_lane.history_capture[23]$_DFF_PN0_,1.156
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[1].u_lane.history_capture[24]$_DFF_PN0_,1.157
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[1].u_lane.history_capture[25]$_DFF_PN0_,1.154
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[1].u_lane.history_capture[26]$_DFF_PN0_,1.151
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[1].u_lane.history_capture[27]$_DFF_PN0_,1.150
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[1].u_lane.history_capture[28]$_DFF_PN0_,1.148
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[1].u_lane.history_capture[29]$_DFF_PN0_,1.141
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[1].u_lane.history_capture[2]$_DFF_PN0_,1.172
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[1].u_lane.history_capture[30]$_DFF_PN0_,1.145
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[1].u_lane.history_capture[31]$_DFF_PN0_,1.143
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[1].u_lane.history_capture[3]$_DFF_PN0_,1.173
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[1].u_lane.history_capture[4]$_DFF_PN0_,1.183
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[1].u_lane.history_capture[5]$_DFF_PN0_,1.182
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[1].u_lane.history_capture[6]$_DFF_PN0_,1.184
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[1].u_lane.history_capture[7]$_DFF_PN0_,1.177
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[1].u_lane.history_capture[8]$_DFF_PN0_,1.180
g_lane[1].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[1].u_lane.history_capture[9]$_DFF_PN0_,1.169
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[2].u_lane.code_capture[0]$_DFF_PN0_,2.497
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[2].u_lane.code_capture[10]$_DFF_PN0_,2.514
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[2].u_lane.code_capture[11]$_DFF_PN0_,2.516
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[2].u_lane.code_capture[12]$_DFF_PN0_,2.507
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[2].u_lane.code_capture[13]$_DFF_PN0_,2.512
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[2].u_lane.code_capture[14]$_DFF_PN0_,2.513
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[2].u_lane.code_capture[15]$_DFF_PN0_,2.512
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[2].u_lane.code_capture[16]$_DFF_PN0_,2.507
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[2].u_lane.code_capture[17]$_DFF_PN0_,2.501
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[2].u_lane.code_capture[18]$_DFF_PN0_,2.503
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[2].u_lane.code_capture[19]$_DFF_PN0_,2.492
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[2].u_lane.code_capture[1]$_DFF_PN0_,2.494
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[2].u_lane.code_capture[20]$_DFF_PN0_,2.495
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[2].u_lane.code_capture[21]$_DFF_PN0_,2.487
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[2].u_lane.code_capture[22]$_DFF_PN0_,2.492
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[2].u_lane.code_capture[23]$_DFF_PN0_,2.492
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[2].u_lane.code_capture[24]$_DFF_PN0_,2.487
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[2].u_lane.code_capture[25]$_DFF_PN0_,2.502
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[2].u_lane.code_capture[26]$_DFF_PN0_,2.492
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[2].u_lane.code_capture[27]$_DFF_PN0_,2.493
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[2].u_lane.code_capture[28]$_DFF_PN0_,2.485
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[2].u_lane.code_capture[29]$_DFF_PN0_,2.490
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[2].u_lane.code_capture[2]$_DFF_PN0_,2.505
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[2].u_lane.code_capture[30]$_DFF_PN0_,2.490
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[2].u_lane.code_capture[31]$_DFF_PN0_,2.487
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[2].u_lane.code_capture[3]$_DFF_PN0_,2.512
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[2].u_lane.code_capture[4]$_DFF_PN0_,2.509
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[2].u_lane.code_capture[5]$_DFF_PN0_,2.514
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[2].u_lane.code_capture[6]$_DFF_PN0_,2.508
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[2].u_lane.code_capture[7]$_DFF_PN0_,2.497
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[2].u_lane.code_capture[8]$_DFF_PN0_,2.515
g_lane[2].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[2].u_lane.code_capture[9]$_DFF_PN0_,2.513
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[2].u_lane.history_capture[0]$_DFF_PN0_,1.172
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[2].u_lane.history_capture[10]$_DFF_PN0_,1.169
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[2].u_lane.history_capture[11]$_DFF_PN0_,1.168
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[2].u_lane.history_capture[12]$_DFF_PN0_,1.146
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[2].u_lane.history_capture[13]$_DFF_PN0_,1.147
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[2].u_lane.history_capture[14]$_DFF_PN0_,1.148
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[2].u_lane.history_capture[15]$_DFF_PN0_,1.145
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[2].u_lane.history_capture[16]$_DFF_PN0_,1.148
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[2].u_lane.history_capture[17]$_DFF_PN0_,1.144
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[2].u_lane.history_capture[18]$_DFF_PN0_,1.149
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[2].u_lane.history_capture[19]$_DFF_PN0_,1.131
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[2].u_lane.history_capture[1]$_DFF_PN0_,1.170
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[2].u_lane.history_capture[20]$_DFF_PN0_,1.131
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[2].u_lane.history_capture[21]$_DFF_PN0_,1.128
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[2].u_lane.history_capture[22]$_DFF_PN0_,1.148
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[2].u_lane.history_capture[23]$_DFF_PN0_,1.150
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[2].u_lane.history_capture[24]$_DFF_PN0_,1.141
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[2].u_lane.history_capture[25]$_DFF_PN0_,1.146
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[2].u_lane.history_capture[26]$_DFF_PN0_,1.150
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[2].u_lane.history_capture[27]$_DFF_PN0_,1.150
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[2].u_lane.history_capture[28]$_DFF_PN0_,1.145
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[2].u_lane.history_capture[29]$_DFF_PN0_,1.142
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[2].u_lane.history_capture[2]$_DFF_PN0_,1.172
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[2].u_lane.history_capture[30]$_DFF_PN0_,1.144
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[2].u_lane.history_capture[31]$_DFF_PN0_,1.141
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[2].u_lane.history_capture[3]$_DFF_PN0_,1.177
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[2].u_lane.history_capture[4]$_DFF_PN0_,1.170
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[2].u_lane.history_capture[5]$_DFF_PN0_,1.170
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[2].u_lane.history_capture[6]$_DFF_PN0_,1.178
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[2].u_lane.history_capture[7]$_DFF_PN0_,1.180
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[2].u_lane.history_capture[8]$_DFF_PN0_,1.169
g_lane[2].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[2].u_lane.history_capture[9]$_DFF_PN0_,1.170
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[0],g_lane[3].u_lane.code_capture[0]$_DFF_PN0_,2.620
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[10],g_lane[3].u_lane.code_capture[10]$_DFF_PN0_,2.627
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[11],g_lane[3].u_lane.code_capture[11]$_DFF_PN0_,2.625
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[12],g_lane[3].u_lane.code_capture[12]$_DFF_PN0_,2.625
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[13],g_lane[3].u_lane.code_capture[13]$_DFF_PN0_,2.628
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[14],g_lane[3].u_lane.code_capture[14]$_DFF_PN0_,2.628
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[15],g_lane[3].u_lane.code_capture[15]$_DFF_PN0_,2.617
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[16],g_lane[3].u_lane.code_capture[16]$_DFF_PN0_,2.612
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[17],g_lane[3].u_lane.code_capture[17]$_DFF_PN0_,2.618
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[18],g_lane[3].u_lane.code_capture[18]$_DFF_PN0_,2.614
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[19],g_lane[3].u_lane.code_capture[19]$_DFF_PN0_,2.611
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[1],g_lane[3].u_lane.code_capture[1]$_DFF_PN0_,2.628
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[20],g_lane[3].u_lane.code_capture[20]$_DFF_PN0_,2.597
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[21],g_lane[3].u_lane.code_capture[21]$_DFF_PN0_,2.599
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[22],g_lane[3].u_lane.code_capture[22]$_DFF_PN0_,2.603
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[23],g_lane[3].u_lane.code_capture[23]$_DFF_PN0_,2.605
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[24],g_lane[3].u_lane.code_capture[24]$_DFF_PN0_,2.604
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[25],g_lane[3].u_lane.code_capture[25]$_DFF_PN0_,2.606
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[26],g_lane[3].u_lane.code_capture[26]$_DFF_PN0_,2.602
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[27],g_lane[3].u_lane.code_capture[27]$_DFF_PN0_,2.597
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[28],g_lane[3].u_lane.code_capture[28]$_DFF_PN0_,2.592
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[29],g_lane[3].u_lane.code_capture[29]$_DFF_PN0_,2.598
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[2],g_lane[3].u_lane.code_capture[2]$_DFF_PN0_,2.626
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[30],g_lane[3].u_lane.code_capture[30]$_DFF_PN0_,2.600
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[31],g_lane[3].u_lane.code_capture[31]$_DFF_PN0_,2.600
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[3],g_lane[3].u_lane.code_capture[3]$_DFF_PN0_,2.625
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[4],g_lane[3].u_lane.code_capture[4]$_DFF_PN0_,2.624
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[5],g_lane[3].u_lane.code_capture[5]$_DFF_PN0_,2.615
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[6],g_lane[3].u_lane.code_capture[6]$_DFF_PN0_,2.622
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[7],g_lane[3].u_lane.code_capture[7]$_DFF_PN0_,2.629
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[8],g_lane[3].u_lane.code_capture[8]$_DFF_PN0_,2.617
g_lane[3].u_lane.u_code_ram.u_macro,A_DOUT[9],g_lane[3].u_lane.code_capture[9]$_DFF_PN0_,2.604
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[0],g_lane[3].u_lane.history_capture[0]$_DFF_PN0_,1.105
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[10],g_lane[3].u_lane.history_capture[10]$_DFF_PN0_,1.147
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[11],g_lane[3].u_lane.history_capture[11]$_DFF_PN0_,1.162
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[12],g_lane[3].u_lane.history_capture[12]$_DFF_PN0_,1.158
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[13],g_lane[3].u_lane.history_capture[13]$_DFF_PN0_,1.162
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[14],g_lane[3].u_lane.history_capture[14]$_DFF_PN0_,1.169
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[15],g_lane[3].u_lane.history_capture[15]$_DFF_PN0_,1.169
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[16],g_lane[3].u_lane.history_capture[16]$_DFF_PN0_,1.160
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[17],g_lane[3].u_lane.history_capture[17]$_DFF_PN0_,1.157
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[18],g_lane[3].u_lane.history_capture[18]$_DFF_PN0_,1.159
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[19],g_lane[3].u_lane.history_capture[19]$_DFF_PN0_,1.161
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[1],g_lane[3].u_lane.history_capture[1]$_DFF_PN0_,1.102
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[20],g_lane[3].u_lane.history_capture[20]$_DFF_PN0_,1.143
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[21],g_lane[3].u_lane.history_capture[21]$_DFF_PN0_,1.141
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[22],g_lane[3].u_lane.history_capture[22]$_DFF_PN0_,1.148
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[23],g_lane[3].u_lane.history_capture[23]$_DFF_PN0_,1.142
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[24],g_lane[3].u_lane.history_capture[24]$_DFF_PN0_,1.151
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[25],g_lane[3].u_lane.history_capture[25]$_DFF_PN0_,1.152
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[26],g_lane[3].u_lane.history_capture[26]$_DFF_PN0_,1.143
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[27],g_lane[3].u_lane.history_capture[27]$_DFF_PN0_,1.151
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[28],g_lane[3].u_lane.history_capture[28]$_DFF_PN0_,1.133
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[29],g_lane[3].u_lane.history_capture[29]$_DFF_PN0_,1.131
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[2],g_lane[3].u_lane.history_capture[2]$_DFF_PN0_,1.115
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[30],g_lane[3].u_lane.history_capture[30]$_DFF_PN0_,1.134
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[31],g_lane[3].u_lane.history_capture[31]$_DFF_PN0_,1.132
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[3],g_lane[3].u_lane.history_capture[3]$_DFF_PN0_,1.114
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[4],g_lane[3].u_lane.history_capture[4]$_DFF_PN0_,1.118
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[5],g_lane[3].u_lane.history_capture[5]$_DFF_PN0_,1.118
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[6],g_lane[3].u_lane.history_capture[6]$_DFF_PN0_,1.171
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[7],g_lane[3].u_lane.history_capture[7]$_DFF_PN0_,1.171
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[8],g_lane[3].u_lane.history_capture[8]$_DFF_PN0_,1.172
g_lane[3].u_lane.u_history_ram.u_macro,A_DOUT[9],g_lane[3].u_lane.history_capture[9]$_DFF_PN0_,1.152
