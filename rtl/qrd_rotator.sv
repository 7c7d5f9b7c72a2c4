// CORDIC rotation pipeline

module qrd_rotator (
  input  logic        clk,
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  input  logic [1:0]  quadrant,
  input  logic [13:0] directions,
  output logic [15:0] x_out,
  output logic [15:0] y_out
);

  localparam int STAGES = 7;

  logic [1:0]         quadrant_q;
  logic [1:0]         x_negate;
  logic [1:0]         y_negate;
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic signed [17:0] x_stage [STAGES+1];
  logic signed [17:0] y_stage [STAGES+1];

  // Add two terms, either of them negated. Negating both needs a carry of two,
  // because -a - b = ~a + ~b + 2.
  function automatic logic signed [17:0] signed_sum(
    input logic signed [17:0] a,
    input logic               negate_a,
    input logic signed [17:0] b,
    input logic               negate_b
  );
    logic [17:0] a_term;
    logic [17:0] b_term;
    logic [1:0]  carry;
    a_term = negate_a ? ~a : a;
    b_term = negate_b ? ~b : b;
    carry = {negate_a & negate_b, negate_a ^ negate_b};
    signed_sum = a_term + b_term + 18'(carry);
  endfunction

  // Scale by the inverse CORDIC gain
  function automatic logic [15:0] gain(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((value * 35'sd39797 + 35'sd32768) >>> 16);
    if (rounded > 19'sd32767)
      gain = 16'h7fff;
    else if (rounded < -19'sd32768)
      gain = 16'h8000;
    else
      gain = rounded[15:0];
  endfunction

  // Input register, widened to Q6.12
  always_ff @(posedge clk) begin
    x_stage[0] <= {{2{x_in[15]}}, x_in};
    y_stage[0] <= {{2{y_in[15]}}, y_in};
    quadrant_q <= quadrant;
  end

  // Fold the quarter turn into the first micro-rotation. Negating in stage 1
  // keeps a carry chain out of the read cycle, which follows the operand selects.
  always_comb begin
    case (quadrant_q)
      2'b10: begin
        x_negate = {directions[0], 1'b0};
        y_negate = {1'b1, directions[0]};
      end
      2'b11: begin
        x_negate = {!directions[0], 1'b1};
        y_negate = {1'b0, !directions[0]};
      end
      default: begin
        x_negate = {1'b0, !directions[0]};
        y_negate = {directions[0], 1'b0};
      end
    endcase
  end

  assign x_first = signed_sum(x_stage[0], x_negate[1], y_stage[0], x_negate[0]);
  assign y_first = signed_sum(x_stage[0], y_negate[1], y_stage[0], y_negate[0]);

  // Two micro-rotations a stage
  for (genvar k = 1; k <= STAGES; k++) begin : stage
    localparam int EVEN = 2 * k - 2;
    localparam int ODD = 2 * k - 1;

    logic signed [17:0] x_middle;
    logic signed [17:0] y_middle;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;

    if (k == 1) begin : turned
      assign x_middle = x_first;
      assign y_middle = y_first;
    end else begin : plain
      always_comb begin
        if (directions[EVEN]) begin
          x_middle = x_stage[k-1] + (y_stage[k-1] >>> EVEN);
          y_middle = y_stage[k-1] - (x_stage[k-1] >>> EVEN);
        end else begin
          x_middle = x_stage[k-1] - (y_stage[k-1] >>> EVEN);
          y_middle = y_stage[k-1] + (x_stage[k-1] >>> EVEN);
        end
      end
    end

    always_comb begin
      if (directions[ODD]) begin
        x_next = x_middle + (y_middle >>> ODD);
        y_next = y_middle - (x_middle >>> ODD);
      end else begin
        x_next = x_middle - (y_middle >>> ODD);
        y_next = y_middle + (x_middle >>> ODD);
      end
    end

    always_ff @(posedge clk) begin
      x_stage[k] <= x_next;
      y_stage[k] <= y_next;
    end
  end

  // Gain stage
  always_ff @(posedge clk) begin
    x_out <= gain(x_stage[STAGES]);
    y_out <= gain(y_stage[STAGES]);
  end

endmodule
