// Patch logic in spare cell kinds: a configuration beat with a zero or negative sqrt_alpha is dropped

module config_reject (data, load_0, load_0_n, load_1, load_1_n, head, head_n, reset, take, drop_n, take_kept,
  drop_n_kept);

  input [15:0] data;
  input load_0;
  input load_0_n;
  input load_1;
  input load_1_n;
  input head;
  input head_n;
  input reset;
  input take;
  input drop_n;
  output take_kept;
  output drop_n_kept;

  wire nor_01, nor_23, nor_45, nor_67, nor_89, nor_1011, nor_1213;
  wire data_14_n, any_0_3, any_4_7, any_8_11, any_12_14, zero_0_7, zero_8_14, incoming_ok;
  wire bad_0_next, bad_0_n, bad_1_next, bad_1_n, alpha_bad, alpha_ok;
  wire take_kept_n, take_n, config_reject, config_reject_q_n, drop_merged;

  // zero test of the incoming sqrt_alpha, bits 14:0
  NOR2x1_ASAP7_75t_L zero_01 (.A(data[0]), .B(data[1]), .Y(nor_01));
  NOR2x1_ASAP7_75t_L zero_23 (.A(data[2]), .B(data[3]), .Y(nor_23));
  NOR2x1_ASAP7_75t_L zero_45 (.A(data[4]), .B(data[5]), .Y(nor_45));
  NOR2x1_ASAP7_75t_L zero_67 (.A(data[6]), .B(data[7]), .Y(nor_67));
  NOR2x1_ASAP7_75t_L zero_89 (.A(data[8]), .B(data[9]), .Y(nor_89));
  NOR2x1_ASAP7_75t_L zero_1011 (.A(data[10]), .B(data[11]), .Y(nor_1011));
  NOR2x1_ASAP7_75t_L zero_1213 (.A(data[12]), .B(data[13]), .Y(nor_1213));
  INVx1_ASAP7_75t_L invert_14 (.A(data[14]), .Y(data_14_n));

  NAND2x1_ASAP7_75t_L any_0 (.A(nor_01), .B(nor_23), .Y(any_0_3));
  NAND2x1_ASAP7_75t_L any_4 (.A(nor_45), .B(nor_67), .Y(any_4_7));
  NAND2x1_ASAP7_75t_L any_8 (.A(nor_89), .B(nor_1011), .Y(any_8_11));
  NAND2x1_ASAP7_75t_L any_12 (.A(nor_1213), .B(data_14_n), .Y(any_12_14));

  NOR2x1_ASAP7_75t_L zero_low (.A(any_0_3), .B(any_4_7), .Y(zero_0_7));

  // An OAI22 with its second pair tied high serves as a NOR2, here and below, since the near islands hold eight.
  OAI22x1_ASAP7_75t_L zero_high (.A1(any_8_11), .A2(any_12_14), .B1(1'b1), .B2(1'b1), .Y(zero_8_14));

  // sqrt_alpha from 1 to 32767
  AOI22x1_ASAP7_75t_L positive (.A1(zero_0_7), .A2(zero_8_14), .B1(data[15]), .B2(1'b1), .Y(incoming_ok));

  // Note the test in each buffer entry as it loads, on a spare flip-flop.
  AOI22x1_ASAP7_75t_L note_0 (.A1(load_0), .A2(incoming_ok), .B1(load_0_n), .B2(bad_0_n), .Y(bad_0_next));
  SDFHx1_ASAP7_75t_L flag_0 (.D(bad_0_next), .QN(bad_0_n));
  AOI22x1_ASAP7_75t_L note_1 (.A1(load_1), .A2(incoming_ok), .B1(load_1_n), .B2(bad_1_n), .Y(bad_1_next));
  SDFHx1_ASAP7_75t_L flag_1 (.D(bad_1_next), .QN(bad_1_n));

  // test of the head entry
  AOI22x1_ASAP7_75t_L head_flag (.A1(head), .A2(bad_1_n), .B1(head_n), .B2(bad_0_n), .Y(alpha_bad));
  INVx1_ASAP7_75t_L positive_head (.A(alpha_bad), .Y(alpha_ok));

  // configuration take, kept only for a positive sqrt_alpha
  NAND2x1_ASAP7_75t_L keep_n (.A(take), .B(alpha_ok), .Y(take_kept_n));
  INVx1_ASAP7_75t_L keep (.A(take_kept_n), .Y(take_kept));

  // Register the reject, because the dropped-packet counter sits across the block.
  INVx1_ASAP7_75t_L take_low (.A(take), .Y(take_n));
  OAI22x1_ASAP7_75t_L reject (.A1(take_n), .A2(alpha_ok), .B1(1'b1), .B2(1'b1), .Y(config_reject));
  SDFHx1_ASAP7_75t_L reject_reg (.D(config_reject), .QN(config_reject_q_n));

  // Set the drop term, active low, also by a registered reject. Reset keeps the old term, which the counter's reset
  // already overrides, so that a reject taken just before reset is not counted after it.
  OAI22x1_ASAP7_75t_L drop_merge_n (.A1(config_reject_q_n), .A2(reset), .B1(drop_n), .B2(drop_n), .Y(drop_merged));
  INVx1_ASAP7_75t_L drop_merge (.A(drop_merged), .Y(drop_n_kept));

endmodule
