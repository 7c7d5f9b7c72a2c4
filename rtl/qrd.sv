// Square-root MMSE QR preprocessor

module qrd
  import qrd_program_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset, registered once
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // input stream
  logic [1:0]  in_write_enable;
  logic [6:0]  in_write_address;
  logic [63:0] in_write_data;
  logic        estimate_available;
  logic        start;
  logic [15:0] start_sequence;
  logic [15:0] start_sqrt_alpha;
  logic        start_end_of_burst;
  logic        start_first_of_burst;
  logic        start_invalid;
  logic        release_estimate;
  logic        drop_take;
  logic [15:0] drop_count;

  qrd_in u_in (
    .clk                   (core_clk),
    .reset                 (reset),
    .core_rst_n            (core_rst_n),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .memory_write_enable   (in_write_enable),
    .memory_write_address  (in_write_address),
    .memory_write_data     (in_write_data),
    .estimate_available    (estimate_available),
    .start                 (start),
    .start_sequence        (start_sequence),
    .start_sqrt_alpha      (start_sqrt_alpha),
    .start_end_of_burst    (start_end_of_burst),
    .start_first_of_burst  (start_first_of_burst),
    .start_invalid         (start_invalid),
    .slot_release          (release_estimate),
    .drop_take             (drop_take),
    .drop_count            (drop_count)
  );

  // memories
  logic [1:0]       in_read_enable;
  logic [6:0]       in_read_address;
  logic [1:0][63:0] in_read_data;

  qrd_sram_1r1w #(.DEPTH(128)) u_in_mem0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (in_read_enable[0]),
    .read_address  (in_read_address),
    .read_data     (in_read_data[0]),
    .write_enable  (in_write_enable[0]),
    .write_address (in_write_address),
    .write_data    (in_write_data),
    .write_mask    ({64{1'b1}})
  );

  qrd_sram_1r1w #(.DEPTH(128)) u_in_mem1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (in_read_enable[1]),
    .read_address  (in_read_address),
    .read_data     (in_read_data[1]),
    .write_enable  (in_write_enable[1]),
    .write_address (in_write_address),
    .write_data    (in_write_data),
    .write_mask    ({64{1'b1}})
  );

  logic [3:0]       column_read_enable;
  logic [3:0][5:0]  column_read_address;
  logic [3:0][63:0] column_read_data;
  logic [3:0]       column_write_enable;
  logic [3:0][5:0]  column_write_address;
  logic [3:0][63:0] column_write_data;
  logic [3:0][63:0] column_write_mask;
  logic [3:0][3:0]  column_write_mask_group;
  logic [3:0][1:0][DATA_WIDTH-1:0] column_write_source;

  qrd_sram_1r1w #(.DEPTH(64)) u_col_mem0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (column_read_enable[0]),
    .read_address  (column_read_address[0]),
    .read_data     (column_read_data[0]),
    .write_enable  (column_write_enable[0]),
    .write_address (column_write_address[0]),
    .write_data    (column_write_data[0]),
    .write_mask    (column_write_mask[0])
  );

  qrd_sram_1r1w #(.DEPTH(64)) u_col_mem1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (column_read_enable[1]),
    .read_address  (column_read_address[1]),
    .read_data     (column_read_data[1]),
    .write_enable  (column_write_enable[1]),
    .write_address (column_write_address[1]),
    .write_data    (column_write_data[1]),
    .write_mask    (column_write_mask[1])
  );

  qrd_sram_1r1w #(.DEPTH(64)) u_col_mem2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (column_read_enable[2]),
    .read_address  (column_read_address[2]),
    .read_data     (column_read_data[2]),
    .write_enable  (column_write_enable[2]),
    .write_address (column_write_address[2]),
    .write_data    (column_write_data[2]),
    .write_mask    (column_write_mask[2])
  );

  qrd_sram_1r1w #(.DEPTH(64)) u_col_mem3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (column_read_enable[3]),
    .read_address  (column_read_address[3]),
    .read_data     (column_read_data[3]),
    .write_enable  (column_write_enable[3]),
    .write_address (column_write_address[3]),
    .write_data    (column_write_data[3]),
    .write_mask    (column_write_mask[3])
  );

  logic [1:0]       out_write_enable;
  logic [6:0]       out_write_address;
  logic [63:0]      out_write_data;
  logic [1:0]       out_read_enable;
  logic [6:0]       out_read_address;
  logic [1:0][63:0] out_read_data;

  qrd_sram_1r1w #(.DEPTH(128)) u_out_mem0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (out_read_enable[0]),
    .read_address  (out_read_address),
    .read_data     (out_read_data[0]),
    .write_enable  (out_write_enable[0]),
    .write_address (out_write_address),
    .write_data    (out_write_data),
    .write_mask    ({64{1'b1}})
  );

  qrd_sram_1r1w #(.DEPTH(128)) u_out_mem1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_enable   (out_read_enable[1]),
    .read_address  (out_read_address),
    .read_data     (out_read_data[1]),
    .write_enable  (out_write_enable[1]),
    .write_address (out_write_address),
    .write_data    (out_write_data),
    .write_mask    ({64{1'b1}})
  );

  // sequencer
  logic                  packet_slot_free;
  logic                  commit_valid;
  logic [2:0]            commit_context;
  logic [1:0]            commit_step;
  logic [1:0]            commit_position;
  logic                  mac_valid;
  logic                  mac_first;
  logic                  mac_last;
  logic                  mac_h_half;
  logic                  mac_zero;
  logic                  mac_one;
  logic                  mac_in_memory;
  logic [2*LANES+1:0][5:0]  file_read_address;
  logic [2*LANES+1:0][31:0] file_read_data;
  logic [3:0]            file_write_enable;
  logic [3:0][5:0]       file_write_address;
  logic [3:0][DATA_WIDTH-1:0] file_write_source;
  logic [3:0][31:0]      file_write_data;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][1:0] lane_tag;
  logic [LANES-1:0]      lane_tree;
  logic [LANES-1:0][2:0] lane_source0;
  logic [LANES-1:0][2:0] lane_source1;
  logic [LANES-1:0][1:0] lane_memory0;
  logic [LANES-1:0][1:0] lane_memory1;
  logic [LANES-1:0]      lane_half0;
  logic [LANES-1:0]      lane_half1;
  logic [LANES-1:0]      lane_load_valid;
  logic [LANES-1:0][1:0] lane_load_tag;
  logic                  angle_valid;
  logic [1:0]            angle_mode;
  logic [1:0]            angle_source;
  logic                  angle_held;
  logic [1:0]            angle_memory;
  logic                  angle_half;
  logic [15:0]           angle_sqrt_alpha;
  logic                  hold_valid;
  logic [1:0]            hold_source;
  logic [1:0]            hold_memory;
  logic                  hold_half;
  logic                  norm_valid;
  logic                  norm_first;
  logic [1:0]            norm_memory;
  logic                  norm_half;
  logic                  order_valid;
  logic [2:0]            order_context;
  logic [1:0]            order_step;
  logic [1:0]            order_position;
  logic                  order_first;
  logic                  order_commit;
  logic [1:0]            capture_valid;
  logic [1:0]            capture_zero;
  logic [1:0][1:0]       capture_memory;
  logic [1:0]            capture_half;
  logic                  out_write_valid;
  logic                  out_write_memory;
  logic [6:0]            out_write_word;
  logic                  out_write_trailer;
  logic [15:0]           out_sequence;
  logic                  out_end_of_burst;
  logic                  out_first_of_burst;
  logic                  out_invalid;
  logic [7:0]            out_order;
  logic                  packet_done;

  qrd_seq #(.LANES(LANES)) u_seq (
    .clk                  (core_clk),
    .reset                (reset),
    .estimate_available   (estimate_available),
    .start_sequence       (start_sequence),
    .start_sqrt_alpha     (start_sqrt_alpha),
    .start_end_of_burst   (start_end_of_burst),
    .start_first_of_burst (start_first_of_burst),
    .start_invalid        (start_invalid),
    .packet_slot_free     (packet_slot_free),
    .start                (start),
    .release_estimate     (release_estimate),
    .commit_valid         (commit_valid),
    .commit_context       (commit_context),
    .commit_step          (commit_step),
    .commit_position      (commit_position),
    .in_read_enable       (in_read_enable),
    .in_read_address      (in_read_address),
    .mac_valid            (mac_valid),
    .mac_first            (mac_first),
    .mac_last             (mac_last),
    .mac_h_half           (mac_h_half),
    .mac_zero             (mac_zero),
    .mac_one              (mac_one),
    .mac_in_memory        (mac_in_memory),
    .file_read_address    (file_read_address),
    .file_write_enable    (file_write_enable),
    .file_write_address   (file_write_address),
    .file_write_source    (file_write_source),
    .column_read_enable   (column_read_enable),
    .column_read_address  (column_read_address),
    .column_write_enable  (column_write_enable),
    .column_write_address (column_write_address),
    .column_write_mask_group (column_write_mask_group),
    .column_write_source  (column_write_source),
    .lane_valid           (lane_valid),
    .lane_tag             (lane_tag),
    .lane_tree            (lane_tree),
    .lane_source0         (lane_source0),
    .lane_source1         (lane_source1),
    .lane_memory0         (lane_memory0),
    .lane_memory1         (lane_memory1),
    .lane_half0           (lane_half0),
    .lane_half1           (lane_half1),
    .lane_load_valid      (lane_load_valid),
    .lane_load_tag        (lane_load_tag),
    .angle_valid          (angle_valid),
    .angle_mode           (angle_mode),
    .angle_source         (angle_source),
    .angle_held           (angle_held),
    .angle_memory         (angle_memory),
    .angle_half           (angle_half),
    .angle_sqrt_alpha     (angle_sqrt_alpha),
    .hold_valid           (hold_valid),
    .hold_source          (hold_source),
    .hold_memory          (hold_memory),
    .hold_half            (hold_half),
    .norm_valid           (norm_valid),
    .norm_first           (norm_first),
    .norm_memory          (norm_memory),
    .norm_half            (norm_half),
    .order_valid          (order_valid),
    .order_context        (order_context),
    .order_step           (order_step),
    .order_position       (order_position),
    .order_first          (order_first),
    .order_commit         (order_commit),
    .capture_valid        (capture_valid),
    .capture_zero         (capture_zero),
    .capture_memory       (capture_memory),
    .capture_half         (capture_half),
    .out_write_valid      (out_write_valid),
    .out_write_memory     (out_write_memory),
    .out_write_address    (out_write_word),
    .out_write_trailer    (out_write_trailer),
    .out_sequence         (out_sequence),
    .out_end_of_burst     (out_end_of_burst),
    .out_first_of_burst   (out_first_of_burst),
    .out_invalid          (out_invalid),
    .out_order            (out_order),
    .packet_done          (packet_done)
  );

  // register file
  qrd_regfile #(.READ_PORTS(2 * LANES + 2)) u_regfile (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .force_on      (reset),
    .read_address  (file_read_address),
    .read_data     (file_read_data),
    .write_enable  (file_write_enable),
    .write_address (file_write_address),
    .write_data    (file_write_data)
  );

  // multiply-accumulate
  logic [31:0] mac_a;
  logic [31:0] mac_c;
  logic [31:0] mac_result;

  qrd_mac u_mac (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .force_on  (reset),
    .valid     (mac_valid),
    .first     (mac_first),
    .last      (mac_last),
    .a_in      (mac_a),
    .c_in      (mac_c),
    .result    (mac_result)
  );

  // angle unit
  logic [15:0] angle_x;
  logic [15:0] angle_y;
  logic [1:0]  quadrant;
  logic [13:0] directions;
  logic [15:0] magnitude;

  qrd_angle u_angle (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .force_on    (reset),
    .valid       (angle_valid),
    .x_in        (angle_x),
    .y_in        (angle_y),
    .quadrant_q  (quadrant),
    .direction_q (directions),
    .magnitude   (magnitude)
  );

  // rotation lanes
  logic [LANES-1:0][31:0] lane_result0;
  logic [LANES-1:0][31:0] lane_result1;
  logic [LANES-1:0][31:0] lane_delayed0;
  logic [LANES-1:0][31:0] lane_delayed1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    qrd_lane u_lane (
      .clk               (core_clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .force_on          (reset),
      .row_valid         (lane_valid[lane]),
      .row_tag           (lane_tag[lane]),
      .row_tree          (lane_tree[lane]),
      .source0           (lane_source0[lane]),
      .source1           (lane_source1[lane]),
      .memory0           (lane_memory0[lane]),
      .memory1           (lane_memory1[lane]),
      .half0             (lane_half0[lane]),
      .half1             (lane_half1[lane]),
      .file_data0        (file_read_data[2*lane]),
      .file_data1        (file_read_data[2*lane+1]),
      .memory_data       (column_read_data),
      .load_valid        (lane_load_valid[lane]),
      .load_tag          (lane_load_tag[lane]),
      .quadrant_forward  (quadrant),
      .direction_forward (directions),
      .result0           (lane_result0[lane]),
      .result1           (lane_result1[lane]),
      .delayed_result0   (lane_delayed0[lane]),
      .delayed_result1   (lane_delayed1[lane])
    );
  end

  // routing between units and memories
  qrd_route #(.LANES(LANES)) u_route (
    .clk                 (core_clk),
    .lane_result0        (lane_result0),
    .lane_result1        (lane_result1),
    .lane_delayed0       (lane_delayed0),
    .lane_delayed1       (lane_delayed1),
    .mac_result          (mac_result),
    .magnitude           (magnitude),
    .file_read_data      (file_read_data),
    .column_read_data    (column_read_data),
    .in_read_data        (in_read_data),
    .file_write_source   (file_write_source),
    .file_write_data     (file_write_data),
    .column_write_mask_group (column_write_mask_group),
    .column_write_source (column_write_source),
    .column_write_data   (column_write_data),
    .column_write_mask   (column_write_mask),
    .mac_h_half          (mac_h_half),
    .mac_zero            (mac_zero),
    .mac_one             (mac_one),
    .mac_in_memory       (mac_in_memory),
    .mac_a               (mac_a),
    .mac_c               (mac_c),
    .angle_mode          (angle_mode),
    .angle_source        (angle_source),
    .angle_held          (angle_held),
    .angle_memory        (angle_memory),
    .angle_half          (angle_half),
    .angle_sqrt_alpha    (angle_sqrt_alpha),
    .hold_valid          (hold_valid),
    .hold_source         (hold_source),
    .hold_memory         (hold_memory),
    .hold_half           (hold_half),
    .angle_x             (angle_x),
    .angle_y             (angle_y)
  );

  // order and output
  qrd_out u_out (
    .clk                      (core_clk),
    .reset                    (reset),
    .core_rst_n               (core_rst_n),
    .scan_en                  (scan_en),
    .column_read_data         (column_read_data),
    .norm_valid               (norm_valid),
    .norm_first               (norm_first),
    .norm_memory              (norm_memory),
    .norm_half                (norm_half),
    .order_valid              (order_valid),
    .order_context            (order_context),
    .order_step               (order_step),
    .order_position           (order_position),
    .order_first              (order_first),
    .order_commit             (order_commit),
    .commit_valid             (commit_valid),
    .commit_context           (commit_context),
    .commit_step              (commit_step),
    .commit_position          (commit_position),
    .capture_valid            (capture_valid),
    .capture_zero             (capture_zero),
    .capture_memory           (capture_memory),
    .capture_half             (capture_half),
    .out_write_valid          (out_write_valid),
    .out_write_memory         (out_write_memory),
    .out_write_address        (out_write_word),
    .out_write_trailer        (out_write_trailer),
    .out_sequence             (out_sequence),
    .out_end_of_burst         (out_end_of_burst),
    .out_first_of_burst       (out_first_of_burst),
    .out_invalid              (out_invalid),
    .out_order                (out_order),
    .drop_count               (drop_count),
    .drop_take                (drop_take),
    .packet_done              (packet_done),
    .start                    (start),
    .packet_slot_free         (packet_slot_free),
    .out_memory_write_enable  (out_write_enable),
    .out_memory_write_address (out_write_address),
    .out_memory_write_data    (out_write_data),
    .out_memory_read_enable   (out_read_enable),
    .out_memory_read_address  (out_read_address),
    .out_memory_read_data     (out_read_data),
    .m_axis_tdata             (m_axis_tdata),
    .m_axis_tvalid            (m_axis_tvalid),
    .m_axis_tready            (m_axis_tready),
    .m_axis_tlast             (m_axis_tlast),
    .m_axis_tuser             (m_axis_tuser)
  );

endmodule
