// CORDIC vectoring pipeline

module qrd_angle (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        force_on,
  input  logic        valid,
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  output logic [1:0]  quadrant_q,
  output logic [13:0] direction_q,
  output logic [15:0] magnitude
);

  localparam int STAGES = 7;

  logic [STAGES+1:1]  valid_q;
  logic               busy;
  logic               gated_clk;
  logic [1:0]         quadrant;
  logic               first_direction;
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

  // Track operations in flight
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= {valid_q[STAGES:1], valid};
  end

  assign busy = valid | (|valid_q);

  qrd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .force_on  (force_on),
    .gated_clk (gated_clk)
  );

  // Choose the quarter turn for the left half plane
  always_comb begin
    quadrant = 2'b00;
    if (x_in[15])
      quadrant = {1'b1, y_in[15]};
  end

  // Input register, widened to Q6.12
  always_ff @(posedge gated_clk) begin
    quadrant_q <= quadrant;
    x_stage[0] <= {{2{x_in[15]}}, x_in};
    y_stage[0] <= {{2{y_in[15]}}, y_in};
  end

  // Take the first direction from the turned y, whose sign the quadrant gives
  assign first_direction = quadrant_q[1] ? !quadrant_q[0] : !y_stage[0][17];

  // Fold the quarter turn into the first micro-rotation. Negating in stage 1
  // keeps a carry chain out of the read cycle, which follows the operand selects.
  always_comb begin
    case (quadrant_q)
      2'b10: begin
        x_negate = {first_direction, 1'b0};
        y_negate = {1'b1, first_direction};
      end
      2'b11: begin
        x_negate = {!first_direction, 1'b1};
        y_negate = {1'b0, !first_direction};
      end
      default: begin
        x_negate = {1'b0, !first_direction};
        y_negate = {first_direction, 1'b0};
      end
    endcase
  end

  assign x_first = signed_sum(x_stage[0], x_negate[1], y_stage[0], x_negate[0]);
  assign y_first = signed_sum(x_stage[0], y_negate[1], y_stage[0], y_negate[0]);

  // Two micro-rotations a stage, each steered by the sign of y
  for (genvar k = 1; k <= STAGES; k++) begin : stage
    localparam int EVEN = 2 * k - 2;
    localparam int ODD = 2 * k - 1;

    logic               even_direction;
    logic               odd_direction;
    logic signed [17:0] x_middle;
    logic signed [17:0] y_middle;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;
    logic [1:0]         direction_stage_q;

    if (k == 1) begin : turned
      assign even_direction = first_direction;
      assign x_middle = x_first;
      assign y_middle = y_first;
    end else begin : plain
      assign even_direction = !y_stage[k-1][17];

      always_comb begin
        if (even_direction) begin
          x_middle = x_stage[k-1] + (y_stage[k-1] >>> EVEN);
          y_middle = y_stage[k-1] - (x_stage[k-1] >>> EVEN);
        end else begin
          x_middle = x_stage[k-1] - (y_stage[k-1] >>> EVEN);
          y_middle = y_stage[k-1] + (x_stage[k-1] >>> EVEN);
        end
      end
    end

    assign odd_direction = !y_middle[17];

    always_comb begin
      if (odd_direction) begin
        x_next = x_middle + (y_middle >>> ODD);
        y_next = y_middle - (x_middle >>> ODD);
      end else begin
        x_next = x_middle - (y_middle >>> ODD);
        y_next = y_middle + (x_middle >>> ODD);
      end
    end

    always_ff @(posedge gated_clk) begin
      x_stage[k] <= x_next;
      y_stage[k] <= y_next;
      direction_stage_q <= {odd_direction, even_direction};
    end

    assign direction_q[ODD:EVEN] = direction_stage_q;
  end

  // Gain stage
  always_ff @(posedge gated_clk) begin
    magnitude <= gain(x_stage[STAGES]);
  end

endmodule
