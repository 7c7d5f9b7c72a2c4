// Sequencer

module qrd_seq
  import qrd_program_pkg::*;
  import qrd_fields_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   estimate_available,
  input  logic [15:0]            start_sequence,
  input  logic [15:0]            start_sqrt_alpha,
  input  logic                   start_end_of_burst,
  input  logic                   start_first_of_burst,
  input  logic                   start_invalid,
  input  logic                   packet_slot_free,
  output logic                   start,
  output logic                   release_estimate,

  input  logic                   commit_valid,
  input  logic [2:0]             commit_context,
  input  logic [1:0]             commit_step,
  input  logic [1:0]             commit_position,

  output logic [1:0]             in_read_enable,
  output logic [6:0]             in_read_address,

  output logic                   mac_valid,
  output logic                   mac_first,
  output logic                   mac_last,
  output logic                   mac_h_half,
  output logic                   mac_zero,
  output logic                   mac_one,
  output logic                   mac_in_memory,

  output logic [2*LANES+1:0][5:0] file_read_address,
  output logic [3:0]             file_write_enable,
  output logic [3:0][5:0]        file_write_address,
  output logic [3:0][DATA_WIDTH-1:0] file_write_source,

  output logic [3:0]             column_read_enable,
  output logic [3:0][5:0]        column_read_address,
  output logic [3:0]             column_write_enable,
  output logic [3:0][5:0]        column_write_address,
  output logic [3:0][3:0]        column_write_mask_group,
  output logic [3:0][1:0][DATA_WIDTH-1:0] column_write_source,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][1:0]  lane_tag,
  output logic [LANES-1:0]       lane_tree,
  output logic [LANES-1:0][2:0]  lane_source0,
  output logic [LANES-1:0][2:0]  lane_source1,
  output logic [LANES-1:0][1:0]  lane_memory0,
  output logic [LANES-1:0][1:0]  lane_memory1,
  output logic [LANES-1:0]       lane_half0,
  output logic [LANES-1:0]       lane_half1,
  output logic [LANES-1:0]       lane_load_valid,
  output logic [LANES-1:0][1:0]  lane_load_tag,

  output logic                   angle_valid,
  output logic [1:0]             angle_mode,
  output logic [1:0]             angle_source,
  output logic                   angle_held,
  output logic [1:0]             angle_memory,
  output logic                   angle_half,
  output logic [15:0]            angle_sqrt_alpha,
  output logic                   hold_valid,
  output logic [1:0]             hold_source,
  output logic [1:0]             hold_memory,
  output logic                   hold_half,

  output logic                   norm_valid,
  output logic                   norm_first,
  output logic [1:0]             norm_memory,
  output logic                   norm_half,
  output logic                   order_valid,
  output logic [2:0]             order_context,
  output logic [1:0]             order_step,
  output logic [1:0]             order_position,
  output logic                   order_first,
  output logic                   order_commit,

  output logic [1:0]             capture_valid,
  output logic [1:0]             capture_zero,
  output logic [1:0][1:0]        capture_memory,
  output logic [1:0]             capture_half,
  output logic                   out_write_valid,
  output logic                   out_write_memory,
  output logic [6:0]             out_write_address,
  output logic                   out_write_trailer,
  output logic [15:0]            out_sequence,
  output logic                   out_end_of_burst,
  output logic                   out_first_of_burst,
  output logic                   out_invalid,
  output logic [7:0]             out_order,
  output logic                   packet_done
);

  localparam int CYCLE_BITS = $clog2(FRAME);
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(FRAME - 1);

  // The program is generated for one lane count, so LANES must match it.
  assert property (@(posedge clk) LANES == PROGRAM_LANES);

  // frame counter
  logic [CYCLE_BITS-1:0] cycle;
  logic [2:0] frame;

  // Find each program row's slot (frame less phase) a cycle ahead, from the next cycle's count, so that only the
  // context lookups stand before the output registers. Release 1.4's sign-off timing, taken to 833 ps, had the paths
  // from the cycle count to the sequencer's outputs 55 ps short.
  logic [CYCLE_BITS-1:0] upcoming_cycle;
  logic [2:0] upcoming_frame;

  always_comb begin
    upcoming_cycle = cycle + 1'b1;
    upcoming_frame = frame;
    if (reset) begin
      upcoming_cycle = '0;
      upcoming_frame = '0;
    end else if (cycle == LAST_CYCLE) begin
      upcoming_cycle = '0;
      upcoming_frame = frame + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= upcoming_cycle;
    frame <= upcoming_frame;
  end

  // starts at frame boundaries
  assign start = (cycle == LAST_CYCLE) && estimate_available && packet_slot_free && !reset;

  // contexts of the decompositions in flight
  logic [7:0]             context_active;
  logic [7:0][15:0]       context_sequence;
  logic [7:0][15:0]       context_sqrt_alpha;
  logic [7:0]             context_end_of_burst;
  logic [7:0]             context_first_of_burst;
  logic [7:0]             context_invalid;
  logic [7:0][3:0][1:0]   context_order;

  logic [2:0] next_frame;
  assign next_frame = frame + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_active <= '0;
    end else if (cycle == LAST_CYCLE) begin
      context_active[next_frame] <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_sequence[next_frame] <= start_sequence;
      context_sqrt_alpha[next_frame] <= start_sqrt_alpha;
      context_end_of_burst[next_frame] <= start_end_of_burst;
      context_first_of_burst[next_frame] <= start_first_of_burst;
      context_invalid[next_frame] <= start_invalid;
    end
  end

  // detection order, picked step by step
  logic [3:0][1:0] current_order;
  logic [3:0][1:0] picked_order;
  logic [1:0] leader_position;

  assign current_order = context_order[commit_context];
  assign leader_position = commit_step - 2'd1;

  // move the picked row to the leader's place and keep the others in order
  always_comb begin
    picked_order = current_order;
    picked_order[leader_position] = current_order[commit_position];
    for (int position = 1; position < 4; position++) begin
      if (position > leader_position && position <= commit_position) begin
        picked_order[position] = current_order[position - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      context_order[commit_context] <= picked_order;
    end
    if (start) begin
      context_order[next_frame] <= {2'd3, 2'd2, 2'd1, 2'd0};
    end
  end

  // slot of a program row
  function automatic logic [2:0] context_of(input logic [2:0] now, input logic [2:0] phase);
    return now - phase;
  endfunction

  function automatic logic [5:0] file_address(input logic [2:0] slot, input logic leader, input logic [1:0] row,
                                              input logic [1:0] column);
    if (leader) begin
      return {2'b10, slot[1:0], column};
    end
    return {1'b0, slot[0], row, column};
  endfunction

  function automatic logic [5:0] column_address(input logic [2:0] slot, input logic [3:0][1:0] order,
                                                input logic [1:0] kind, input logic [1:0] value);
    logic [1:0] row;
    row = order[value];
    case (kind)
      2'd1: return {3'b100, slot};
      2'd2: return {1'b0, slot, 1'b1, row[1]};
      default: return {1'b0, slot, value};
    endcase
  endfunction

  function automatic logic half_of(input logic [3:0][1:0] order, input logic by_position, input logic [1:0] value);
    logic [1:0] row;
    row = order[value];
    return by_position ? row[0] : value[0];
  endfunction

  // multiply-accumulate and input memory reads
  logic [MAC_WIDTH-1:0] mac_row;
  logic [2:0] mac_context;
  logic [IN_READ_WIDTH-1:0] in_row;
  logic [2:0] in_context;
  logic in_live;
  logic [15:0] in_sequence;
  logic in_read_memory;

  assign mac_row = MAC[cycle];
  always_ff @(posedge clk) begin
    mac_context <= context_of(upcoming_frame, MAC[upcoming_cycle][MAC_PHASE +: 3]);
  end
  assign in_row = IN_READ[cycle];
  always_ff @(posedge clk) begin
    in_context <= context_of(upcoming_frame, IN_READ[upcoming_cycle][IN_READ_PHASE +: 3]);
  end
  assign in_live = in_row[IN_READ_VALID] && context_active[in_context];
  assign in_sequence = context_sequence[in_context];

  always_ff @(posedge clk) begin
    mac_valid <= mac_row[MAC_VALID] && context_active[mac_context] && !reset;
    mac_first <= mac_row[MAC_FIRST];
    mac_last <= mac_row[MAC_LAST];
    mac_h_half <= mac_row[MAC_H_HALF];
    mac_zero <= context_invalid[mac_context];
    mac_one <= mac_row[MAC_ONE];
    in_read_memory <= in_sequence[0];
    mac_in_memory <= in_read_memory;
    in_read_enable <= {in_live && in_sequence[0], in_live && !in_sequence[0]} & {2{!reset}};
    in_read_address <= {in_sequence[4:1], in_row[IN_READ_WORD +: 3]};
  end

  // register file reads and writes
  for (genvar port = 0; port < 2 * LANES + 2; port++) begin : g_file_read
    logic [FILE_READ_WIDTH-1:0] row;
    logic [2:0] slot;
    assign row = FILE_READ[port][cycle];
    always_ff @(posedge clk) begin
      slot <= context_of(upcoming_frame, FILE_READ[port][upcoming_cycle][FILE_READ_PHASE +: 3]);
    end

    always_ff @(posedge clk) begin
      if (row[FILE_READ_VALID]) begin
        file_read_address[port] <= file_address(slot, row[FILE_READ_LEADER], row[FILE_READ_ROW +: 2],
                                                row[FILE_READ_COLUMN +: 2]);
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_file_write
    logic [FILE_WRITE_WIDTH-1:0] row;
    logic [2:0] slot;
    assign row = FILE_WRITE[port][cycle];
    always_ff @(posedge clk) begin
      slot <= context_of(upcoming_frame, FILE_WRITE[port][upcoming_cycle][FILE_WRITE_PHASE +: 3]);
    end

    always_ff @(posedge clk) begin
      file_write_enable[port] <= row[FILE_WRITE_VALID] && context_active[slot] && !reset;
      file_write_address[port] <= file_address(slot, row[FILE_WRITE_LEADER], row[FILE_WRITE_ROW +: 2],
                                               row[FILE_WRITE_COLUMN +: 2]);
      file_write_source[port] <= row[FILE_WRITE_DATA +: DATA_WIDTH];
    end
  end

  // column memories
  for (genvar memory = 0; memory < 4; memory++) begin : g_column
    logic [MEM_READ_WIDTH-1:0] read_row;
    logic [2:0] read_context;
    logic [MEM_WRITE_WIDTH-1:0] write_row;
    logic [2:0] write_context;
    logic [1:0] half_enable;
    logic [1:0][DATA_WIDTH-1:0] half_source;
    assign read_row = MEM_READ[memory][cycle];
    always_ff @(posedge clk) begin
      read_context <= context_of(upcoming_frame, MEM_READ[memory][upcoming_cycle][MEM_READ_PHASE +: 3]);
    end
    assign write_row = MEM_WRITE[memory][cycle];
    always_ff @(posedge clk) begin
      write_context <= context_of(upcoming_frame, MEM_WRITE[memory][upcoming_cycle][MEM_WRITE_PHASE +: 3]);
    end

    // place each part of a write in its half
    logic first_half;
    logic second_half;
    assign first_half = half_of(context_order[write_context], write_row[MEM_WRITE_HALF_POSITION0],
                                write_row[MEM_WRITE_HALF0 +: 2]);
    assign second_half = half_of(context_order[write_context], write_row[MEM_WRITE_HALF_POSITION1],
                                 write_row[MEM_WRITE_HALF1 +: 2]);

    always_comb begin
      half_enable = '0;
      half_source = '0;
      if (write_row[MEM_WRITE_PART_VALID0]) begin
        half_enable[first_half] = 1'b1;
        half_source[first_half] = write_row[MEM_WRITE_DATA0 +: DATA_WIDTH];
      end
      if (write_row[MEM_WRITE_PART_VALID1]) begin
        half_enable[second_half] = 1'b1;
        half_source[second_half] = write_row[MEM_WRITE_DATA1 +: DATA_WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      column_read_enable[memory] <= read_row[MEM_READ_VALID] && context_active[read_context] && !reset;
      column_read_address[memory] <= column_address(read_context, context_order[read_context],
                                                    read_row[MEM_READ_KIND +: 2], read_row[MEM_READ_VALUE +: 2]);
      column_write_enable[memory] <= write_row[MEM_WRITE_VALID] && context_active[write_context] && !reset;
      column_write_address[memory] <= column_address(write_context, context_order[write_context],
                                                     write_row[MEM_WRITE_KIND +: 2], write_row[MEM_WRITE_VALUE +: 2]);
      column_write_source[memory] <= half_source;

      // Copy each half's enable into a register per sixteen mask bits: in release 1.4's sign-off timing taken to
      // 833 ps, one register's buffer tree to the 32 mask pins of a half was 35 ps short.
      column_write_mask_group[memory] <= {{2{half_enable[1]}}, {2{half_enable[0]}}};
    end
  end

  // rotation lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_WIDTH-1:0] row;
    logic [2:0] slot;
    logic [LANE_LOAD_WIDTH-1:0] load_row;
    logic [2:0] load_context;
    assign row = LANE[lane][cycle];
    always_ff @(posedge clk) begin
      slot <= context_of(upcoming_frame, LANE[lane][upcoming_cycle][LANE_PHASE +: 3]);
    end
    assign load_row = LANE_LOAD[lane][cycle];
    always_ff @(posedge clk) begin
      load_context <= context_of(upcoming_frame, LANE_LOAD[lane][upcoming_cycle][LANE_LOAD_PHASE +: 3]);
    end

    always_ff @(posedge clk) begin
      lane_valid[lane] <= row[LANE_VALID] && context_active[slot] && !reset;
      lane_tag[lane] <= row[LANE_TAG +: 2];
      lane_tree[lane] <= row[LANE_TREE];
      lane_source0[lane] <= row[LANE_SOURCE0 +: 3];
      lane_source1[lane] <= row[LANE_SOURCE1 +: 3];
      lane_memory0[lane] <= row[LANE_MEMORY0 +: 2];
      lane_memory1[lane] <= row[LANE_MEMORY1 +: 2];
      lane_half0[lane] <= half_of(context_order[slot], row[LANE_HALF_POSITION0], row[LANE_HALF0 +: 2]);
      lane_half1[lane] <= half_of(context_order[slot], row[LANE_HALF_POSITION1], row[LANE_HALF1 +: 2]);
      lane_load_valid[lane] <= load_row[LANE_LOAD_VALID] && context_active[load_context] && !reset;
      lane_load_tag[lane] <= load_row[LANE_LOAD_TAG +: 2];
    end
  end

  // angle unit
  logic [ANGLE_WIDTH-1:0] angle_row;
  logic [2:0] angle_context;
  logic [ANGLE_HOLD_WIDTH-1:0] hold_row;
  logic [2:0] hold_context;

  assign angle_row = ANGLE[cycle];
  always_ff @(posedge clk) begin
    angle_context <= context_of(upcoming_frame, ANGLE[upcoming_cycle][ANGLE_PHASE +: 3]);
  end
  assign hold_row = ANGLE_HOLD[cycle];
  always_ff @(posedge clk) begin
    hold_context <= context_of(upcoming_frame, ANGLE_HOLD[upcoming_cycle][ANGLE_HOLD_PHASE +: 3]);
  end

  always_ff @(posedge clk) begin
    angle_valid <= angle_row[ANGLE_VALID] && context_active[angle_context] && !reset;
    angle_mode <= angle_row[ANGLE_MODE +: 2];
    angle_source <= angle_row[ANGLE_SOURCE +: 2];
    angle_held <= angle_row[ANGLE_HELD];
    angle_memory <= angle_row[ANGLE_MEMORY +: 2];
    angle_half <= half_of(context_order[angle_context], angle_row[ANGLE_HALF_POSITION],
                          angle_row[ANGLE_HALF +: 2]);
    angle_sqrt_alpha <= context_sqrt_alpha[angle_context];
    hold_valid <= hold_row[ANGLE_HOLD_VALID] && context_active[hold_context] && !reset;
    hold_source <= hold_row[ANGLE_HOLD_SOURCE +: 2];
    hold_memory <= hold_row[ANGLE_HOLD_MEMORY +: 2];
    hold_half <= half_of(context_order[hold_context], hold_row[ANGLE_HOLD_HALF_POSITION],
                         hold_row[ANGLE_HOLD_HALF +: 2]);
  end

  // row norms and order
  logic [NORM_WIDTH-1:0] norm_row;
  logic [2:0] norm_context;
  logic [ORDER_WIDTH-1:0] order_row;
  logic [2:0] order_row_context;

  assign norm_row = NORM[cycle];
  always_ff @(posedge clk) begin
    norm_context <= context_of(upcoming_frame, NORM[upcoming_cycle][NORM_PHASE +: 3]);
  end
  assign order_row = ORDER[cycle];
  always_ff @(posedge clk) begin
    order_row_context <= context_of(upcoming_frame, ORDER[upcoming_cycle][ORDER_PHASE +: 3]);
  end

  always_ff @(posedge clk) begin
    norm_valid <= norm_row[NORM_VALID] && context_active[norm_context] && !reset;
    norm_first <= norm_row[NORM_FIRST];
    norm_memory <= norm_row[NORM_MEMORY +: 2];
    norm_half <= half_of(context_order[norm_context], 1'b1, norm_row[NORM_POSITION +: 2]);
    order_valid <= order_row[ORDER_VALID] && context_active[order_row_context] && !reset;
    order_context <= order_row_context;
    order_step <= order_row[ORDER_STEP +: 2];
    order_position <= order_row[ORDER_POSITION +: 2];
    order_first <= order_row[ORDER_FIRST];
    order_commit <= order_row[ORDER_COMMIT];
  end

  // packet assembly
  for (genvar part = 0; part < 2; part++) begin : g_capture
    logic [OUT_CAPTURE_WIDTH-1:0] row;
    logic [2:0] slot;
    assign row = OUT_CAPTURE[part][cycle];
    always_ff @(posedge clk) begin
      slot <= context_of(upcoming_frame, OUT_CAPTURE[part][upcoming_cycle][OUT_CAPTURE_PHASE +: 3]);
    end

    always_ff @(posedge clk) begin
      capture_valid[part] <= row[OUT_CAPTURE_VALID] && context_active[slot] && !reset;
      capture_zero[part] <= row[OUT_CAPTURE_ZERO];
      capture_memory[part] <= row[OUT_CAPTURE_MEMORY +: 2];
      capture_half[part] <= half_of(context_order[slot], row[OUT_CAPTURE_HALF_POSITION],
                                    row[OUT_CAPTURE_HALF +: 2]);
    end
  end

  logic [OUT_WRITE_WIDTH-1:0] out_row;
  logic [2:0] out_context;
  logic [15:0] out_row_sequence;
  logic [RELEASE_WIDTH-1:0] release_row;
  logic [PACKET_DONE_WIDTH-1:0] done_row;

  assign out_row = OUT_WRITE[cycle];
  always_ff @(posedge clk) begin
    out_context <= context_of(upcoming_frame, OUT_WRITE[upcoming_cycle][OUT_WRITE_PHASE +: 3]);
  end
  assign out_row_sequence = context_sequence[out_context];
  assign release_row = RELEASE[cycle];
  assign done_row = PACKET_DONE[cycle];

  always_ff @(posedge clk) begin
    out_write_valid <= out_row[OUT_WRITE_VALID] && context_active[out_context] && !reset;
    out_write_memory <= out_row_sequence[0];
    out_write_address <= {out_row_sequence[3:1], out_row[OUT_WRITE_BEAT +: 4]};
    out_write_trailer <= out_row[OUT_WRITE_TRAILER];
    out_sequence <= out_row_sequence;
    out_end_of_burst <= context_end_of_burst[out_context];
    out_first_of_burst <= context_first_of_burst[out_context];
    out_invalid <= context_invalid[out_context];
    out_order <= context_order[out_context];
    release_estimate <= release_row[RELEASE_VALID] && context_active[context_of(frame, release_row[RELEASE_PHASE +: 3])]
                        && !reset;
    packet_done <= done_row[PACKET_DONE_VALID] && context_active[context_of(frame, done_row[PACKET_DONE_PHASE +: 3])]
                   && !reset;
  end

endmodule
