patch_instance,master,spare,x_um,y_um,centroid_um,longest_um,longest_to,register,group
u_next0_0,AOI21x1_ASAP7_75t_L,spare_g00_aoi21_0,78.840,44.415,22.2,35.6,spare_g13_oai21_0/Y,,
u_next0_1,AOI21x1_ASAP7_75t_L,spare_g10_aoi21_0,128.736,57.105,1.9,27.0,spare_g13_oai21_0/Y,,
u_next0_2,AOI21x1_ASAP7_75t_L,spare_g07_aoi21_0,95.634,56.295,6.2,9.6,spare_g13_oai21_0/Y,,
u_next0_3,AOI21x1_ASAP7_75t_L,spare_g13_aoi21_0,103.842,55.215,14.4,24.1,spare_g02_flop_1/QN,,
u_next1_0,AOI21x1_ASAP7_75t_L,spare_g08_aoi21_0,108.000,51.165,8.6,18.7,spare_g02_nor2_0/Y,,
u_next1_1,AOI21x1_ASAP7_75t_L,spare_g17_aoi21_0,143.640,61.695,13.6,31.3,spare_g02_nor2_0/Y,,
u_next1_2,AOI21x1_ASAP7_75t_L,spare_g11_aoi21_0,85.158,65.475,13.2,55.8,spare_g02_nor2_0/Y,,
u_next1_3,AOI21x1_ASAP7_75t_L,spare_g02_aoi21_0,124.038,49.275,5.4,10.2,spare_g10_flop_0/QN,,
u_finished0,AOI22x1_ASAP7_75t_L,spare_g13_aoi22_0,103.410,54.945,4.5,24.5,spare_g02_flop_0/QN,,
u_finished1,AOI22x1_ASAP7_75t_L,spare_g10_aoi22_0,128.304,56.835,5.6,24.7,spare_g13_inv_2/Y,,
u_finished2,AOI22x1_ASAP7_75t_L,spare_g11_aoi22_0,84.726,65.205,16.1,30.5,spare_g13_inv_2/Y,,
u_finished3,AOI22x1_ASAP7_75t_L,spare_g08_aoi22_0,107.568,50.895,9.5,25.1,spare_g10_flop_0/QN,,
u_middle1,AOI22x1_ASAP7_75t_L,spare_g02_aoi22_0,123.606,49.005,15.9,31.7,u_lag_accumulator.hold_address[4]$_DFFE_PP_/QN,,
u_middle2,AOI22x1_ASAP7_75t_L,spare_g07_aoi22_0,95.202,56.025,7.5,19.0,spare_g08_nor2_1/Y,,
u_event,SDFHx1_ASAP7_75t_L,spare_g09_flop_0,79.299,86.535,27.0,56.6,spare_g13_nor2_0/A,u_lag_accumulator.saturation_event,event
u_flag0_0,SDFHx1_ASAP7_75t_L,spare_g07_flop_0,93.609,56.025,11.1,26.4,spare_g00_aoi21_0/A1,u_lag_accumulator.saturated_bank0[0],
u_flag0_1,SDFHx1_ASAP7_75t_L,spare_g17_flop_0,141.615,61.425,12.8,17.9,spare_g10_aoi22_0/B2,u_lag_accumulator.saturated_bank0[1],
u_flag0_2,SDFHx1_ASAP7_75t_L,spare_g13_flop_1,101.817,55.215,10.0,27.1,spare_g11_aoi22_0/B2,u_lag_accumulator.saturated_bank0[2],
u_flag0_3,SDFHx1_ASAP7_75t_L,spare_g02_flop_1,122.013,49.275,14.2,24.1,spare_g13_aoi21_0/A1,u_lag_accumulator.saturated_bank0[3],
u_flag1_0,SDFHx1_ASAP7_75t_L,spare_g02_flop_0,122.013,49.005,12.4,24.5,spare_g13_aoi22_0/A2,u_lag_accumulator.saturated_bank1[0],
u_flag1_1,SDFHx1_ASAP7_75t_L,spare_g17_flop_1,141.615,61.695,3.4,18.2,spare_g10_aoi22_0/A2,u_lag_accumulator.saturated_bank1[1],
u_flag1_2,SDFHx1_ASAP7_75t_L,spare_g11_flop_1,83.133,65.475,1.1,2.0,spare_g11_aoi21_0/A1,u_lag_accumulator.saturated_bank1[2],
u_flag1_3,SDFHx1_ASAP7_75t_L,spare_g10_flop_0,126.711,56.835,11.6,25.1,spare_g08_aoi22_0/A2,u_lag_accumulator.saturated_bank1[3],
u_pending0,SDFHx1_ASAP7_75t_L,spare_g08_flop_1,105.975,51.165,7.7,12.3,u_status_generator.pending_length[21]$_SDFF_PP0_/CLK,u_status_generator.pending_saturated[0],
u_pending1,SDFHx1_ASAP7_75t_L,spare_g10_flop_1,126.711,57.105,19.6,36.7,u_status_generator.pending_number[6]$_SDFF_PP0_/CLK,u_status_generator.pending_saturated[1],
u_pending2,SDFHx1_ASAP7_75t_L,spare_g04_flop_1,70.497,56.295,9.4,23.1,spare_g11_aoi22_0/Y,u_status_generator.pending_saturated[2],
u_pending3,SDFHx1_ASAP7_75t_L,spare_g08_flop_0,105.975,50.895,8.3,14.1,spare_g07_inv_1/A,u_status_generator.pending_saturated[3],
u_sending0,SDFHx1_ASAP7_75t_L,spare_g13_flop_0,101.817,54.945,9.9,26.4,spare_g11_nor2_0/B,u_status_generator.sending_saturated[0],
u_sending1,SDFHx1_ASAP7_75t_L,spare_g11_flop_0,83.133,65.205,3.3,32.0,spare_g13_inv_0/Y,u_status_generator.sending_saturated[1],
u_sending2,SDFHx1_ASAP7_75t_L,spare_g04_flop_0,70.497,56.025,2.1,3.6,spare_g04_inv_0/Y,u_status_generator.sending_saturated[2],
u_sending3,SDFHx1_ASAP7_75t_L,spare_g07_flop_1,93.609,56.295,7.8,20.3,spare_g04_nor2_1/B,u_status_generator.sending_saturated[3],
u_accumulate,INVx1_ASAP7_75t_L,spare_g11_inv_2,86.589,65.475,9.9,20.6,u_lag_accumulator.accumulate_stage[2]$_SDFF_PP0_/QN,,
u_address4,INVx1_ASAP7_75t_L,spare_g08_inv_2,109.431,51.165,4.9,16.3,spare_g02_aoi22_0/B1,,
u_address5,INVx1_ASAP7_75t_L,spare_g07_inv_2,97.065,56.295,6.4,16.4,spare_g08_oai21_0/B,,
u_address6,INVx1_ASAP7_75t_L,spare_g11_inv_0,86.427,65.475,10.4,20.6,u_lag_accumulator.hold_address[6]$_DFFE_PP_/QN,,
u_bank,INVx1_ASAP7_75t_L,spare_g07_inv_0,96.903,56.295,6.5,13.4,u_lag_accumulator.hold_address[7]$_DFFE_PP_/QN,,
u_finished_bank,INVx1_ASAP7_75t_L,spare_g13_inv_2,105.273,55.215,3.4,30.5,spare_g11_aoi22_0/A1,,
u_index0,INVx1_ASAP7_75t_L,spare_g15_inv_1,67.635,71.145,7.0,19.3,spare_g04_mux2_0/A1,,
u_index1,INVx1_ASAP7_75t_L,spare_g04_inv_2,73.953,56.295,8.9,17.4,u_status_generator.estimates_index[1]$_SDFFE_PP0P_/QN,,
u_index2,INVx1_ASAP7_75t_L,spare_g15_inv_0,67.581,71.415,2.4,5.3,u_status_generator.estimates_index[2]$_SDFFE_PP0P_/QN,,
u_index3,INVx1_ASAP7_75t_L,spare_g15_inv_2,67.743,71.415,14.7,22.9,spare_g11_mux2_0/A1,,
u_integrating_bank,INVx1_ASAP7_75t_L,spare_g02_inv_0,125.307,49.275,12.5,24.5,u_lag_accumulator.integrating_bank$_SDFFE_PP0P_/QN,,
u_not_both_low,INVx1_ASAP7_75t_L,spare_g08_inv_1,109.323,50.895,6.5,17.7,spare_g02_nor2_1/Y,,
u_pending_true0,INVx1_ASAP7_75t_L,spare_g13_inv_1,105.165,54.945,3.2,4.6,spare_g08_flop_1/QN,,
u_pending_true1,INVx1_ASAP7_75t_L,spare_g13_inv_0,105.111,55.215,6.1,32.0,spare_g11_flop_0/D,,
u_pending_true2,INVx1_ASAP7_75t_L,spare_g04_inv_0,73.791,56.295,3.4,3.6,spare_g04_flop_0/D,,
u_pending_true3,INVx1_ASAP7_75t_L,spare_g07_inv_1,96.957,56.025,5.3,14.1,spare_g08_flop_0/QN,,
u_read_sign_im,INVx1_ASAP7_75t_L,spare_g09_inv_1,82.647,86.535,7.5,12.9,u_lag_accumulator.read_register[31]$_DFF_P_/QN,,
u_started,INVx1_ASAP7_75t_L,spare_g08_inv_0,109.269,51.165,6.6,14.7,u_lag_accumulator.started$_SDFF_PP0_/QN,,
u_status_reset,INVx1_ASAP7_75t_L,spare_g11_inv_1,86.481,65.205,11.1,36.3,spare_g08_nor2_0/B,,
u_bit20,AO22x1_ASAP7_75t_L,spare_g05_mux2_0,153.225,50.085,36.2,83.9,spare_g11_mux2_0/Y,,
u_event_d,AO22x1_ASAP7_75t_L,spare_g09_mux2_0,80.865,86.805,6.2,29.1,spare_g15_nor2_1/Y,,event
u_high_words,AO22x1_ASAP7_75t_L,spare_g04_mux2_0,72.063,56.295,9.6,21.8,spare_g11_mux2_0/A2,,
u_low_words,AO22x1_ASAP7_75t_L,spare_g15_mux2_0,65.853,71.415,12.0,26.0,spare_g11_nor2_0/Y,,
u_saturated,AO22x1_ASAP7_75t_L,spare_g11_mux2_0,84.699,65.475,3.3,83.9,spare_g05_mux2_0/A2,,
u_above_two,NAND2x1_ASAP7_75t_L,spare_g13_nand2_0,104.274,54.945,2.0,11.4,u_lag_accumulator.hold_address[4]$_DFFE_PP_/QN,,
u_antenna3,NAND2x1_ASAP7_75t_L,spare_g02_nand2_0,124.470,49.005,17.4,33.9,u_lag_accumulator.hold_address[6]$_DFFE_PP_/QN,,
u_any_low,NAND2x1_ASAP7_75t_L,spare_g08_nand2_0,108.432,50.895,7.7,17.0,u_lag_accumulator.hold_address[2]$_DFFE_PP_/QN,,
u_high,NAND2x1_ASAP7_75t_L,spare_g13_nand2_1,104.598,54.945,10.0,27.1,spare_g10_nor2_0/B,,
u_index_00,NAND2x1_ASAP7_75t_L,spare_g15_nand2_1,67.068,71.145,10.3,21.1,spare_g04_nor2_0/A,,
u_index_01,NAND2x1_ASAP7_75t_L,spare_g04_nand2_1,73.278,56.025,8.0,22.1,spare_g11_nor2_0/A,,
u_index_10,NAND2x1_ASAP7_75t_L,spare_g15_nand2_0,66.744,71.145,1.8,4.7,u_status_generator.estimates_index[1]$_SDFFE_PP0P_/QN,,
u_qualify,NAND2x1_ASAP7_75t_L,spare_g11_nand2_0,85.590,65.205,8.0,24.5,spare_g09_nor2_1/B,,
u_set0_0,NAND2x1_ASAP7_75t_L,spare_g00_nand2_1,79.596,44.145,19.2,29.0,spare_g07_nor2_1/Y,,
u_set0_1,NAND2x1_ASAP7_75t_L,spare_g10_nand2_0,129.168,56.835,11.0,33.3,spare_g07_nor2_0/Y,,
u_set0_2,NAND2x1_ASAP7_75t_L,spare_g07_nand2_0,96.066,56.025,6.6,19.0,spare_g11_nor2_1/Y,,
u_set0_3,NAND2x1_ASAP7_75t_L,spare_g08_nand2_1,108.756,50.895,3.1,17.8,spare_g07_nor2_0/Y,,
u_set1_0,NAND2x1_ASAP7_75t_L,spare_g07_nand2_1,96.390,56.025,8.6,16.5,spare_g08_aoi21_0/A2,,
u_set1_1,NAND2x1_ASAP7_75t_L,spare_g10_nand2_1,129.492,56.835,4.8,26.5,spare_g13_nor2_0/Y,,
u_set1_2,NAND2x1_ASAP7_75t_L,spare_g11_nand2_1,85.914,65.205,9.3,28.7,spare_g13_nor2_0/Y,,
u_set1_3,NAND2x1_ASAP7_75t_L,spare_g02_nand2_1,124.794,49.005,9.3,26.4,spare_g13_nor2_0/Y,,
u_antenna0,NOR2x1_ASAP7_75t_L,spare_g07_nor2_1,96.714,56.025,4.0,29.0,spare_g00_nand2_1/B,,
u_antenna1,NOR2x1_ASAP7_75t_L,spare_g10_nor2_0,129.492,57.105,10.5,27.1,spare_g13_nand2_1/Y,,
u_antenna2,NOR2x1_ASAP7_75t_L,spare_g11_nor2_1,86.238,65.205,9.2,19.0,spare_g07_nand2_0/B,,
u_armed_im,NOR2x1_ASAP7_75t_L,spare_g09_nor2_1,82.404,86.535,15.3,24.5,spare_g11_nand2_0/Y,,
u_armed_re,NOR2x1_ASAP7_75t_L,spare_g15_nor2_1,67.392,71.145,13.1,29.1,spare_g09_mux2_0/A2,,
u_both_low,NOR2x1_ASAP7_75t_L,spare_g02_nor2_1,125.118,49.005,21.8,35.6,u_lag_accumulator.hold_address[2]$_DFFE_PP_/QN,,
u_clear1,NOR2x1_ASAP7_75t_L,spare_g02_nor2_0,124.794,49.275,15.7,55.8,spare_g11_aoi21_0/B,,
u_event_bank0,NOR2x1_ASAP7_75t_L,spare_g07_nor2_0,96.390,56.295,4.1,47.3,spare_g09_flop_0/QN,,
u_event_bank1,NOR2x1_ASAP7_75t_L,spare_g13_nor2_0,104.598,55.215,8.9,56.6,spare_g09_flop_0/QN,,
u_none,NOR2x1_ASAP7_75t_L,spare_g08_nor2_1,109.080,50.895,6.5,19.0,spare_g07_aoi22_0/B2,,
u_pair,NOR2x1_ASAP7_75t_L,spare_g13_nor2_1,104.922,54.945,8.0,12.1,u_lag_accumulator.hold_address[3]$_DFFE_PP_/QN,,
u_sending_word,NOR2x1_ASAP7_75t_L,spare_g08_nor2_0,108.756,51.165,12.8,47.5,u_status_generator.estimates_current$_SDFFE_PP0P_/QN,,
u_word11,NOR2x1_ASAP7_75t_L,spare_g04_nor2_1,73.602,56.025,6.2,20.3,spare_g07_flop_1/QN,,
u_word2,NOR2x1_ASAP7_75t_L,spare_g11_nor2_0,85.914,65.475,10.3,26.4,spare_g13_flop_0/QN,,
u_word5,NOR2x1_ASAP7_75t_L,spare_g15_nor2_0,67.068,71.415,7.0,22.3,spare_g11_flop_0/QN,,
u_word8,NOR2x1_ASAP7_75t_L,spare_g04_nor2_0,73.278,56.295,8.3,21.1,spare_g15_nand2_1/Y,,
u_clear0,OAI21x1_ASAP7_75t_L,spare_g13_oai21_0,103.896,54.945,1.6,35.6,spare_g00_aoi21_0/B,,
u_upper,OAI21x1_ASAP7_75t_L,spare_g08_oai21_0,108.054,50.895,2.7,18.3,spare_g02_nand2_0/B,,
u_carry_im,XNOR2x1_ASAP7_75t_L,spare_g09_xnor2_0,80.298,86.805,7.2,18.5,_106804_/CON,,event
u_carry_re,XOR2x1_ASAP7_75t_L,spare_g09_xor2_0,80.298,86.535,3.3,6.3,_108275_/CON,,event
u_signs_im,XOR2x1_ASAP7_75t_L,spare_g11_xor2_0,84.132,65.205,10.5,23.1,spare_g09_nor2_1/A,,
u_signs_re,XOR2x1_ASAP7_75t_L,spare_g15_xor2_0,65.286,71.145,14.5,30.8,u_lag_accumulator.hold_re[13]$_DFFE_PP_/QN,,
