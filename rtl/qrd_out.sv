// Order and output unit

module qrd_out (
  input  logic                clk,
  input  logic                reset,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic [3:0][63:0]    column_read_data,

  input  logic                norm_valid,
  input  logic                norm_first,
  input  logic [1:0]          norm_memory,
  input  logic                norm_half,
  input  logic                order_valid,
  input  logic [2:0]          order_context,
  input  logic [1:0]          order_step,
  input  logic [1:0]          order_position,
  input  logic                order_first,
  input  logic                order_commit,
  output logic                commit_valid,
  output logic [2:0]          commit_context,
  output logic [1:0]          commit_step,
  output logic [1:0]          commit_position,

  input  logic [1:0]          capture_valid,
  input  logic [1:0]          capture_zero,
  input  logic [1:0][1:0]     capture_memory,
  input  logic [1:0]          capture_half,
  input  logic                out_write_valid,
  input  logic                out_write_memory,
  input  logic [6:0]          out_write_address,
  input  logic                out_write_trailer,
  input  logic [15:0]         out_sequence,
  input  logic                out_end_of_burst,
  input  logic                out_first_of_burst,
  input  logic                out_invalid,
  input  logic [7:0]          out_order,
  input  logic [15:0]         drop_count,
  output logic                drop_take,
  input  logic                packet_done,
  input  logic                start,
  output logic                packet_slot_free,

  output logic [1:0]          out_memory_write_enable,
  output logic [6:0]          out_memory_write_address,
  output logic [63:0]         out_memory_write_data,
  output logic [1:0]          out_memory_read_enable,
  output logic [6:0]          out_memory_read_address,
  input  logic [1:0][63:0]    out_memory_read_data,

  output logic [63:0]         m_axis_tdata,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic                m_axis_tlast,
  output logic                m_axis_tuser
);

  localparam logic [3:0] LAST_BEAT = 4'd13;
  localparam int SLOTS = 16;

  // row norms
  logic        norm_gated_clk;
  logic [2:0]  norm_pipe;
  logic [1:0]  norm_first_pipe;
  logic [31:0] norm_entry;
  logic [30:0] square_real;
  logic [30:0] square_imag;
  logic [33:0] norm_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      norm_pipe <= '0;
    end else begin
      norm_pipe <= {norm_pipe[1:0], norm_valid};
    end
  end

  qrd_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (norm_valid || (|norm_pipe[1:0])),
    .scan_en   (scan_en),
    .force_on  (reset),
    .gated_clk (norm_gated_clk)
  );

  // select, square, accumulate
  always_ff @(posedge norm_gated_clk) begin
    norm_entry <= norm_half ? column_read_data[norm_memory][63:32] : column_read_data[norm_memory][31:0];
    norm_first_pipe <= {norm_first_pipe[0], norm_first};
  end

  always_ff @(posedge norm_gated_clk) begin
    square_real <= 31'($signed(norm_entry[15:0]) * $signed(norm_entry[15:0]));
    square_imag <= 31'($signed(norm_entry[31:16]) * $signed(norm_entry[31:16]));
  end

  always_ff @(posedge norm_gated_clk) begin
    norm_sum <= (norm_first_pipe[1] ? 34'd0 : norm_sum) + 34'(square_real) + 34'(square_imag);
  end

  // smallest norm of each step, one record a context
  logic [3:0][33:0] least_norm;
  logic [3:0][1:0]  least_position;
  logic [1:0]       record;
  logic             smaller;
  logic             take;

  assign record = order_context[1:0];
  assign smaller = norm_sum < least_norm[record];
  assign take = order_first || smaller;

  always_ff @(posedge clk) begin
    if (order_valid && take) begin
      least_norm[record] <= norm_sum;
      least_position[record] <= order_position;
    end
  end

  assign commit_valid = order_valid && order_commit;
  assign commit_context = order_context;
  assign commit_step = order_step;
  assign commit_position = take ? order_position : least_position[record];

  // packet assembly
  logic [1:0][31:0] staged;

  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    logic [63:0] word;
    assign word = column_read_data[capture_memory[slot]];

    always_ff @(posedge clk) begin
      if (capture_valid[slot]) begin
        staged[slot] <= capture_zero[slot] ? 32'd0 : capture_half[slot] ? word[63:32] : word[31:0];
      end
    end
  end

  logic [63:0] trailer;
  assign trailer = {16'd0, drop_count, out_sequence, 5'd0, out_first_of_burst, out_invalid, out_end_of_burst,
                    out_order};
  assign drop_take = out_write_valid && out_write_trailer;

  assign out_memory_write_enable = {out_write_valid && out_write_memory, out_write_valid && !out_write_memory};
  assign out_memory_write_address = out_write_address;
  assign out_memory_write_data = out_write_trailer ? trailer : {staged[1], staged[0]};

  // packets ready and packet slots
  logic [4:0] ready_packets;
  logic [4:0] reserved_slots;
  logic       reading;
  logic [3:0] read_beat;
  logic [3:0] read_packet;
  logic       read_issue;
  logic       read_finish;

  assign read_finish = read_issue && read_beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_packets <= '0;
      reserved_slots <= '0;
      packet_slot_free <= 1'b0;
    end else begin
      ready_packets <= ready_packets + 5'(packet_done) - 5'(read_finish);
      reserved_slots <= reserved_slots + 5'(start) - 5'(read_finish);
      packet_slot_free <= (reserved_slots + 5'(start) - 5'(read_finish)) < 5'(SLOTS);
    end
  end

  // read packets in order into a three-word buffer
  logic [1:0] write_count;
  logic [1:0] read_count;
  logic [1:0] buffered;
  logic       in_flight;

  assign buffered = write_count - read_count;
  assign reading = ready_packets != 5'd0;
  assign read_issue = reading && (3'(buffered) + 3'(in_flight)) < 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat <= '0;
      read_packet <= '0;
    end else if (read_issue) begin
      if (read_beat == LAST_BEAT) begin
        read_beat <= '0;
        read_packet <= read_packet + 4'd1;
      end else begin
        read_beat <= read_beat + 4'd1;
      end
    end
  end

  assign out_memory_read_enable = {read_issue && read_packet[0], read_issue && !read_packet[0]};
  assign out_memory_read_address = {read_packet[3:1], read_beat};

  // words arrive a cycle after their read
  logic        arrive_memory;
  logic        arrive_first;
  logic        arrive_last;
  logic [3:0][65:0] buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      write_count <= '0;
    end else begin
      in_flight <= read_issue;
      write_count <= write_count + 2'(in_flight);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      arrive_memory <= read_packet[0];
      arrive_first <= read_beat == 4'd0;
      arrive_last <= read_beat == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      buffer[write_count] <= {arrive_first, arrive_last, out_memory_read_data[arrive_memory]};
    end
  end

  // output register slice; the ready input reaches only its clock gate
  logic        output_gated_clk;
  logic        output_open;
  logic        pop;
  logic [65:0] head;

  assign output_open = m_axis_tready || !m_axis_tvalid || !core_rst_n;
  assign pop = buffered != 2'd0 && core_rst_n && !reset;
  assign head = buffer[read_count];

  qrd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_open),
    .scan_en   (scan_en),
    .force_on  (reset),
    .gated_clk (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (reset) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 2'(pop);
    end
  end

  always_ff @(posedge output_gated_clk) begin
    m_axis_tvalid <= pop;
    m_axis_tdata <= pop ? head[63:0] : 64'd0;
    m_axis_tlast <= pop && head[64];
    m_axis_tuser <= pop && head[65];
  end

endmodule
