// Patch logic with an AND2, a kind that no spare island holds

module config_reject_and2 (head_data, take, take_kept);

  input [1:0] head_data;
  input take;
  output take_kept;

  wire any;

  NOR2x1_ASAP7_75t_L zero (.A(head_data[0]), .B(head_data[1]), .Y(any));
  AND2x2_ASAP7_75t_R keep (.A(take), .B(any), .Y(take_kept));

endmodule
