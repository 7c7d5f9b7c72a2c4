// Rotation lane

module qrd_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         force_on,

  input  logic         row_valid,
  input  logic [1:0]   row_tag,
  input  logic         row_tree,
  input  logic [2:0]   source0,
  input  logic [2:0]   source1,
  input  logic [1:0]   memory0,
  input  logic [1:0]   memory1,
  input  logic         half0,
  input  logic         half1,
  input  logic [31:0]  file_data0,
  input  logic [31:0]  file_data1,
  input  logic [255:0] memory_data,

  input  logic         load_valid,
  input  logic [1:0]   load_tag,
  input  logic [1:0]   quadrant_forward,
  input  logic [13:0]  direction_forward,

  output logic [31:0]  result0,
  output logic [31:0]  result1,
  output logic [31:0]  delayed_result0,
  output logic [31:0]  delayed_result1
);

  localparam int STAGES = 7;
  localparam int DEPTH = 10;

  localparam logic [2:0] SOURCE_FILE = 3'd0;
  localparam logic [2:0] SOURCE_MEMORY = 3'd1;
  localparam logic [2:0] SOURCE_ONE = 3'd3;
  localparam logic [2:0] SOURCE_MINUS_ONE = 3'd4;
  localparam logic [2:0] SOURCE_LATCH = 3'd5;

  // control pipelines on the free clock
  logic [DEPTH-1:0] valid_pipe;
  logic [STAGES:0]  load_pipe;
  logic             activity;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      load_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], row_valid};
      load_pipe <= {load_pipe[STAGES-1:0], load_valid};
    end
  end

  assign activity = row_valid || load_valid || (|valid_pipe) || (|load_pipe);

  logic gated_clk;

  qrd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (activity),
    .scan_en   (scan_en),
    .force_on  (force_on),
    .gated_clk (gated_clk)
  );

  // forwarding register for the angle unit's directions, on the free clock because a pass can start in any cycle
  logic [1:0]  quadrant_forward_q;
  logic [13:0] direction_forward_q;

  always_ff @(posedge clk) begin
    quadrant_forward_q <= quadrant_forward;
    direction_forward_q <= direction_forward;
  end

  // tags travel with loads and rows
  logic [STAGES:0][1:0] load_tag_pipe;
  logic [STAGES:0][1:0] row_tag_pipe;
  logic [DEPTH-1:0]     tree_pipe;

  assign load_tag_pipe[0] = load_tag;
  assign row_tag_pipe[0] = row_tag;

  always_ff @(posedge gated_clk) begin
    load_tag_pipe[STAGES:1] <= load_tag_pipe[STAGES-1:0];
    row_tag_pipe[STAGES:1] <= row_tag_pipe[STAGES-1:0];
    tree_pipe <= {tree_pipe[DEPTH-2:0], row_tree};
  end

  logic [STAGES:0] load_active;
  assign load_active = {load_pipe[STAGES-1:0], load_valid};

  // direction registers, one set a tag
  logic [3:0][1:0]              quadrant_held;
  logic [STAGES:1][3:0][1:0]    direction_held;
  logic [1:0]                   quadrant_used;
  logic [13:0]                  directions_used;

  // Clear the direction registers in reset so that four-state simulation sees no unknown in an idle lane.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      quadrant_held <= '0;
    end else if (load_active[0]) begin
      quadrant_held[load_tag_pipe[0]] <= quadrant_forward_q;
    end
  end

  assign quadrant_used = load_active[0] && load_tag_pipe[0] == row_tag_pipe[0] ? quadrant_forward_q
                                                                              : quadrant_held[row_tag_pipe[0]];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [1:0] forwarded;
    logic       fresh;
    assign forwarded = direction_forward_q[2*stage-1 -: 2];
    assign fresh = load_active[stage] && load_tag_pipe[stage] == row_tag_pipe[stage];

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        direction_held[stage] <= '0;
      end else if (load_active[stage]) begin
        direction_held[stage][load_tag_pipe[stage]] <= forwarded;
      end
    end

    assign directions_used[2*stage-1 -: 2] = fresh ? forwarded : direction_held[stage][row_tag_pipe[stage]];
  end

  // The first row of a pass must enter within 24 cycles of its direction load, so that at most 40 cycles pass
  // from the leader's read (up to four cycles before its vectoring issues) to the write of the first rotated row.
  localparam int FIRST_ROW_LIMIT = 24;

  logic [3:0]      waiting;
  logic [3:0][4:0] waited;

  for (genvar tag = 0; tag < 4; tag++) begin : g_pass
    always_ff @(posedge clk) begin
      if (reset) begin
        waiting[tag] <= 1'b0;
        waited[tag] <= '0;
      end else if (load_valid && load_tag == 2'(tag)) begin
        waiting[tag] <= !(row_valid && row_tag == 2'(tag));
        waited[tag] <= '0;
      end else if (row_valid && row_tag == 2'(tag)) begin
        waiting[tag] <= 1'b0;
      end else if (waiting[tag] && waited[tag] != 5'd31) begin
        waited[tag] <= waited[tag] + 5'd1;
      end
    end

    assert property (@(posedge clk) disable iff (reset)
                     !(row_valid && row_tag == 2'(tag) && waiting[tag] && waited[tag] >= 5'(FIRST_ROW_LIMIT)));
  end

  // operand selects
  logic [1:0][31:0] latched;
  logic [31:0]      operand0;
  logic [31:0]      operand1;
  logic [63:0]      word0;
  logic [63:0]      word1;

  assign word0 = memory_data[64*memory0 +: 64];
  assign word1 = memory_data[64*memory1 +: 64];

  function automatic logic [31:0] select(input logic [2:0] source, input logic [31:0] file_data,
                                         input logic [63:0] word, input logic half, input logic [31:0] latch);
    case (source)
      SOURCE_FILE: return file_data;
      SOURCE_MEMORY: return half ? word[63:32] : word[31:0];
      SOURCE_ONE: return {16'd0, 16'h1000};
      SOURCE_MINUS_ONE: return {16'd0, 16'hf000};
      SOURCE_LATCH: return latch;
      default: return '0;
    endcase
  endfunction

  assign operand0 = select(source0, file_data0, word0, half0, latched[0]);
  assign operand1 = select(source1, file_data1, word1, half1, latched[1]);

  // keep the other half of each word for the row that follows
  always_ff @(posedge gated_clk) begin
    if (row_valid) begin
      latched[0] <= word0[63:32];
      latched[1] <= word1[63:32];
    end
  end

  // two rotators, real and imaginary parts or two entries
  logic [15:0] x_a;
  logic [15:0] y_a;
  logic [15:0] x_b;
  logic [15:0] y_b;
  logic [15:0] x_a_out;
  logic [15:0] y_a_out;
  logic [15:0] x_b_out;
  logic [15:0] y_b_out;

  assign x_a = operand0[15:0];
  assign y_a = row_tree ? operand1[15:0] : operand0[31:16];
  assign x_b = row_tree ? operand0[31:16] : operand1[15:0];
  assign y_b = operand1[31:16];

  qrd_rotator u_rotator_a (
    .clk        (gated_clk),
    .x_in       (x_a),
    .y_in       (y_a),
    .quadrant   (quadrant_used),
    .directions (directions_used),
    .x_out      (x_a_out),
    .y_out      (y_a_out)
  );

  qrd_rotator u_rotator_b (
    .clk        (gated_clk),
    .x_in       (x_b),
    .y_in       (y_b),
    .quadrant   (quadrant_used),
    .directions (directions_used),
    .x_out      (x_b_out),
    .y_out      (y_b_out)
  );

  // arrange the results
  logic tree_out;
  assign tree_out = tree_pipe[DEPTH-2];

  assign result0 = tree_out ? {x_b_out, x_a_out} : {y_a_out, x_a_out};
  assign result1 = tree_out ? {y_b_out, y_a_out} : {y_b_out, x_b_out};

  always_ff @(posedge gated_clk) begin
    delayed_result0 <= result0;
    delayed_result1 <= result1;
  end

endmodule
