// Lag-sum saturation flag of release 1.3.1 on the spare cells of the 1250 MHz base.
// Written by eco/saturation_patch.py.
module saturation_patch (
  (* driver = "_108275_/CON" *) input wire carry_re_n,
  (* driver = "_106804_/CON" *) input wire carry_im_n,
  (* driver = "u_lag_accumulator.read_register[63]$_DFF_P_/QN" *) input wire read_sign_re_n,
  (* driver = "u_lag_accumulator.read_register[31]$_DFF_P_/QN" *) input wire read_sign_im_n,
  (* driver = "u_lag_accumulator.hold_re[13]$_DFFE_PP_/QN" *) input wire step_sign_re_n,
  (* driver = "u_lag_accumulator.hold_im[13]$_DFFE_PP_/QN" *) input wire step_sign_im_n,
  (* driver = "u_lag_accumulator.accumulate_stage[2]$_SDFF_PP0_/QN" *) input wire accumulate_n,
  (* driver = "u_lag_accumulator.hold_first$_DFFE_PP_/QN" *) input wire hold_first_n,
  (* driver = "u_lag_accumulator.hold_address[2]$_DFFE_PP_/QN" *) input wire address2_n,
  (* driver = "u_lag_accumulator.hold_address[3]$_DFFE_PP_/QN" *) input wire address3_n,
  (* driver = "u_lag_accumulator.hold_address[4]$_DFFE_PP_/QN" *) input wire address4_n,
  (* driver = "u_lag_accumulator.hold_address[5]$_DFFE_PP_/QN" *) input wire address5_n,
  (* driver = "u_lag_accumulator.hold_address[6]$_DFFE_PP_/QN" *) input wire address6_n,
  (* driver = "u_lag_accumulator.hold_address[7]$_DFFE_PP_/QN" *) input wire address7_n,
  (* driver = "u_lag_accumulator.started$_SDFF_PP0_/QN" *) input wire started_n,
  (* driver = "u_lag_accumulator.swap$_SDFF_PP0_/QN" *) input wire swap_n,
  (* driver = "u_lag_accumulator.integrating_bank$_SDFFE_PP0P_/QN" *) input wire integrating_bank_n,
  (* driver = "u_lag_accumulator.finished_bank$_SDFFE_PP1P_/QN" *) input wire finished_bank_n,
  (* driver = "u_status_generator.estimates_current$_SDFFE_PP0P_/QN" *) input wire current_n,
  (* driver = "u_status_generator.estimates_index[0]$_SDFFE_PP0P_/QN" *) input wire index0_n,
  (* driver = "u_status_generator.estimates_index[1]$_SDFFE_PP0P_/QN" *) input wire index1_n,
  (* driver = "u_status_generator.estimates_index[2]$_SDFFE_PP0P_/QN" *) input wire index2_n,
  (* driver = "u_status_generator.estimates_index[3]$_SDFFE_PP0P_/QN" *) input wire index3_n,
  (* driver = "u_reset_tree.rst[11]$_DFF_P_/QN" *) input wire status_reset_n,
  (* net_of = "u_status_generator.status_word[20]$_SDFF_PP0_/D" *) input wire word_bit20,
  (* clock = "clk" *) input wire clock,
  (* clock = "u_status_generator.u_pending_gate" *) input wire pending_clock,
  (* clock = "u_status_generator.u_sending_gate" *) input wire sending_clock,
  (* load = "u_status_generator.status_word[20]$_SDFF_PP0_/D" *) output wire word_bit20_flagged
);

  wire above_two, accumulate, address4, address5, address6, address7, antenna0, antenna1;
  wire antenna2, antenna3, any_low, armed_im, armed_re, both_low, carry_differs_im, carry_differs_re;
  wire clear0, clear1, event_bank0, event_bank1, event_d, event_n, finished0, finished1;
  wire finished2, finished3, finished_bank, flag0_0_n, flag0_1_n, flag0_2_n, flag0_3_n, flag1_0_n;
  wire flag1_1_n, flag1_2_n, flag1_3_n, high, high_words, index0, index1, index2;
  wire index3, index_00_n, index_01_n, index_10_n, integrating_bank, low_words, middle1_n, middle2_n;
  wire next0_0, next0_1, next0_2, next0_3, next1_0, next1_1, next1_2, next1_3;
  wire none, not_both_low, pair, pending0, pending0_n, pending1, pending1_n, pending2;
  wire pending2_n, pending3, pending3_n, qualify_n, read_sign_im, saturated, sending0_n, sending1_n;
  wire sending2_n, sending3_n, sending_word, set0_0_n, set0_1_n, set0_2_n, set0_3_n, set1_0_n;
  wire set1_1_n, set1_2_n, set1_3_n, signs_differ_im, signs_differ_re, started, status_reset, upper_n;
  wire word11, word2, word5, word8;

  // SATURATION EVENT
  // A sum of like signs is clamped exactly when the carry into bit 31 differs from its sign.
  INVx1_ASAP7_75t_L u_accumulate (.A(accumulate_n), .Y(accumulate));
  NAND2x1_ASAP7_75t_L u_qualify (.A(accumulate), .B(hold_first_n), .Y(qualify_n));
  XOR2x1_ASAP7_75t_L u_signs_re (.A(read_sign_re_n), .B(step_sign_re_n), .Y(signs_differ_re));
  XOR2x1_ASAP7_75t_L u_signs_im (.A(read_sign_im_n), .B(step_sign_im_n), .Y(signs_differ_im));
  (* group = "event", near = "_108275_" *) XOR2x1_ASAP7_75t_L u_carry_re (.A(carry_re_n), .B(read_sign_re_n), .Y(carry_differs_re));
  INVx1_ASAP7_75t_L u_read_sign_im (.A(read_sign_im_n), .Y(read_sign_im));
  (* group = "event" *) XNOR2x1_ASAP7_75t_L u_carry_im (.A(carry_im_n), .B(read_sign_im), .Y(carry_differs_im));
  NOR2x1_ASAP7_75t_L u_armed_re (.A(signs_differ_re), .B(qualify_n), .Y(armed_re));
  NOR2x1_ASAP7_75t_L u_armed_im (.A(signs_differ_im), .B(qualify_n), .Y(armed_im));
  (* group = "event" *) AO22x1_ASAP7_75t_L u_event_d (.A1(carry_differs_re), .A2(armed_re), .B1(carry_differs_im), .B2(armed_im), .Y(event_d));
  (* register = "u_lag_accumulator.saturation_event", group = "event" *) SDFHx1_ASAP7_75t_L u_event (.CLK(clock), .D(event_d), .SE(1'b0), .SI(1'b0), .QN(event_n));

  // BANK OF THE DUMP
  INVx1_ASAP7_75t_L u_bank (.A(address7_n), .Y(address7));
  NOR2x1_ASAP7_75t_L u_event_bank0 (.A(event_n), .B(address7), .Y(event_bank0));
  NOR2x1_ASAP7_75t_L u_event_bank1 (.A(event_n), .B(address7_n), .Y(event_bank1));

  // ANTENNA OF THE DUMP
  // With 12 lags the antennas start at multiples of four cells, so address bits 6 to 2 decide.
  INVx1_ASAP7_75t_L u_address5 (.A(address5_n), .Y(address5));
  INVx1_ASAP7_75t_L u_address6 (.A(address6_n), .Y(address6));
  NAND2x1_ASAP7_75t_L u_any_low (.A(address3_n), .B(address2_n), .Y(any_low));
  NOR2x1_ASAP7_75t_L u_both_low (.A(address3_n), .B(address2_n), .Y(both_low));
  INVx1_ASAP7_75t_L u_not_both_low (.A(both_low), .Y(not_both_low));
  NAND2x1_ASAP7_75t_L u_high (.A(address6_n), .B(address5_n), .Y(high));
  NAND2x1_ASAP7_75t_L u_above_two (.A(address4_n), .B(not_both_low), .Y(above_two));
  NOR2x1_ASAP7_75t_L u_antenna0 (.A(high), .B(above_two), .Y(antenna0));
  AOI22x1_ASAP7_75t_L u_middle1 (.A1(address4_n), .A2(both_low), .B1(address4), .B2(address3_n), .Y(middle1_n));
  NOR2x1_ASAP7_75t_L u_antenna1 (.A(middle1_n), .B(high), .Y(antenna1));
  INVx1_ASAP7_75t_L u_address4 (.A(address4_n), .Y(address4));
  NOR2x1_ASAP7_75t_L u_pair (.A(address4_n), .B(address3_n), .Y(pair));
  NOR2x1_ASAP7_75t_L u_none (.A(address4), .B(any_low), .Y(none));
  AOI22x1_ASAP7_75t_L u_middle2 (.A1(address5_n), .A2(pair), .B1(address5), .B2(none), .Y(middle2_n));
  NOR2x1_ASAP7_75t_L u_antenna2 (.A(middle2_n), .B(address6), .Y(antenna2));
  OAI21x1_ASAP7_75t_L u_upper (.A1(address4), .A2(any_low), .B(address5), .Y(upper_n));
  NAND2x1_ASAP7_75t_L u_antenna3 (.A(address6_n), .B(upper_n), .Y(antenna3));

  // BANK CLEARS
  // Bank 0 clears until the first position after reset, and a bank clears at the swap that starts it.
  INVx1_ASAP7_75t_L u_started (.A(started_n), .Y(started));
  OAI21x1_ASAP7_75t_L u_clear0 (.A1(swap_n), .A2(integrating_bank_n), .B(started), .Y(clear0));
  INVx1_ASAP7_75t_L u_integrating_bank (.A(integrating_bank_n), .Y(integrating_bank));
  NOR2x1_ASAP7_75t_L u_clear1 (.A(swap_n), .B(integrating_bank), .Y(clear1));

  // FLAGS
  NAND2x1_ASAP7_75t_L u_set0_0 (.A(event_bank0), .B(antenna0), .Y(set0_0_n));
  AOI21x1_ASAP7_75t_L u_next0_0 (.A1(flag0_0_n), .A2(set0_0_n), .B(clear0), .Y(next0_0));
  (* register = "u_lag_accumulator.saturated_bank0[0]" *) SDFHx1_ASAP7_75t_L u_flag0_0 (.CLK(clock), .D(next0_0), .SE(1'b0), .SI(1'b0), .QN(flag0_0_n));
  NAND2x1_ASAP7_75t_L u_set0_1 (.A(event_bank0), .B(antenna1), .Y(set0_1_n));
  AOI21x1_ASAP7_75t_L u_next0_1 (.A1(flag0_1_n), .A2(set0_1_n), .B(clear0), .Y(next0_1));
  (* register = "u_lag_accumulator.saturated_bank0[1]" *) SDFHx1_ASAP7_75t_L u_flag0_1 (.CLK(clock), .D(next0_1), .SE(1'b0), .SI(1'b0), .QN(flag0_1_n));
  NAND2x1_ASAP7_75t_L u_set0_2 (.A(event_bank0), .B(antenna2), .Y(set0_2_n));
  AOI21x1_ASAP7_75t_L u_next0_2 (.A1(flag0_2_n), .A2(set0_2_n), .B(clear0), .Y(next0_2));
  (* register = "u_lag_accumulator.saturated_bank0[2]" *) SDFHx1_ASAP7_75t_L u_flag0_2 (.CLK(clock), .D(next0_2), .SE(1'b0), .SI(1'b0), .QN(flag0_2_n));
  NAND2x1_ASAP7_75t_L u_set0_3 (.A(event_bank0), .B(antenna3), .Y(set0_3_n));
  AOI21x1_ASAP7_75t_L u_next0_3 (.A1(flag0_3_n), .A2(set0_3_n), .B(clear0), .Y(next0_3));
  (* register = "u_lag_accumulator.saturated_bank0[3]" *) SDFHx1_ASAP7_75t_L u_flag0_3 (.CLK(clock), .D(next0_3), .SE(1'b0), .SI(1'b0), .QN(flag0_3_n));
  NAND2x1_ASAP7_75t_L u_set1_0 (.A(event_bank1), .B(antenna0), .Y(set1_0_n));
  AOI21x1_ASAP7_75t_L u_next1_0 (.A1(flag1_0_n), .A2(set1_0_n), .B(clear1), .Y(next1_0));
  (* register = "u_lag_accumulator.saturated_bank1[0]" *) SDFHx1_ASAP7_75t_L u_flag1_0 (.CLK(clock), .D(next1_0), .SE(1'b0), .SI(1'b0), .QN(flag1_0_n));
  NAND2x1_ASAP7_75t_L u_set1_1 (.A(event_bank1), .B(antenna1), .Y(set1_1_n));
  AOI21x1_ASAP7_75t_L u_next1_1 (.A1(flag1_1_n), .A2(set1_1_n), .B(clear1), .Y(next1_1));
  (* register = "u_lag_accumulator.saturated_bank1[1]" *) SDFHx1_ASAP7_75t_L u_flag1_1 (.CLK(clock), .D(next1_1), .SE(1'b0), .SI(1'b0), .QN(flag1_1_n));
  NAND2x1_ASAP7_75t_L u_set1_2 (.A(event_bank1), .B(antenna2), .Y(set1_2_n));
  AOI21x1_ASAP7_75t_L u_next1_2 (.A1(flag1_2_n), .A2(set1_2_n), .B(clear1), .Y(next1_2));
  (* register = "u_lag_accumulator.saturated_bank1[2]" *) SDFHx1_ASAP7_75t_L u_flag1_2 (.CLK(clock), .D(next1_2), .SE(1'b0), .SI(1'b0), .QN(flag1_2_n));
  NAND2x1_ASAP7_75t_L u_set1_3 (.A(event_bank1), .B(antenna3), .Y(set1_3_n));
  AOI21x1_ASAP7_75t_L u_next1_3 (.A1(flag1_3_n), .A2(set1_3_n), .B(clear1), .Y(next1_3));
  (* register = "u_lag_accumulator.saturated_bank1[3]" *) SDFHx1_ASAP7_75t_L u_flag1_3 (.CLK(clock), .D(next1_3), .SE(1'b0), .SI(1'b0), .QN(flag1_3_n));

  // FINISHED BANK, PENDING AND SENDING
  INVx1_ASAP7_75t_L u_finished_bank (.A(finished_bank_n), .Y(finished_bank));
  AOI22x1_ASAP7_75t_L u_finished0 (.A1(finished_bank), .A2(flag1_0_n), .B1(finished_bank_n), .B2(flag0_0_n), .Y(finished0));
  (* register = "u_status_generator.pending_saturated[0]" *) SDFHx1_ASAP7_75t_L u_pending0 (.CLK(pending_clock), .D(finished0), .SE(1'b0), .SI(1'b0), .QN(pending0_n));
  INVx1_ASAP7_75t_L u_pending_true0 (.A(pending0_n), .Y(pending0));
  (* register = "u_status_generator.sending_saturated[0]" *) SDFHx1_ASAP7_75t_L u_sending0 (.CLK(sending_clock), .D(pending0), .SE(1'b0), .SI(1'b0), .QN(sending0_n));
  AOI22x1_ASAP7_75t_L u_finished1 (.A1(finished_bank), .A2(flag1_1_n), .B1(finished_bank_n), .B2(flag0_1_n), .Y(finished1));
  (* register = "u_status_generator.pending_saturated[1]" *) SDFHx1_ASAP7_75t_L u_pending1 (.CLK(pending_clock), .D(finished1), .SE(1'b0), .SI(1'b0), .QN(pending1_n));
  INVx1_ASAP7_75t_L u_pending_true1 (.A(pending1_n), .Y(pending1));
  (* register = "u_status_generator.sending_saturated[1]" *) SDFHx1_ASAP7_75t_L u_sending1 (.CLK(sending_clock), .D(pending1), .SE(1'b0), .SI(1'b0), .QN(sending1_n));
  AOI22x1_ASAP7_75t_L u_finished2 (.A1(finished_bank), .A2(flag1_2_n), .B1(finished_bank_n), .B2(flag0_2_n), .Y(finished2));
  (* register = "u_status_generator.pending_saturated[2]" *) SDFHx1_ASAP7_75t_L u_pending2 (.CLK(pending_clock), .D(finished2), .SE(1'b0), .SI(1'b0), .QN(pending2_n));
  INVx1_ASAP7_75t_L u_pending_true2 (.A(pending2_n), .Y(pending2));
  (* register = "u_status_generator.sending_saturated[2]" *) SDFHx1_ASAP7_75t_L u_sending2 (.CLK(sending_clock), .D(pending2), .SE(1'b0), .SI(1'b0), .QN(sending2_n));
  AOI22x1_ASAP7_75t_L u_finished3 (.A1(finished_bank), .A2(flag1_3_n), .B1(finished_bank_n), .B2(flag0_3_n), .Y(finished3));
  (* register = "u_status_generator.pending_saturated[3]" *) SDFHx1_ASAP7_75t_L u_pending3 (.CLK(pending_clock), .D(finished3), .SE(1'b0), .SI(1'b0), .QN(pending3_n));
  INVx1_ASAP7_75t_L u_pending_true3 (.A(pending3_n), .Y(pending3));
  (* register = "u_status_generator.sending_saturated[3]" *) SDFHx1_ASAP7_75t_L u_sending3 (.CLK(sending_clock), .D(pending3), .SE(1'b0), .SI(1'b0), .QN(sending3_n));

  // BIT 20 OF WORDS 2, 5, 8 AND 11
  INVx1_ASAP7_75t_L u_index0 (.A(index0_n), .Y(index0));
  INVx1_ASAP7_75t_L u_index1 (.A(index1_n), .Y(index1));
  INVx1_ASAP7_75t_L u_index2 (.A(index2_n), .Y(index2));
  INVx1_ASAP7_75t_L u_index3 (.A(index3_n), .Y(index3));
  NAND2x1_ASAP7_75t_L u_index_01 (.A(index2_n), .B(index1), .Y(index_01_n));
  NAND2x1_ASAP7_75t_L u_index_00 (.A(index2_n), .B(index1_n), .Y(index_00_n));
  NAND2x1_ASAP7_75t_L u_index_10 (.A(index2), .B(index1_n), .Y(index_10_n));
  NOR2x1_ASAP7_75t_L u_word2 (.A(index_01_n), .B(sending0_n), .Y(word2));
  NOR2x1_ASAP7_75t_L u_word5 (.A(index_10_n), .B(sending1_n), .Y(word5));
  NOR2x1_ASAP7_75t_L u_word8 (.A(index_00_n), .B(sending2_n), .Y(word8));
  NOR2x1_ASAP7_75t_L u_word11 (.A(index_01_n), .B(sending3_n), .Y(word11));
  AO22x1_ASAP7_75t_L u_low_words (.A1(index0), .A2(word5), .B1(index0_n), .B2(word2), .Y(low_words));
  AO22x1_ASAP7_75t_L u_high_words (.A1(index0), .A2(word11), .B1(index0_n), .B2(word8), .Y(high_words));
  AO22x1_ASAP7_75t_L u_saturated (.A1(index3), .A2(high_words), .B1(index3_n), .B2(low_words), .Y(saturated));
  INVx1_ASAP7_75t_L u_status_reset (.A(status_reset_n), .Y(status_reset));
  NOR2x1_ASAP7_75t_L u_sending_word (.A(current_n), .B(status_reset), .Y(sending_word));

  // One gate on the word's own path, beside its register. B2 on the high tie makes it an AO21.
  (* near = "u_status_generator.status_word[20]$_SDFF_PP0_" *) AO22x1_ASAP7_75t_L u_bit20 (.A1(sending_word), .A2(saturated), .B1(word_bit20), .B2(1'b1), .Y(word_bit20_flagged));

endmodule
