// Clock gate wrapper

module qrd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic force_on,
  output logic gated_clk
);

  logic gate_enable;

  // Keep the clock running while reset is held
  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
