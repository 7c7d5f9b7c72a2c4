// Complex multiply-accumulate

module qrd_mac (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        force_on,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic [31:0] a_in,
  input  logic [31:0] c_in,
  output logic [31:0] result
);

  localparam int LATENCY = 7;

  logic [LATENCY-1:1] valid_q;
  logic               busy;
  logic               gated_clk;
  logic [LATENCY-2:1] first_q;
  logic [LATENCY-1:1] last_q;

  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [15:0] c_q;
  logic signed [15:0] d_q;

  logic signed [15:0] a_pre_q;
  logic signed [15:0] b_pre_q;
  logic signed [15:0] c_pre_q;
  logic signed [17:0] a_plus_b_q;
  logic signed [17:0] d_minus_c_q;
  logic signed [17:0] c_plus_d_q;

  logic signed [25:0] k1_low_q;
  logic signed [24:0] k1_high_q;
  logic signed [25:0] k2_low_q;
  logic signed [24:0] k2_high_q;
  logic signed [25:0] k3_low_q;
  logic signed [24:0] k3_high_q;

  logic signed [33:0] k1_q;
  logic signed [33:0] k2_q;
  logic signed [33:0] k3_q;

  logic signed [34:0] term_real_q;
  logic signed [34:0] term_imag_q;

  logic signed [35:0] acc_real_q;
  logic signed [35:0] acc_imag_q;

  // Multiply by the unsigned low nine bits
  function automatic logic signed [25:0] product_low(
    input logic signed [15:0] multiplicand,
    input logic [8:0]         multiplier
  );
    logic signed [9:0] part;
    part = {1'b0, multiplier};
    product_low = multiplicand * part;
  endfunction

  // Multiply by the signed high nine bits
  function automatic logic signed [24:0] product_high(
    input logic signed [15:0] multiplicand,
    input logic signed [8:0]  multiplier
  );
    product_high = multiplicand * multiplier;
  endfunction

  // Round from Q8.24 to Q4.12 and saturate
  function automatic logic [15:0] round_q12(input logic signed [35:0] value);
    logic signed [24:0] rounded;
    rounded = 25'((37'(value) + 37'sd2048) >>> 12);
    if (rounded > 25'sd32767)
      round_q12 = 16'h7fff;
    else if (rounded < -25'sd32768)
      round_q12 = 16'h8000;
    else
      round_q12 = rounded[15:0];
  endfunction

  // Track terms in flight
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[LATENCY-2:1], valid};
  end

  assign busy = valid | (|valid_q);

  qrd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .force_on  (force_on),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    first_q <= {first_q[LATENCY-3:1], first};
    last_q <= {last_q[LATENCY-2:1], last};
  end

  // Capture operands
  always_ff @(posedge gated_clk) begin
    a_q <= a_in[15:0];
    b_q <= a_in[31:16];
    c_q <= c_in[15:0];
    d_q <= c_in[31:16];
  end

  // Pre-add
  always_ff @(posedge gated_clk) begin
    a_pre_q <= a_q;
    b_pre_q <= b_q;
    c_pre_q <= c_q;
    a_plus_b_q <= 18'(a_q) + 18'(b_q);
    d_minus_c_q <= 18'(d_q) - 18'(c_q);
    c_plus_d_q <= 18'(c_q) + 18'(d_q);
  end

  // Multiply, first half
  always_ff @(posedge gated_clk) begin
    k1_low_q <= product_low(c_pre_q, a_plus_b_q[8:0]);
    k1_high_q <= product_high(c_pre_q, a_plus_b_q[17:9]);
    k2_low_q <= product_low(a_pre_q, d_minus_c_q[8:0]);
    k2_high_q <= product_high(a_pre_q, d_minus_c_q[17:9]);
    k3_low_q <= product_low(b_pre_q, c_plus_d_q[8:0]);
    k3_high_q <= product_high(b_pre_q, c_plus_d_q[17:9]);
  end

  // Multiply, second half
  always_ff @(posedge gated_clk) begin
    k1_q <= (34'(k1_high_q) <<< 9) + 34'(k1_low_q);
    k2_q <= (34'(k2_high_q) <<< 9) + 34'(k2_low_q);
    k3_q <= (34'(k3_high_q) <<< 9) + 34'(k3_low_q);
  end

  // Form the term
  always_ff @(posedge gated_clk) begin
    term_real_q <= 35'(k1_q) - 35'(k3_q);
    term_imag_q <= 35'(k1_q) + 35'(k2_q);
  end

  // Accumulate
  always_ff @(posedge gated_clk) begin
    if (valid_q[5]) begin
      if (first_q[5]) begin
        acc_real_q <= 36'(term_real_q);
        acc_imag_q <= 36'(term_imag_q);
      end else begin
        acc_real_q <= acc_real_q + 36'(term_real_q);
        acc_imag_q <= acc_imag_q + 36'(term_imag_q);
      end
    end
  end

  // Round the finished sum
  always_ff @(posedge gated_clk) begin
    if (valid_q[6] && last_q[6]) begin
      result <= {round_q12(acc_imag_q), round_q12(acc_real_q)};
    end
  end

endmodule
