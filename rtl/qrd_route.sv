// Operand and write-back routing

module qrd_route
  import qrd_program_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                        clk,

  input  logic [LANES-1:0][31:0]      lane_result0,
  input  logic [LANES-1:0][31:0]      lane_result1,
  input  logic [LANES-1:0][31:0]      lane_delayed0,
  input  logic [LANES-1:0][31:0]      lane_delayed1,
  input  logic [31:0]                 mac_result,
  input  logic [15:0]                 magnitude,

  input  logic [2*LANES+1:0][31:0]    file_read_data,
  input  logic [3:0][63:0]            column_read_data,
  input  logic [1:0][63:0]            in_read_data,

  input  logic [3:0][DATA_WIDTH-1:0]  file_write_source,
  output logic [3:0][31:0]            file_write_data,

  input  logic [3:0][3:0]             column_write_mask_group,
  input  logic [3:0][1:0][DATA_WIDTH-1:0] column_write_source,
  output logic [3:0][63:0]            column_write_data,
  output logic [3:0][63:0]            column_write_mask,

  input  logic                        mac_h_half,
  input  logic                        mac_zero,
  input  logic                        mac_one,
  input  logic                        mac_in_memory,
  output logic [31:0]                 mac_a,
  output logic [31:0]                 mac_c,

  input  logic [1:0]                  angle_mode,
  input  logic [1:0]                  angle_source,
  input  logic                        angle_held,
  input  logic [1:0]                  angle_memory,
  input  logic                        angle_half,
  input  logic [15:0]                 angle_sqrt_alpha,
  input  logic                        hold_valid,
  input  logic [1:0]                  hold_source,
  input  logic [1:0]                  hold_memory,
  input  logic                        hold_half,
  output logic [15:0]                 angle_x,
  output logic [15:0]                 angle_y
);

  localparam logic [1:0] MODE_PHASE_FILE = 2'd0;
  localparam logic [1:0] MODE_PHASE_MEMORY = 2'd1;
  localparam logic [1:0] MODE_TREE_HOLD = 2'd2;

  localparam logic [1:0] FROM_PORT = 2'd0;
  localparam logic [1:0] FROM_MEMORY = 2'd1;
  localparam logic [1:0] FROM_ANGLE = 2'd2;

  localparam int MAC_PORT = 2 * LANES;
  localparam int ANGLE_PORT = 2 * LANES + 1;
  localparam int SOURCES = 1 << DATA_WIDTH;

  // results that can be written back
  logic [SOURCES-1:0][31:0] results;

  always_comb begin
    results = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      results[2*lane] = lane_result0[lane];
      results[2*lane+1] = lane_result1[lane];
      results[DATA_DELAYED+2*lane] = lane_delayed0[lane];
      results[DATA_DELAYED+2*lane+1] = lane_delayed1[lane];
    end
    results[DATA_MAC] = mac_result;
    results[DATA_ANGLE] = {16'd0, magnitude};
  end

  // register file write data
  for (genvar port = 0; port < 4; port++) begin : g_file_write
    assign file_write_data[port] = results[file_write_source[port]];
  end

  // column memory write data and mask
  for (genvar memory = 0; memory < 4; memory++) begin : g_column_write
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign column_write_data[memory][32*half +: 32] = results[column_write_source[memory][half]];
    end

    // Take each group of sixteen mask bits from its own register, so that no register drives more than sixteen macro
    // pins.
    for (genvar group = 0; group < 4; group++) begin : g_mask
      assign column_write_mask[memory][16*group +: 16] = {16{column_write_mask_group[memory][group]}};
    end
  end

  // multiply-accumulate operands
  logic [63:0] in_word;
  assign in_word = in_read_data[mac_in_memory];

  // Select with registered enables, so that a malformed tone's zero adds no gate behind the memory
  assign mac_a = ({32{mac_h_half && !mac_zero}} & in_word[63:32]) | ({32{!mac_h_half && !mac_zero}} & in_word[31:0]);
  assign mac_c = mac_one ? {16'd0, 16'h1000} : file_read_data[MAC_PORT];

  // angle unit operands
  logic [31:0]      held_source;
  logic [31:0]      direct;
  logic [15:0]      held;

  always_comb begin
    logic [63:0] word;
    word = column_read_data[hold_memory];
    case (hold_source)
      FROM_PORT: held_source = file_read_data[ANGLE_PORT];
      FROM_MEMORY: held_source = hold_half ? word[63:32] : word[31:0];
      FROM_ANGLE: held_source = {16'd0, magnitude};
      default: held_source = mac_result;
    endcase
  end

  always_comb begin
    logic [63:0] word;
    word = column_read_data[angle_memory];
    case (angle_source)
      FROM_PORT: direct = file_read_data[ANGLE_PORT];
      FROM_MEMORY: direct = angle_half ? word[63:32] : word[31:0];
      FROM_ANGLE: direct = {16'd0, magnitude};
      default: direct = mac_result;
    endcase
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      held <= held_source[15:0];
    end
  end

  always_comb begin
    case (angle_mode)
      MODE_PHASE_FILE, MODE_PHASE_MEMORY: begin
        angle_x = direct[15:0];
        angle_y = direct[31:16];
      end
      MODE_TREE_HOLD: begin
        angle_x = angle_held ? direct[15:0] : held;
        angle_y = angle_held ? held : direct[15:0];
      end
      default: begin
        angle_x = angle_sqrt_alpha;
        angle_y = direct[15:0];
      end
    endcase
  end

endmodule
