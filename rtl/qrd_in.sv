// Input stream and configuration decode

module qrd_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [1:0]  memory_write_enable,
  output logic [6:0]  memory_write_address,
  output logic [63:0] memory_write_data,
  output logic        estimate_available,
  input  logic        start,
  output logic [15:0] start_sequence,
  output logic [15:0] start_sqrt_alpha,
  output logic        start_end_of_burst,
  output logic        start_first_of_burst,
  output logic        start_invalid,
  input  logic        slot_release,
  input  logic        drop_take,
  output logic [15:0] drop_count
);

  localparam logic [15:0] UNIT_SQRT_ALPHA = 16'h1000;

  typedef enum logic [1:0] {
    IDLE,
    ESTIMATE,
    SKIP,
    DROP
  } parse_state_t;

  typedef struct packed {
    logic [15:0] sqrt_alpha;
    logic [15:0] tone_count;
  } settings_t;

  logic [1:0]       buffer_valid_q;
  logic [1:0][63:0] buffer_data_q;
  logic [1:0]       buffer_last_q;
  logic [1:0]       buffer_user_q;
  logic [1:0]       buffer_alpha_bad_q;
  logic             head_q;
  logic             tail;
  logic             room_next;

  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;
  logic             head_user;
  logic             head_ready;
  logic             take;

  parse_state_t     state_q;
  parse_state_t     state_next;
  logic [2:0]       beat_q;
  logic             write;
  logic             complete;
  logic             malformed;
  logic             drop;
  logic             config_beat;
  logic             alpha_bad;
  logic             config_reject;
  logic             config_reject_q;
  logic             drop_now;

  logic [15:0]      sequence_q;
  logic [15:0]      started_q;
  logic [5:0]       stored_q;
  logic [31:0]      slot_invalid_q;
  logic [15:0]      drop_count_q;

  logic [1:0]       config_count_q;
  logic [1:0][15:0] config_tag_q;
  settings_t [1:0]  config_q;
  settings_t        in_force_q;
  logic [15:0]      newest_tag;
  logic             replace;
  logic             config_room;
  logic             config_take;
  logic             config_push;
  settings_t        config_new;
  logic             head_applies;
  logic             config_pop;
  logic [1:0]       config_count_shifted;
  logic [1:0][15:0] config_tag_next;
  settings_t [1:0]  config_next;
  logic             write_index;
  settings_t        start_settings;
  logic [15:0]      position_q;
  logic [15:0]      start_position;
  logic             burst_open_q;

  // Buffer the stream
  assign tail = buffer_valid_q[head_q] ? !head_q : head_q;

  for (genvar k = 0; k < 2; k++) begin : entry
    logic load;
    logic taken;

    assign load = s_axis_tready && tail == k;
    assign taken = take && head_q == k;

    // Load the free entry straight from the port. Release 1.4: note a sqrt_alpha field that is zero or negative as
    // the beat enters, since the head's data reaches the take logic too late for the test.
    always_ff @(posedge clk) begin
      if (load) begin
        buffer_data_q[k] <= s_axis_tdata;
        buffer_last_q[k] <= s_axis_tlast;
        buffer_user_q[k] <= s_axis_tuser;
        buffer_alpha_bad_q[k] <= s_axis_tdata[15] || s_axis_tdata[15:0] == 16'd0;
      end
    end

    // Track occupied entries
    always_ff @(posedge clk) begin
      if (reset)
        buffer_valid_q[k] <= 1'b0;
      else
        buffer_valid_q[k] <= (s_axis_tvalid && load) || (buffer_valid_q[k] && !taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_q <= 1'b0;
    else if (take)
      head_q <= !head_q;
  end

  // Offer a beat only if it fits even when the last offer arrives and no beat is taken. Leaving tvalid out
  // keeps the stream one gate from the flops.
  assign room_next = buffer_valid_q == 2'b00 || take || (^buffer_valid_q && !s_axis_tready);

  always_ff @(posedge clk) begin
    s_axis_tready <= core_rst_n && !reset && room_next;
  end

  // Read the head
  assign head_valid = buffer_valid_q[head_q];
  assign head_data = buffer_data_q[head_q];
  assign head_last = buffer_last_q[head_q];
  assign head_user = buffer_user_q[head_q];

  // Hold a first beat until its slot or a configuration entry is free
  always_comb begin
    if (state_q != IDLE)
      head_ready = 1'b1;
    else if (!head_user)
      head_ready = !stored_q[5];
    else
      head_ready = !head_last || config_room;
  end

  assign take = head_valid && head_ready && !reset;

  // Parse packets
  // A tone (first beat with tuser low) always completes and keeps its slot; only its validity depends on the
  // beats that follow.
  always_comb begin
    state_next = state_q;
    complete = 1'b0;
    malformed = 1'b0;
    drop = 1'b0;
    case (state_q)
      IDLE: begin
        if (!head_last) begin
          state_next = head_user ? DROP : ESTIMATE;
        end else if (!head_user) begin
          complete = 1'b1;
          malformed = 1'b1;
        end
      end
      ESTIMATE: begin
        if (head_last) begin
          state_next = IDLE;
          complete = 1'b1;
          malformed = head_user || beat_q != 3'd7;
        end else if (head_user || beat_q == 3'd7) begin
          state_next = SKIP;
        end
      end
      SKIP: begin
        if (head_last) begin
          state_next = IDLE;
          complete = 1'b1;
          malformed = 1'b1;
        end
      end
      default: begin
        if (head_last) begin
          state_next = IDLE;
          drop = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      beat_q <= '0;
    end else if (take) begin
      state_q <= state_next;
      beat_q <= state_next == ESTIMATE ? beat_q + 3'd1 : 3'd0;
    end
  end

  // Write the estimate into its slot
  assign write = take && (state_q == ESTIMATE || (state_q == IDLE && !head_user));
  assign memory_write_enable = {write && sequence_q[0], write && !sequence_q[0]};
  assign memory_write_address = {sequence_q[4:1], beat_q};
  assign memory_write_data = head_data;

  // Count estimates
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_q <= '0;
      started_q <= '0;
    end else begin
      if (take && complete)
        sequence_q <= sequence_q + 16'd1;
      if (start)
        started_q <= started_q + 16'd1;
    end
  end

  // Mark slots of malformed tones, which are decomposed as H = 0
  always_ff @(posedge clk) begin
    if (take && complete)
      slot_invalid_q[sequence_q[4:0]] <= malformed;
  end

  assign start_invalid = slot_invalid_q[started_q[4:0]];

  always_ff @(posedge clk) begin
    if (reset)
      stored_q <= '0;
    else if (slot_release)
      stored_q <= take && complete ? stored_q : stored_q - 6'd1;
    else if (take && complete)
      stored_q <= stored_q + 6'd1;
  end

  assign estimate_available = sequence_q != started_q;
  assign start_sequence = started_q;

  // Count dropped packets. A rejected configuration beat is counted one cycle after it is taken, because the
  // counter sits across the block from the input buffer. No dropped packet ends in that cycle, so the two never meet.
  always_ff @(posedge clk) begin
    config_reject_q <= config_reject;
  end

  assign drop_now = (take && drop) || config_reject_q;

  always_ff @(posedge clk) begin
    if (reset)
      drop_count_q <= '0;
    else if (drop_take)
      drop_count_q <= {15'd0, drop_now};
    else if (drop_now && drop_count_q != 16'hffff)
      drop_count_q <= drop_count_q + 16'd1;
  end

  assign drop_count = drop_count_q;

  // Queue configuration beats
  assign newest_tag = config_tag_q[config_count_q[1]];
  assign replace = config_count_q != 2'd0 && newest_tag == sequence_q;
  assign config_room = replace || config_count_q != 2'd2;
  // Release 1.4: a configuration beat whose sqrt_alpha is zero or negative is malformed. It waits for room like any
  // configuration beat, is then taken and dropped whole, and counts as a dropped packet.
  assign config_beat = take && state_q == IDLE && head_user && head_last;
  assign alpha_bad = buffer_alpha_bad_q[head_q];
  assign config_reject = config_beat && alpha_bad;
  assign config_take = config_beat && !alpha_bad;
  assign config_push = config_take && !replace;

  assign config_new.sqrt_alpha = head_data[15:0];
  assign config_new.tone_count = head_data[31:16];

  assign head_applies = config_count_q != 2'd0 && config_tag_q[0] == started_q;
  assign config_pop = start && head_applies;

  // Pop, then write the new entry over the newest or behind it
  assign config_count_shifted = config_count_q - {1'b0, config_pop};
  assign write_index = replace ? config_count_shifted[1] : config_count_shifted[0];

  always_comb begin
    config_tag_next = config_tag_q;
    config_next = config_q;
    if (config_pop) begin
      config_tag_next[0] = config_tag_q[1];
      config_next[0] = config_q[1];
    end
    if (config_take) begin
      config_tag_next[write_index] = sequence_q;
      config_next[write_index] = config_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      config_count_q <= '0;
    else
      config_count_q <= config_count_shifted + {1'b0, config_push};
  end

  always_ff @(posedge clk) begin
    config_tag_q <= config_tag_next;
    config_q <= config_next;
  end

  // Hold the configuration in force
  always_ff @(posedge clk) begin
    if (reset)
      in_force_q <= '{sqrt_alpha: UNIT_SQRT_ALPHA, tone_count: 16'd0};
    else if (config_pop)
      in_force_q <= config_q[0];
  end

  // Select the settings for the next start
  assign start_settings = head_applies ? config_q[0] : in_force_q;
  assign start_sqrt_alpha = start_settings.sqrt_alpha;

  // Count tones in the burst, from the first tone of each configuration
  assign start_position = head_applies ? 16'd0 : position_q;
  assign start_end_of_burst = start_settings.tone_count != 16'd0 && start_position == start_settings.tone_count - 16'd1;

  always_ff @(posedge clk) begin
    if (reset)
      position_q <= '0;
    else if (start)
      position_q <= start_end_of_burst ? 16'd0 : start_position + 16'd1;
  end

  // Release 1.2: a burst starts where a configuration takes effect or no burst is open; the open burst is
  // recorded in one bit, since the position wraps under tone_count 0
  assign start_first_of_burst = head_applies || !burst_open_q;

  always_ff @(posedge clk) begin
    if (reset)
      burst_open_q <= 1'b0;
    else if (start)
      burst_open_q <= !start_end_of_burst;
  end

endmodule
