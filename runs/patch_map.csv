patch_instance,master,spare,x_um,y_um,centroid_um,longest_um,longest_to,register,group
u_next0_0,AOI21x1_ASAP7_75t_L,spare_g09_aoi21_0,115.290,56.025,8.7,19.4,spare_g16_flop_1/QN,,
u_next0_1,AOI21x1_ASAP7_75t_L,spare_g31_aoi21_0,122.148,26.325,21.4,41.4,spare_g06_oai21_0/Y,,
u_next0_2,AOI21x1_ASAP7_75t_L,spare_g14_aoi21_0,92.988,33.885,6.1,28.8,spare_g06_oai21_0/Y,,
u_next0_3,AOI21x1_ASAP7_75t_L,spare_g07_aoi21_0,83.106,57.915,7.8,29.2,spare_g06_oai21_0/Y,,
u_next1_0,AOI21x1_ASAP7_75t_L,spare_g16_aoi21_0,135.648,54.945,7.5,20.1,spare_g09_nor2_1/Y,,
u_next1_1,AOI21x1_ASAP7_75t_L,spare_g05_aoi21_0,134.028,49.005,6.9,24.4,spare_g09_nor2_1/Y,,
u_next1_2,AOI21x1_ASAP7_75t_L,spare_g04_aoi21_0,86.346,42.525,9.3,43.3,spare_g09_nor2_1/Y,,
u_next1_3,AOI21x1_ASAP7_75t_L,spare_g06_aoi21_0,104.976,50.895,3.0,16.3,spare_g09_nor2_1/Y,,
u_finished0,AOI22x1_ASAP7_75t_L,spare_g05_aoi22_0,133.596,48.735,15.3,33.8,u_lag_accumulator.finished_bank$_SDFFE_PP1P_/QN,,
u_finished1,AOI22x1_ASAP7_75t_L,spare_g06_aoi22_0,104.544,50.625,11.2,40.1,spare_g31_flop_0/QN,,
u_finished2,AOI22x1_ASAP7_75t_L,spare_g14_aoi22_0,92.556,33.615,23.2,43.4,u_lag_accumulator.finished_bank$_SDFFE_PP1P_/QN,,
u_finished3,AOI22x1_ASAP7_75t_L,spare_g04_aoi22_0,85.914,42.255,20.6,41.4,u_lag_accumulator.finished_bank$_SDFFE_PP1P_/QN,,
u_middle1,AOI22x1_ASAP7_75t_L,spare_g16_aoi22_0,135.216,54.675,9.6,29.7,u_lag_accumulator.hold_address[3]$_DFFE_PP_/QN,,
u_middle2,AOI22x1_ASAP7_75t_L,spare_g09_aoi22_0,114.858,55.755,5.0,43.0,spare_g14_nor2_0/A,,
u_event,SDFHx1_ASAP7_75t_L,spare_g08_flop_0,79.299,80.325,21.2,55.9,spare_g06_nor2_0/A,u_lag_accumulator.saturation_event,event
u_flag0_0,SDFHx1_ASAP7_75t_L,spare_g16_flop_1,133.623,54.945,10.0,19.4,spare_g09_aoi21_0/A1,u_lag_accumulator.saturated_bank0[0],
u_flag0_1,SDFHx1_ASAP7_75t_L,spare_g31_flop_0,120.123,26.055,8.7,40.1,spare_g06_aoi22_0/B2,u_lag_accumulator.saturated_bank0[1],
u_flag0_2,SDFHx1_ASAP7_75t_L,spare_g14_flop_0,90.963,33.615,3.7,8.6,g_lane[2].u_delay_buffer.phase_delayed[5][6]$_DFF_P_/CLK,u_lag_accumulator.saturated_bank0[2],
u_flag0_3,SDFHx1_ASAP7_75t_L,spare_g07_flop_0,81.081,57.645,5.4,20.2,spare_g04_aoi22_0/B2,u_lag_accumulator.saturated_bank0[3],
u_flag1_0,SDFHx1_ASAP7_75t_L,spare_g16_flop_0,133.623,54.675,2.5,6.0,spare_g05_aoi22_0/A2,u_lag_accumulator.saturated_bank1[0],
u_flag1_1,SDFHx1_ASAP7_75t_L,spare_g05_flop_1,132.003,49.005,6.5,29.1,spare_g06_aoi22_0/A2,u_lag_accumulator.saturated_bank1[1],
u_flag1_2,SDFHx1_ASAP7_75t_L,spare_g04_flop_0,84.321,42.255,4.9,16.9,spare_g14_aoi22_0/A2,u_lag_accumulator.saturated_bank1[2],
u_flag1_3,SDFHx1_ASAP7_75t_L,spare_g06_flop_0,102.951,50.625,4.9,25.4,spare_g04_aoi22_0/A2,u_lag_accumulator.saturated_bank1[3],
u_pending0,SDFHx1_ASAP7_75t_L,spare_g05_flop_0,132.003,48.735,4.3,17.6,u_status_generator.pending_length[12]$_SDFF_PP0_/CLK,u_status_generator.pending_saturated[0],
u_pending1,SDFHx1_ASAP7_75t_L,spare_g04_flop_1,84.321,42.525,14.9,28.3,spare_g06_aoi22_0/Y,u_status_generator.pending_saturated[1],
u_pending2,SDFHx1_ASAP7_75t_L,spare_g09_flop_1,113.265,56.025,14.0,43.1,spare_g14_aoi22_0/Y,u_status_generator.pending_saturated[2],
u_pending3,SDFHx1_ASAP7_75t_L,spare_g14_flop_1,90.963,33.885,4.2,13.4,spare_g04_aoi22_0/Y,u_status_generator.pending_saturated[3],
u_sending0,SDFHx1_ASAP7_75t_L,spare_g09_flop_0,113.265,55.755,10.7,39.4,spare_g04_nor2_0/B,u_status_generator.sending_saturated[0],
u_sending1,SDFHx1_ASAP7_75t_L,spare_g07_flop_1,81.081,57.915,1.4,3.6,spare_g07_inv_1/Y,u_status_generator.sending_saturated[1],
u_sending2,SDFHx1_ASAP7_75t_L,spare_g06_flop_1,102.951,50.895,1.9,24.2,spare_g04_nor2_1/B,u_status_generator.sending_saturated[2],
u_sending3,SDFHx1_ASAP7_75t_L,spare_g31_flop_1,120.123,26.325,31.0,33.3,spare_g14_nor2_1/B,u_status_generator.sending_saturated[3],
u_accumulate,INVx1_ASAP7_75t_L,spare_g08_inv_1,82.647,80.325,26.4,53.4,u_lag_accumulator.accumulate_stage[2]$_SDFF_PP0_/QN,,
u_address4,INVx1_ASAP7_75t_L,spare_g16_inv_0,136.917,54.945,12.0,27.9,u_lag_accumulator.hold_address[4]$_DFFE_PP_/QN,,
u_address5,INVx1_ASAP7_75t_L,spare_g09_inv_0,116.559,56.025,2.9,6.2,u_lag_accumulator.hold_address[5]$_DFFE_PP_/QN,,
u_address6,INVx1_ASAP7_75t_L,spare_g06_inv_0,106.245,50.895,6.2,29.5,spare_g14_nor2_0/B,,
u_bank,INVx1_ASAP7_75t_L,spare_g07_inv_2,84.537,57.915,16.0,32.6,u_lag_accumulator.hold_address[7]$_DFFE_PP_/QN,,
u_finished_bank,INVx1_ASAP7_75t_L,spare_g06_inv_1,106.299,50.625,4.6,30.8,spare_g14_aoi22_0/A1,,
u_index0,INVx1_ASAP7_75t_L,spare_g04_inv_0,87.615,42.525,8.2,20.4,spare_g07_mux2_0/A1,,
u_index1,INVx1_ASAP7_75t_L,spare_g04_inv_1,87.669,42.255,2.4,5.3,u_status_generator.estimates_index[1]$_SDFFE_PP0P_/QN,,
u_index2,INVx1_ASAP7_75t_L,spare_g07_inv_0,84.375,57.915,8.6,17.8,u_status_generator.estimates_index[2]$_SDFFE_PP0P_/QN,,
u_index3,INVx1_ASAP7_75t_L,spare_g04_inv_2,87.777,42.525,15.3,25.1,spare_g06_mux2_0/A1,,
u_integrating_bank,INVx1_ASAP7_75t_L,spare_g09_inv_2,116.721,56.025,3.3,6.6,u_lag_accumulator.integrating_bank$_SDFFE_PP0P_/QN,,
u_not_both_low,INVx1_ASAP7_75t_L,spare_g16_inv_1,136.971,54.675,0.7,0.8,spare_g16_nor2_0/Y,,
u_pending_true0,INVx1_ASAP7_75t_L,spare_g05_inv_0,135.297,49.005,15.9,28.8,spare_g09_flop_0/D,,
u_pending_true1,INVx1_ASAP7_75t_L,spare_g07_inv_1,84.429,57.645,9.2,15.2,spare_g04_flop_1/QN,,
u_pending_true2,INVx1_ASAP7_75t_L,spare_g09_inv_1,116.613,55.755,10.8,18.5,spare_g06_flop_1/D,,
u_pending_true3,INVx1_ASAP7_75t_L,spare_g14_inv_1,94.311,33.615,14.7,33.1,spare_g31_flop_1/D,,
u_started,INVx1_ASAP7_75t_L,spare_g06_inv_2,106.407,50.895,8.5,15.9,u_lag_accumulator.started$_SDFF_PP0_/QN,,
u_status_reset,INVx1_ASAP7_75t_L,spare_g14_inv_2,94.419,33.885,20.6,28.4,spare_g06_nor2_1/B,,
u_bit20,AO22x1_ASAP7_75t_L,spare_g05_mux2_0,133.569,49.005,18.8,30.9,spare_g06_mux2_0/Y,,
u_event_d,AO22x1_ASAP7_75t_L,spare_g08_mux2_0,80.865,80.595,0.2,1.8,spare_g08_flop_0/D,,event
u_high_words,AO22x1_ASAP7_75t_L,spare_g04_mux2_0,85.887,42.525,7.9,27.0,spare_g06_mux2_0/A2,,
u_low_words,AO22x1_ASAP7_75t_L,spare_g07_mux2_0,82.647,57.915,17.6,28.9,spare_g06_mux2_0/B2,,
u_saturated,AO22x1_ASAP7_75t_L,spare_g06_mux2_0,104.517,50.895,11.9,30.9,spare_g05_mux2_0/A2,,
u_above_two,NAND2x1_ASAP7_75t_L,spare_g16_nand2_1,136.404,54.675,8.9,27.6,u_lag_accumulator.hold_address[4]$_DFFE_PP_/QN,,
u_antenna3,NAND2x1_ASAP7_75t_L,spare_g07_nand2_1,83.862,57.645,24.3,33.4,spare_g09_oai21_0/Y,,
u_any_low,NAND2x1_ASAP7_75t_L,spare_g09_nand2_1,116.046,55.755,3.9,25.5,spare_g05_nor2_0/B,,
u_high,NAND2x1_ASAP7_75t_L,spare_g16_nand2_0,136.080,54.675,13.1,31.1,u_lag_accumulator.hold_address[6]$_DFFE_PP_/QN,,
u_index_00,NAND2x1_ASAP7_75t_L,spare_g04_nand2_0,86.778,42.255,4.6,6.8,u_status_generator.estimates_index[2]$_SDFFE_PP0P_/QN,,
u_index_01,NAND2x1_ASAP7_75t_L,spare_g04_nand2_1,87.102,42.255,3.8,15.6,spare_g14_nor2_1/A,,
u_index_10,NAND2x1_ASAP7_75t_L,spare_g07_nand2_0,83.538,57.645,5.8,16.8,u_status_generator.estimates_index[1]$_SDFFE_PP0P_/QN,,
u_qualify,NAND2x1_ASAP7_75t_L,spare_g08_nand2_1,82.080,80.325,8.4,32.8,u_lag_accumulator.hold_first$_DFFE_PP_/QN,,
u_set0_0,NAND2x1_ASAP7_75t_L,spare_g09_nand2_0,115.722,55.755,4.0,33.4,spare_g07_nor2_1/Y,,
u_set0_1,NAND2x1_ASAP7_75t_L,spare_g06_nand2_1,105.732,50.625,14.5,40.7,spare_g31_aoi21_0/A2,,
u_set0_2,NAND2x1_ASAP7_75t_L,spare_g14_nand2_0,93.420,33.615,11.3,33.3,spare_g07_nor2_1/Y,,
u_set0_3,NAND2x1_ASAP7_75t_L,spare_g08_nand2_0,81.756,80.325,24.6,25.1,spare_g07_nor2_1/Y,,
u_set1_0,NAND2x1_ASAP7_75t_L,spare_g05_nand2_1,134.784,48.735,13.5,31.2,spare_g06_nor2_0/Y,,
u_set1_1,NAND2x1_ASAP7_75t_L,spare_g05_nand2_0,134.460,48.735,10.3,30.9,spare_g06_nor2_0/Y,,
u_set1_2,NAND2x1_ASAP7_75t_L,spare_g14_nand2_1,93.744,33.615,10.4,29.3,spare_g06_nor2_0/Y,,
u_set1_3,NAND2x1_ASAP7_75t_L,spare_g06_nand2_0,105.408,50.625,9.7,28.6,spare_g07_nand2_1/Y,,
u_antenna0,NOR2x1_ASAP7_75t_L,spare_g16_nor2_1,136.728,54.675,7.2,22.1,spare_g09_nand2_0/B,,
u_antenna1,NOR2x1_ASAP7_75t_L,spare_g05_nor2_1,135.108,48.735,10.7,31.3,spare_g06_nand2_1/B,,
u_antenna2,NOR2x1_ASAP7_75t_L,spare_g14_nor2_0,93.744,33.885,17.9,43.0,spare_g09_aoi22_0/Y,,
u_armed_im,NOR2x1_ASAP7_75t_L,spare_g08_nor2_1,82.404,80.325,8.2,23.0,spare_g07_xor2_0/Y,,
u_armed_re,NOR2x1_ASAP7_75t_L,spare_g08_nor2_0,82.080,80.595,8.1,22.9,spare_g12_xor2_0/Y,,
u_both_low,NOR2x1_ASAP7_75t_L,spare_g16_nor2_0,136.404,54.945,14.8,30.6,u_lag_accumulator.hold_address[3]$_DFFE_PP_/QN,,
u_clear1,NOR2x1_ASAP7_75t_L,spare_g09_nor2_1,116.370,55.755,7.8,43.3,spare_g04_aoi21_0/B,,
u_event_bank0,NOR2x1_ASAP7_75t_L,spare_g07_nor2_1,84.186,57.645,11.3,33.4,spare_g09_nand2_0/A,,
u_event_bank1,NOR2x1_ASAP7_75t_L,spare_g06_nor2_0,105.732,50.895,7.5,55.9,spare_g08_flop_0/QN,,
u_none,NOR2x1_ASAP7_75t_L,spare_g05_nor2_0,134.784,49.005,18.7,26.7,spare_g09_aoi22_0/B2,,
u_pair,NOR2x1_ASAP7_75t_L,spare_g09_nor2_0,116.046,56.025,5.3,9.2,u_lag_accumulator.hold_address[3]$_DFFE_PP_/QN,,
u_sending_word,NOR2x1_ASAP7_75t_L,spare_g06_nor2_1,106.056,50.625,7.8,29.1,spare_g05_mux2_0/A1,,
u_word11,NOR2x1_ASAP7_75t_L,spare_g14_nor2_1,94.068,33.615,7.1,33.3,spare_g31_flop_1/QN,,
u_word2,NOR2x1_ASAP7_75t_L,spare_g04_nor2_0,87.102,42.525,16.7,39.4,spare_g09_flop_0/QN,,
u_word5,NOR2x1_ASAP7_75t_L,spare_g07_nor2_0,83.862,57.915,1.5,2.8,spare_g07_flop_1/QN,,
u_word8,NOR2x1_ASAP7_75t_L,spare_g04_nor2_1,87.426,42.255,7.4,24.2,spare_g06_flop_1/QN,,
u_clear0,OAI21x1_ASAP7_75t_L,spare_g06_oai21_0,105.030,50.625,2.6,41.4,spare_g31_aoi21_0/B,,
u_upper,OAI21x1_ASAP7_75t_L,spare_g09_oai21_0,115.344,55.755,2.3,33.4,spare_g07_nand2_1/B,,
u_carry_re,XNOR2x1_ASAP7_75t_L,spare_g08_xnor2_0,80.298,80.595,3.7,5.8,u_lag_accumulator.read_register[63]$_DFF_P_/QN,,event
u_carry_im,XOR2x1_ASAP7_75t_L,spare_g08_xor2_0,80.298,80.325,5.5,11.0,u_lag_accumulator.read_register[31]$_DFF_P_/QN,,event
u_signs_im,XOR2x1_ASAP7_75t_L,spare_g07_xor2_0,82.080,57.645,19.9,23.0,spare_g08_nor2_1/A,,
u_signs_re,XOR2x1_ASAP7_75t_L,spare_g12_xor2_0,64.044,75.735,21.8,26.9,u_lag_accumulator.read_register[63]$_DFF_P_/QN,,
