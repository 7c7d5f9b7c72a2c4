// qrd testbench

`timescale 1ns/1ps

module qrd_tb;
  import qrd_model_pkg::*;
  import qrd_reference_pkg::*;

  // design ports
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  qrd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int FRAME = 96;
  localparam int ONE_Q12 = 4096;
  localparam real ORDER_MARGIN = 1.0 / 64.0;

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint max_cycles;
  int     errors;
  int     max_errors;
  bit     verbose;
  bit     trace;

  // input stream
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          user;
    int          gap;
  } beat_t;

  beat_t in_queue[$];
  beat_t in_beat;
  bit    in_valid;

  // output ready pattern
  typedef enum int {READY_HIGH, READY_RANDOM, READY_SINGLE_DROPS, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_percent;

  // reset control
  int  reset_cycles;
  bit  in_reset;
  bit  reset_seen;
  int  reset_count;
  longint release_cycle;
  bit  ready_seen_after_release;
  bit  reset_ready_low;
  int  reset_withdrawals;

  // input packet parser
  logic [63:0] packet_data[$];
  bit          packet_user[$];
  int          config_sqrt_alpha;
  qrd_burst_t  burst_state;
  int          sequence_next;
  int          dropped_known;
  int          dropped_total;
  int          invalid_total;
  int          tones_accepted;
  int          config_first_tone[$];
  longint      tone_done_cycle[$];
  longint      beat_accept_cycle[$];
  int          sent_dropped;
  int          sent_invalid;

  // expected output, 14 beats a packet
  logic [63:0] expected_beats[$];
  int          expected_sequence[$];
  longint      expected_since[$];
  int          expected_sqrt_alpha[$];
  bit          expected_isolated[$];
  int          out_index;
  int          packets_done;
  int          dropped_reported;
  longint      trailer_cycle[$];
  longint      latency_worst;
  logic [63:0] received_beats[$];

  // samples
  logic        early_s_tready;
  logic        early_m_tvalid;
  logic [63:0] early_m_tdata;
  logic        early_m_tlast;
  logic        early_m_tuser;
  logic        late_s_tready;
  logic        late_m_tvalid;
  logic [63:0] late_m_tdata;
  logic        late_m_tlast;
  logic        late_m_tuser;
  logic        held_m_tvalid;
  logic [63:0] held_m_tdata;
  logic        held_m_tlast;
  logic        held_m_tuser;
  bit          out_transfer;
  longint      transfers;
  bit          edge_in_reset;
  int          ready_low_streak;
  int          stall_streak;

  // accuracy bookkeeping
  bit  accuracy_on;
  bit  nulling_on;
  real worst_f_ratio;
  real worst_qa_ratio;
  real worst_nulling;
  real worst_order_gap;
  int  accuracy_count;
  int  tie_steps;
  int  orders_seen[int];
  int  first_layers_seen[int];
  int  natural_orders;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.94;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ------------------------------------------------------------------
  // reporting

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("qrd_tb: %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("[cycle %0d] ERROR %s", cycle, message);
    if (errors >= max_errors) finish_run();
  endtask

  // ------------------------------------------------------------------
  // stimulus tasks

  function automatic int saturate16(real value);
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    return int'(value);
  endfunction

  function automatic real gaussian();
    real u1, u2;
    u1 = ($urandom + 1.0) / 4294967297.0;
    u2 = $urandom / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // Channel with unit-variance Gaussian parts
  task automatic gaussian_channel(output int h_re[4][4], output int h_im[4][4]);
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
        h_re[r][c] = saturate16(gaussian() * ONE_Q12);
        h_im[r][c] = saturate16(gaussian() * ONE_Q12);
      end
    end
  endtask

  // sqrt_alpha spread over the accuracy table, band edges included
  function automatic int random_sqrt_alpha();
    int edges[10] = '{32, 127, 128, 1023, 1024, 4095, 4096, 8192, 16384, 32767};
    if ($urandom_range(0, 3) == 0) return edges[$urandom_range(0, 9)];
    return int'(32.0 * (2.0 ** ($urandom_range(0, 9000) / 1000.0)));
  endfunction

  task automatic push_beat(logic [63:0] data, bit last, bit user, int gap);
    in_queue.push_back('{data: data, last: last, user: user, gap: gap});
  endtask

  function automatic void pack_estimate(input int h_re[4][4], input int h_im[4][4], output logic [63:0] data[8]);
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
      data[b][15:0]  = h_re[b / 2][2 * (b % 2)][15:0];
      data[b][31:16] = h_im[b / 2][2 * (b % 2)][15:0];
      data[b][47:32] = h_re[b / 2][2 * (b % 2) + 1][15:0];
      data[b][63:48] = h_im[b / 2][2 * (b % 2) + 1][15:0];
    end
  endfunction

  task automatic push_estimate(input int h_re[4][4], input int h_im[4][4], input int gap, input int beat_gap = 0);
    logic [63:0] data[8];
    pack_estimate(h_re, h_im, data);
    /*verilator unroll_disable*/ for (int b = 0; b < 8; b++)
      push_beat(data[b], b == 7, 1'b0, (b == 0) ? gap : beat_gap);
  endtask

  task automatic push_config(int sqrt_alpha, int tone_count, int gap);
    logic [63:0] data;
    if (sqrt_alpha < 1 || sqrt_alpha > 32767)
      fail($sformatf("push_config: sqrt_alpha %0d would be dropped", sqrt_alpha));
    data = {$urandom, 32'h0};
    data[15:0] = sqrt_alpha[15:0];
    data[31:16] = tone_count[15:0];
    push_beat(data, 1'b1, 1'b1, gap);
  endtask

  // Configuration beat that release 1.4 drops, counted as a dropped packet
  task automatic push_rejected_config(logic [15:0] sqrt_alpha, int tone_count, int gap);
    logic [63:0] data;
    if (qrd_model_config_kept(sqrt_alpha))
      fail($sformatf("push_rejected_config: sqrt_alpha %0d would be kept", sqrt_alpha));
    sent_dropped++;
    data = {$urandom, 32'h0};
    data[15:0] = sqrt_alpha;
    data[31:16] = tone_count[15:0];
    push_beat(data, 1'b1, 1'b1, gap);
  endtask

  function automatic logic [15:0] random_rejected_sqrt_alpha();
    case ($urandom_range(0, 3))
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'hffff;
      default: return 16'h8000 | 16'($urandom);
    endcase
  endfunction

  task automatic push_random_estimate(int gap);
    int h_re[4][4];
    int h_im[4][4];
    gaussian_channel(h_re, h_im);
    push_estimate(h_re, h_im, gap);
  endtask

  // Channels far from the Gaussian ones: zero, full scale, tiny, random bits
  task automatic special_channel(input int kind, output int h_re[4][4], output int h_im[4][4]);
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
        case (kind)
          0: begin h_re[r][c] = 0; h_im[r][c] = 0; end
          1: begin h_re[r][c] = (r == c) ? 32767 : 0; h_im[r][c] = 0; end
          2: begin h_re[r][c] = random_range(-16, 16); h_im[r][c] = random_range(-16, 16); end
          3: begin h_re[r][c] = random_range(-32768, 32767); h_im[r][c] = random_range(-32768, 32767); end
          default: begin
            h_re[r][c] = saturate16(gaussian() * ONE_Q12);
            h_im[r][c] = saturate16(gaussian() * ONE_Q12);
          end
        endcase
      end
    end
  endtask

  // Malformed packet of the given kind; kinds 0, 1 and 6 start with tuser high and are dropped, the others are tones
  task automatic push_malformed(int kind, int gap);
    logic [63:0] data;
    int length, marked;
    if (kind == 6) begin
      push_rejected_config(random_rejected_sqrt_alpha(), random_range(0, 8), gap);
      return;
    end
    if (kind < 2) sent_dropped++;
    else sent_invalid++;
    case (kind)
      // tuser beat without tlast
      0: begin
        push_beat({$urandom, $urandom}, 1'b0, 1'b1, gap);
        push_beat({$urandom, $urandom}, 1'b1, 1'b0, 0);
      end
      1: begin
        length = random_range(2, 4);
        /*verilator unroll_disable*/ for (int b = 0; b < length; b++)
          push_beat({$urandom, 16'h0, 16'h2000}, b == length - 1, 1'b1, b == 0 ? gap : 0);
      end
      // short estimate
      2: begin
        length = random_range(1, 7);
        /*verilator unroll_disable*/ for (int b = 0; b < length; b++)
          push_beat({$urandom, $urandom}, b == length - 1, 1'b0, b == 0 ? gap : 0);
      end
      // long estimate
      3: begin
        length = random_range(9, 12);
        /*verilator unroll_disable*/ for (int b = 0; b < length; b++)
          push_beat({$urandom, $urandom}, b == length - 1, 1'b0, b == 0 ? gap : 0);
      end
      // tuser rising inside an estimate
      4: begin
        marked = random_range(1, 6);
        /*verilator unroll_disable*/ for (int b = 0; b < 8; b++)
          push_beat({$urandom, $urandom}, b == 7, b == marked, b == 0 ? gap : 0);
      end
      // configuration-like last beat after a tuser-low start
      default: begin
        length = random_range(2, 8);
        /*verilator unroll_disable*/ for (int b = 0; b < length; b++) begin
          data = {$urandom, $urandom};
          if (b == length - 1) data[31:0] = {16'd1, 16'h0123};
          push_beat(data, b == length - 1, b == length - 1, b == 0 ? gap : 0);
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // expected results

  function automatic real row_norm(input int h_re[4][4], input int h_im[4][4], input int r);
    real sum;
    sum = 0.0;
    for (int c = 0; c < 4; c++) sum += (h_re[r][c] * 1.0) ** 2 + (h_im[r][c] * 1.0) ** 2;
    return $sqrt(sum) / ONE_Q12;
  endfunction

  // Accuracy of one fixed-point result against the double reference
  task automatic check_accuracy(input int h_re[4][4], input int h_im[4][4], input int sqrt_alpha,
                                input int f_re[4][4], input int f_im[4][4],
                                input int qa_re[4][4], input int qa_im[4][4], input int order[4]);
    real rf_re[4][4], rf_im[4][4], rq_re[4][4], rq_im[4][4], rnorm[4][4];
    real w_direct_re[4][4], w_direct_im[4][4], w_fixed_re[4][4], w_fixed_im[4][4];
    real error_f, error_qa, bound_f, bound_qa, gap, dre, dim, distance, tolerance;
    int best;

    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      if (row_norm(h_re, h_im, r) >= 8.0) return;
    end
    qrd_bounds(sqrt_alpha, bound_f, bound_qa);
    if (bound_f == 0.0) return;
    accuracy_count++;

    // entries of F and Qa
    qrd_reference_run(h_re, h_im, sqrt_alpha, order, rf_re, rf_im, rq_re, rq_im, rnorm);
    error_f = qrd_error(f_re, f_im, rf_re, rf_im);
    error_qa = qrd_error(qa_re, qa_im, rq_re, rq_im);
    if (error_f / bound_f > worst_f_ratio) worst_f_ratio = error_f / bound_f;
    if (error_f > bound_f)
      fail($sformatf("F error %0.1f exceeds %0.0f at sqrt_alpha %0d (tone %0d)", error_f, bound_f, sqrt_alpha,
                     tones_accepted));
    if (bound_qa > 0.0) begin
      if (error_qa / bound_qa > worst_qa_ratio) worst_qa_ratio = error_qa / bound_qa;
      if (error_qa > bound_qa)
        fail($sformatf("Qa error %0.1f exceeds %0.0f at sqrt_alpha %0d (tone %0d)", error_qa, bound_qa,
                       sqrt_alpha, tones_accepted));
    end

    // order against the double norms of the same state
    /*verilator unroll_disable*/ for (int s = 0; s < 3; s++) begin
      best = order[s];
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        if (rnorm[s][r] >= 0.0 && rnorm[s][r] < rnorm[s][best]) best = r;
      end
      gap = rnorm[s][order[s]] - rnorm[s][best];
      if (gap > worst_order_gap) worst_order_gap = gap;
      if (gap > ORDER_MARGIN)
        fail($sformatf("step %0d picked layer %0d, whose norm exceeds layer %0d's by %g", s + 1, order[s], best, gap));
    end

    // nulling vectors against the direct MMSE solution
    if (nulling_on) begin
      tolerance = 2.0 * bound_f;
      qrd_nulling_direct(h_re, h_im, sqrt_alpha, order, w_direct_re, w_direct_im);
      qrd_nulling_fixed(f_re, qa_re, qa_im, order, w_fixed_re, w_fixed_im);
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/ for (int a = 0; a < 4; a++) begin
          dre = (w_direct_re[k][a] - w_fixed_re[k][a]) * ONE_Q12;
          dim = (w_direct_im[k][a] - w_fixed_im[k][a]) * ONE_Q12;
          distance = $sqrt(dre * dre + dim * dim);
          if (distance / bound_f > worst_nulling) worst_nulling = distance / bound_f;
          if (distance > tolerance)
            fail($sformatf("nulling vector of layer %0d (antenna %0d) is %0.1f from the MMSE solution", order[k], a,
                           distance));
        end
      end
    end
  endtask

  // Expected packet of one tone
  task automatic expect_tone(input int h_re[4][4], input int h_im[4][4], input bit end_of_burst, input bit invalid,
                             input bit first_of_burst, input int sequence_number, input bit isolated);
    int f_re[4][4], f_im[4][4], qa_re[4][4], qa_im[4][4], order[4], ties, key;
    longint norm[4][4];
    logic [63:0] beats[14];

    qrd_model_run(h_re, h_im, config_sqrt_alpha, f_re, f_im, qa_re, qa_im, order, norm, ties);
    qrd_model_beats(f_re, f_im, qa_re, qa_im, order, beats);
    beats[13] = qrd_model_trailer(order, end_of_burst, invalid, first_of_burst, sequence_number);
    /*verilator unroll_disable*/ for (int b = 0; b < 14; b++) expected_beats.push_back(beats[b]);
    expected_sequence.push_back(sequence_number);
    expected_since.push_back(cycle);
    expected_sqrt_alpha.push_back(config_sqrt_alpha);
    expected_isolated.push_back(isolated);

    // order statistics
    tie_steps += ties;
    key = order[0] * 64 + order[1] * 16 + order[2] * 4 + order[3];
    if (orders_seen.exists(key)) orders_seen[key]++;
    else orders_seen[key] = 1;
    first_layers_seen[order[0]] = 1;
    if (key == 3 * 64 + 2 * 16 + 1 * 4) natural_orders++;

    // F below the emitted triangle is zero
    /*verilator unroll_disable*/ for (int t = 0; t < 4; t++) begin
      /*verilator unroll_disable*/ for (int c = 0; c < 3 - t; c++) begin
        if (f_re[order[t]][c] != 0 || f_im[order[t]][c] != 0)
          fail($sformatf("model F is not triangular at layer %0d column %0d", order[t], c + 1));
      end
    end

    if (accuracy_on && !invalid) check_accuracy(h_re, h_im, config_sqrt_alpha, f_re, f_im, qa_re, qa_im, order);
  endtask

  // ------------------------------------------------------------------
  // input packet parser

  task automatic clear_packet();
    packet_data.delete();
    packet_user.delete();
  endtask

  task automatic accept_beat(beat_t beat);
    int h_re[4][4];
    int h_im[4][4];
    bit end_of_burst;
    bit first_of_burst;
    bit well_formed;
    int n;

    if (trace) $display("[cycle %0d] in  %h last %b user %b", cycle, beat.data, beat.last, beat.user);
    packet_data.push_back(beat.data);
    packet_user.push_back(beat.user);
    beat_accept_cycle.push_back(cycle);
    n = packet_data.size();

    // a tuser beat without tlast is known to be dropped at once
    if (n == 1 && beat.user && !beat.last) dropped_known++;
    if (!beat.last) return;

    if (packet_user[0] && n == 1 && !qrd_model_config_kept(beat.data[15:0])) begin
      // configuration beat with sqrt_alpha zero or negative, dropped whole
      dropped_known++;
      dropped_total++;
      if (verbose) $display("[cycle %0d] configuration beat with sqrt_alpha %h dropped", cycle, beat.data[15:0]);
    end else if (packet_user[0] && n == 1) begin
      // configuration beat; one with no tone since the previous one takes that one's place
      config_sqrt_alpha = int'(beat.data[15:0]);
      qrd_model_new_burst(burst_state, int'(beat.data[31:16]));
      if (config_first_tone.size() > 0 && config_first_tone[$] == tones_accepted) void'(config_first_tone.pop_back());
      config_first_tone.push_back(tones_accepted);
    end else if (packet_user[0]) begin
      dropped_total++;
    end else begin
      // tone, decomposed as H = 0 unless well formed
      well_formed = (n == 8);
      /*verilator unroll_disable*/ for (int b = 1; b < n; b++) if (packet_user[b]) well_formed = 1'b0;
      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
        h_re[b / 2][2 * (b % 2)]     = well_formed ? int'($signed(packet_data[b][15:0])) : 0;
        h_im[b / 2][2 * (b % 2)]     = well_formed ? int'($signed(packet_data[b][31:16])) : 0;
        h_re[b / 2][2 * (b % 2) + 1] = well_formed ? int'($signed(packet_data[b][47:32])) : 0;
        h_im[b / 2][2 * (b % 2) + 1] = well_formed ? int'($signed(packet_data[b][63:48])) : 0;
      end
      qrd_model_burst_tone(burst_state, first_of_burst, end_of_burst);
      expect_tone(h_re, h_im, end_of_burst, !well_formed, first_of_burst, sequence_next,
                  expected_sequence.size() == 0 && ready_mode == READY_HIGH);
      if (verbose) $display("[cycle %0d] tone %0d in%s%s%s, sqrt_alpha %0d, %0d queued", cycle, sequence_next,
                            well_formed ? "" : " (malformed)", first_of_burst ? " first of burst" : "",
                            end_of_burst ? " end of burst" : "", config_sqrt_alpha, expected_sequence.size());
      if (!well_formed) invalid_total++;
      sequence_next = (sequence_next + 1) % 65536;
      tones_accepted++;
      tone_done_cycle.push_back(cycle);
    end
    clear_packet();
  endtask

  // ------------------------------------------------------------------
  // output monitor

  task automatic receive_beat(logic [63:0] data, logic last, logic user);
    logic [63:0] expected;
    int dropped;

    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected output beat %h", data));
      return;
    end
    expected = expected_beats.pop_front();
    received_beats.push_back(data);
    if (user !== (out_index == 0) || last !== (out_index == 13))
      fail($sformatf("packet %0d beat %0d: tuser %b tlast %b", expected_sequence[0], out_index, user, last));

    if (out_index < 13) begin
      if (data !== expected)
        fail($sformatf("packet %0d beat %0d: got %h, model %h under sqrt_alpha %0d", expected_sequence[0], out_index,
                       data, expected, expected_sqrt_alpha[0]));
    end else begin
      dropped = int'(data[47:32]);
      if (data[31:0] !== expected[31:0] || data[63:48] !== 16'h0)
        fail($sformatf("packet %0d trailer: got %h, model %h (dropped field aside)%s", expected_sequence[0], data,
                       expected, (data[10] !== expected[10]) ? $sformatf(", first_of_burst %b", data[10]) : ""));
      dropped_reported += dropped;
      if (dropped_reported > dropped_known)
        fail($sformatf("trailers report %0d dropped packets, only %0d sent so far", dropped_reported,
                       dropped_known));
      trailer_cycle.push_back(cycle);
      if (verbose) $display("[cycle %0d] packet %0d out, dropped %0d", cycle, expected_sequence[0], dropped);
      if (expected_isolated[0]) begin
        if (cycle - expected_since[0] > latency_worst) latency_worst = cycle - expected_since[0];
        if (cycle - expected_since[0] > 600)
          fail($sformatf("packet %0d left %0d cycles after its estimate", expected_sequence[0],
                         cycle - expected_since[0]));
      end
      void'(expected_sequence.pop_front());
      void'(expected_since.pop_front());
      void'(expected_sqrt_alpha.pop_front());
      void'(expected_isolated.pop_front());
      packets_done++;
    end

    // diagonal entries of F are real and not negative
    case (out_index)
      0, 2: if (data[31:16] !== 16'h0 || data[15])
        fail($sformatf("beat %0d: diagonal entry %h", out_index, data[31:0]));
      3, 4: if (data[63:48] !== 16'h0 || data[47])
        fail($sformatf("beat %0d: diagonal entry %h", out_index, data[63:32]));
      default: ;
    endcase

    out_index = (out_index + 1) % 14;
  endtask

  // Reset discards everything in flight
  task automatic clear_state();
    clear_packet();
    expected_beats.delete();
    expected_sequence.delete();
    expected_since.delete();
    expected_sqrt_alpha.delete();
    expected_isolated.delete();
    config_first_tone.delete();

    // drop a packet that reset cut short
    while (received_beats.size() % 14 != 0) void'(received_beats.pop_back());
    out_index = 0;
    config_sqrt_alpha = ONE_Q12;
    qrd_model_new_burst(burst_state, 0);
    sequence_next = 0;
    dropped_known = 0;
    dropped_total = 0;
    invalid_total = 0;
    sent_dropped = 0;
    sent_invalid = 0;
    dropped_reported = 0;
    tones_accepted = 0;
    packets_done = 0;
    in_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // cycle loop

  function automatic int configs_pending();
    int count;
    count = 0;
    foreach (config_first_tone[k]) begin
      if (config_first_tone[k] >= packets_done) count++;
    end
    return count;
  endfunction

  task automatic edge_update();
    out_transfer = 1'b0;
    edge_in_reset = (core_rst_n !== 1'b1);
    if (edge_in_reset) begin
      if (!in_reset) begin
        // count beats held at the first reset edge, which reset must withdraw
        if (reset_seen && late_m_tvalid === 1'b1 && m_axis_tready !== 1'b1) reset_withdrawals++;
        in_reset = 1'b1;
        reset_seen = 1'b1;
        reset_count++;
        clear_state();
        $display("[cycle %0d] reset asserted", cycle);
      end else if ((late_m_tvalid === 1'b1 && m_axis_tready === 1'b1) ||  // a later reset edge
                   (late_s_tready === 1'b1 && s_axis_tvalid === 1'b1)) begin
        fail("a beat transferred during reset");
      end
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      ready_seen_after_release = 1'b0;
    end
    if (!reset_seen) return;

    // transfers at this edge
    if (in_valid && late_s_tready === 1'b1) begin
      accept_beat(in_beat);
      in_valid = 1'b0;
      transfers++;
    end
    if (late_m_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      out_transfer = 1'b1;
      transfers++;
      receive_beat(late_m_tdata, late_m_tlast, late_m_tuser);
    end
  endtask

  task automatic drive();
    // reset, with m_axis_tready high from the second reset edge and at the first unless asked otherwise
    if (reset_cycles > 0) begin
      m_axis_tready = !(reset_ready_low && core_rst_n === 1'b1);
      core_rst_n = 1'b0;
      reset_cycles--;
      in_valid = 1'b0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = 1'b1;
      s_axis_tuser = 1'b1;
      scan_in = 8'($urandom);
      return;
    end
    if (core_rst_n !== 1'b1) begin
      core_rst_n = 1'b1;
      s_axis_tvalid = 1'b0;
      m_axis_tready = 1'b1;
      return;
    end

    // input stream
    if (!in_valid && in_queue.size() > 0) begin
      if (in_queue[0].gap > 0) begin
        in_queue[0].gap--;
      end else begin
        in_beat = in_queue.pop_front();
        in_valid = 1'b1;
      end
    end
    if (in_valid) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_beat.data;
      s_axis_tlast = in_beat.last;
      s_axis_tuser = in_beat.user;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = 1'($urandom);
    end

    // output ready
    case (ready_mode)
      READY_HIGH:         m_axis_tready = 1'b1;
      READY_RANDOM:       m_axis_tready = ($urandom_range(0, 99) < ready_percent);
      READY_SINGLE_DROPS: m_axis_tready = !(m_axis_tready && $urandom_range(0, 99) < ready_percent);
      default:            m_axis_tready = 1'b0;
    endcase
    if (!m_axis_tready) begin
      foreach (expected_isolated[k]) expected_isolated[k] = 1'b0;
    end

    scan_in = 8'($urandom);
  endtask

  task automatic sample_early();
    early_s_tready = s_axis_tready;
    early_m_tvalid = m_axis_tvalid;
    early_m_tdata = m_axis_tdata;
    early_m_tlast = m_axis_tlast;
    early_m_tuser = m_axis_tuser;
  endtask

  task automatic sample_late();
    late_s_tready = s_axis_tready;
    late_m_tvalid = m_axis_tvalid;
    late_m_tdata = m_axis_tdata;
    late_m_tlast = m_axis_tlast;
    late_m_tuser = m_axis_tuser;
    if (!reset_seen) return;

    // every stream output known
    if ($isunknown({late_s_tready, late_m_tvalid, late_m_tdata, late_m_tlast, late_m_tuser}))
      fail("unknown value on an output");

    // no output follows an input within the cycle
    if (early_s_tready !== late_s_tready || early_m_tvalid !== late_m_tvalid || early_m_tdata !== late_m_tdata ||
        early_m_tlast !== late_m_tlast || early_m_tuser !== late_m_tuser)
      fail("an output changed between clock edges when the inputs changed");

    // nothing can transfer during reset
    if (in_reset && (late_s_tready !== 1'b0 || late_m_tvalid !== 1'b0))
      fail($sformatf("during reset: s_axis_tready %b m_axis_tvalid %b", late_s_tready, late_m_tvalid));

    // output stream rules
    if (late_m_tvalid !== 1'b1 && (late_m_tdata !== 64'h0 || late_m_tlast !== 1'b0 || late_m_tuser !== 1'b0))
      fail($sformatf("m_axis_tvalid low with tdata %h tlast %b tuser %b", late_m_tdata, late_m_tlast, late_m_tuser));
    if (held_m_tvalid === 1'b1 && !out_transfer && !edge_in_reset) begin
      if (late_m_tvalid !== 1'b1 || late_m_tdata !== held_m_tdata || late_m_tlast !== held_m_tlast ||
          late_m_tuser !== held_m_tuser)
        fail("output beat changed or withdrawn before it transferred");
    end
    if (late_m_tvalid === 1'b1 && expected_beats.size() == 0)
      fail("m_axis_tvalid high with no packet due");
    if (trace) $display("[cycle %0d] s_tready %b s_tvalid %b m_tvalid %b m_tready %b", cycle, late_s_tready,
                        s_axis_tvalid, late_m_tvalid, m_axis_tready);
    held_m_tvalid = late_m_tvalid;
    held_m_tdata = late_m_tdata;
    held_m_tlast = late_m_tlast;
    held_m_tuser = late_m_tuser;

    // input ready after reset and while the input memories have room
    if (in_reset) begin
      ready_low_streak = 0;
      stall_streak = 0;
      return;
    end
    if (late_s_tready === 1'b1) ready_seen_after_release = 1'b1;
    if (!ready_seen_after_release && cycle >= release_cycle + 2)
      fail("s_axis_tready did not rise within two cycles after reset");
    if (late_s_tready !== 1'b1 && cycle > release_cycle + 2 && expected_sequence.size() <= 8 &&
        configs_pending() == 0 && !(in_valid && in_beat.user))
      ready_low_streak++;
    else
      ready_low_streak = 0;
    if (ready_low_streak > 2)
      fail($sformatf("s_axis_tready low for %0d cycles with %0d estimates queued", ready_low_streak,
                     expected_sequence.size()));

    // a long input stall starts within the first two beats of a packet, which the input buffer holds
    if (late_s_tready !== 1'b1 && in_valid) stall_streak++;
    else stall_streak = 0;
    if (stall_streak > 2 && packet_data.size() > 2 && packet_data.size() < 8 && !packet_user[0])
      fail($sformatf("s_axis_tready low for %0d cycles after beat %0d of an estimate", stall_streak,
                     packet_data.size() - 1));
  endtask

  // One process runs every clock cycle; tests wait on cycle_end
  event cycle_end;

  always begin
    @(posedge core_clk);
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
    edge_update();
    #(period_ns * 0.1);
    sample_early();
    #(period_ns * 0.15);
    drive();
    #(period_ns * 0.5);
    sample_late();
    -> cycle_end;
  end

  task automatic step();
    @(cycle_end);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  task automatic apply_reset(int length);
    reset_cycles = length;
    cycles(length + 1);
  endtask

  // Run until every queued beat is in and every packet is out, then watch for strays
  task automatic drain(string phase, int quiet = 700);
    longint start, last_change, moved;
    start = cycle;
    last_change = cycle;
    moved = transfers;

    // give up once no beat has moved for far longer than a decomposition takes
    while (in_queue.size() > 0 || in_valid || expected_beats.size() > 0) begin
      step();
      if (transfers != moved) last_change = cycle;
      moved = transfers;
      if (cycle - last_change > 3000) begin
        fail($sformatf("%s: no beat moved for 3000 cycles, %0d beats waiting and %0d due", phase, in_queue.size(),
                       expected_beats.size()));
        break;
      end
    end
    cycles(quiet);
    if (expected_beats.size() != 0) fail($sformatf("%s: %0d beats still due", phase, expected_beats.size()));
    if (dropped_reported != dropped_total)
      fail($sformatf("%s: trailers report %0d dropped packets, %0d were dropped", phase, dropped_reported,
                     dropped_total));
    $display("[cycle %0d] %s done: %0d packets, %0d malformed tones, %0d dropped, %0d cycles", cycle, phase,
             packets_done, invalid_total, dropped_total, cycle - start);
  endtask

  // ------------------------------------------------------------------
  // received packets

  function automatic int packets_received();
    return received_beats.size() / 14;
  endfunction

  function automatic int count_invalid_trailers(int first);
    int count;
    logic [63:0] trailer;
    count = 0;
    /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++) begin
      trailer = received_beats[14 * p + 13];
      if (trailer[9]) count++;
    end
    return count;
  endfunction

  function automatic int trailer_dropped_sum(int first);
    int sum;
    sum = 0;
    /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++)
      sum += int'(received_beats[14 * p + 13][47:32]);
    return sum;
  endfunction

  // Flags that the test itself expects, one entry a tone
  bit planned_end_of_burst[$];
  bit planned_invalid[$];
  bit planned_first_of_burst[$];

  task automatic plan_tone(bit end_of_burst, bit invalid, bit first_of_burst);
    planned_end_of_burst.push_back(end_of_burst);
    planned_invalid.push_back(invalid);
    planned_first_of_burst.push_back(first_of_burst);
  endtask

  // Gaussian tones from burst position first on, end_of_burst planned at every multiple of tone_count and
  // first_of_burst on the tone after it
  task automatic push_planned_tones(int count, int first, int tone_count);
    /*verilator unroll_disable*/ for (int k = first + 1; k <= first + count; k++) begin
      push_random_estimate(0);
      plan_tone(tone_count != 0 && k % tone_count == 0, 1'b0, tone_count != 0 ? (k - 1) % tone_count == 0 : k == 1);
    end
  endtask

  // Differences between trailers and the plan, the first of each kind, empty if none
  function automatic string plan_mismatch(input logic [63:0] trailers[$], input bit ends[$], input bit invalids[$],
                                          input bit firsts[$], input int first_sequence, input int dropped);
    int relative, dropped_sum, count;
    logic [63:0] trailer;
    string sequence_message, end_message, invalid_message, first_message, message;

    sequence_message = "";
    end_message = "";
    invalid_message = "";
    first_message = "";
    message = "";
    if (trailers.size() != ends.size())
      message = $sformatf(" %0d packets received, %0d tones sent;", trailers.size(), ends.size());
    count = (trailers.size() < ends.size()) ? trailers.size() : ends.size();
    dropped_sum = 0;

    // compare the packets that both have
    /*verilator unroll_disable*/ for (int k = 0; k < count; k++) begin
      trailer = trailers[k];
      relative = (int'(trailer[31:16]) - first_sequence + 65536) % 65536;
      if (relative != k && sequence_message == "")
        sequence_message = $sformatf(" packet %0d has sequence number %0d, expected %0d;", k, trailer[31:16],
                                     (first_sequence + k) % 65536);
      if (trailer[8] !== ends[k] && end_message == "")
        end_message = $sformatf(" end_of_burst %b at relative sequence number %0d;", trailer[8], relative);
      if (trailer[9] !== invalids[k] && invalid_message == "")
        invalid_message = $sformatf(" invalid %b at relative sequence number %0d;", trailer[9], relative);
      if (trailer[10] !== firsts[k] && first_message == "")
        first_message = $sformatf(" first_of_burst %b at relative sequence number %0d;", trailer[10], relative);
      dropped_sum += int'(trailer[47:32]);
    end
    message = {message, sequence_message, end_message, invalid_message, first_message};
    if (dropped_sum != dropped)
      message = {message, $sformatf(" trailers report %0d dropped packets, %0d sent;", dropped_sum, dropped)};
    return message;
  endfunction

  // Compare the received trailers from packet first on with the plan
  task automatic check_plan(string phase, int first, int first_sequence, int dropped);
    logic [63:0] trailers[$];
    string message;
    int ends, invalids, firsts;

    ends = 0;
    invalids = 0;
    firsts = 0;
    /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++) begin
      trailers.push_back(received_beats[14 * p + 13]);
      ends += int'(received_beats[14 * p + 13][8]);
      invalids += int'(received_beats[14 * p + 13][9]);
      firsts += int'(received_beats[14 * p + 13][10]);
    end
    message = plan_mismatch(trailers, planned_end_of_burst, planned_invalid, planned_first_of_burst, first_sequence,
                            dropped);
    if (message != "")
      fail($sformatf("%s:%s", phase, message));
    else
      $display("[cycle %0d] %s: %0d trailers as planned, %0d with first_of_burst, %0d with end_of_burst, %0d invalid",
               cycle, phase, trailers.size(), firsts, ends, invalids);
    planned_end_of_burst.delete();
    planned_invalid.delete();
    planned_first_of_burst.delete();
  endtask

  // ------------------------------------------------------------------
  // channels with one entry in every row and column

  // Channel number k: antenna r sees layer p(r) alone, p being permutation k % 24, with gains rotated by k / 24
  function automatic void diagonal_channel(input int k, input bit phased, output int h_re[4][4],
                                           output int h_im[4][4]);
    int gains[4] = '{1300, 3100, 6200, 11500};
    bit used[4];
    int layer[4];
    int code, pick, left;
    real angle;

    // decode the permutation
    code = k % 24;
    used = '{4{1'b0}};
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      pick = code % (4 - r);
      code = code / (4 - r);
      left = 0;
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
        if (!used[c]) begin
          if (left == pick) layer[r] = c;
          left++;
        end
      end
      used[layer[r]] = 1'b1;
    end

    // place the gains
    /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
        h_re[r][c] = 0;
        h_im[r][c] = 0;
      end
      angle = phased ? 0.7 + 1.9 * r + 0.37 * k : 0.0;
      h_re[r][layer[r]] = int'(gains[(r + k / 24) % 4] * $cos(angle));
      h_im[r][layer[r]] = int'(gains[(r + k / 24) % 4] * $sin(angle));
    end
  endfunction

  // First difference between a packet and the MMSE factor of such a channel, empty if none. In closed form,
  // F F* is alpha (alpha I + H* H)^-1, which is diagonal, so the triangle is diagonal and Qa = H F / sqrt(alpha).
  function automatic string layer_mismatch(input logic [63:0] beats[14], input int h_re[4][4], input int h_im[4][4],
                                           input int sqrt_alpha, output real error_f, output real error_qa);
    int triangle_row[10] = '{1, 1, 1, 1, 2, 2, 2, 3, 3, 4};
    int triangle_column[10] = '{1, 2, 3, 4, 2, 3, 4, 3, 4, 4};
    real power[4], diagonal[4];
    real alpha, root_alpha, bound_f, bound_qa, want_re, want_im, got_re, got_im, error;
    int order[4];
    bit picked[4];
    int layer, best;
    logic [31:0] entry;
    string message;

    qrd_bounds(sqrt_alpha, bound_f, bound_qa);
    root_alpha = sqrt_alpha / real'(ONE_Q12);
    alpha = root_alpha * root_alpha;
    error_f = 0.0;
    error_qa = 0.0;
    message = "";

    // power of each layer and its diagonal entry of F
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      power[k] = 0.0;
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++)
        power[k] += (real'(h_re[r][k]) ** 2 + real'(h_im[r][k]) ** 2) / (real'(ONE_Q12) ** 2);
      diagonal[k] = $sqrt(alpha / (alpha + power[k]));
      picked[k] = 1'b0;
    end

    // strongest layer first
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++) begin
      best = -1;
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
        if (!picked[k] && (best < 0 || power[k] > power[best])) best = k;
      end
      order[s] = best;
      picked[best] = 1'b1;
    end

    // order field
    if (beats[13][1:0] != order[0][1:0] || beats[13][3:2] != order[1][1:0] || beats[13][5:4] != order[2][1:0] ||
        beats[13][7:6] != order[3][1:0])
      message = $sformatf("order field %h, expected layers %0d %0d %0d %0d from layer_first", beats[13][7:0],
                          order[0], order[1], order[2], order[3]);

    // triangle: row t is layer s(5-t), diagonal on the main diagonal, zero elsewhere
    /*verilator unroll_disable*/ for (int e = 0; e < 10; e++) begin
      entry = (e % 2 == 0) ? beats[e / 2][31:0] : beats[e / 2][63:32];
      layer = order[4 - triangle_row[e]];
      want_re = (triangle_row[e] == triangle_column[e]) ? diagonal[layer] * ONE_Q12 : 0.0;
      got_re = real'($signed(entry[15:0]));
      got_im = real'($signed(entry[31:16]));
      error = $sqrt((got_re - want_re) ** 2 + got_im ** 2);
      if (error > error_f) error_f = error;
      if (error > bound_f && message == "")
        message = $sformatf("F row %0d column %0d (layer %0d) is %h, expected %0.1f, error %0.1f", triangle_row[e],
                            triangle_column[e], layer, entry, want_re, error);
    end

    // Qa column t belongs to layer s(5-t), which one antenna receives
    /*verilator unroll_disable*/ for (int t = 1; t <= 4; t++) begin
      layer = order[4 - t];
      /*verilator unroll_disable*/ for (int a = 0; a < 4; a++) begin
        entry = (a % 2 == 0) ? beats[5 + 2 * (t - 1) + a / 2][31:0] : beats[5 + 2 * (t - 1) + a / 2][63:32];
        want_re = h_re[a][layer] * diagonal[layer] / root_alpha;
        want_im = h_im[a][layer] * diagonal[layer] / root_alpha;
        got_re = real'($signed(entry[15:0]));
        got_im = real'($signed(entry[31:16]));
        error = $sqrt((got_re - want_re) ** 2 + (got_im - want_im) ** 2);
        if (error > error_qa) error_qa = error;
        if (error > bound_qa && message == "")
          message = $sformatf("Qa antenna %0d column %0d (layer %0d) is %h, expected %0.1f, %0.1f, error %0.1f",
                              a + 1, t, layer, entry, want_re, want_im, error);
      end
    end
    return message;
  endfunction

  real worst_layer_f;
  real worst_layer_qa;

  task automatic check_layers(input int packet, input int h_re[4][4], input int h_im[4][4], input int sqrt_alpha);
    logic [63:0] beats[14];
    real error_f, error_qa;
    string message;

    if (14 * packet + 13 >= received_beats.size()) begin
      fail($sformatf("layers: packet %0d was not received", packet));
      return;
    end
    /*verilator unroll_disable*/ for (int b = 0; b < 14; b++) beats[b] = received_beats[14 * packet + b];
    message = layer_mismatch(beats, h_re, h_im, sqrt_alpha, error_f, error_qa);
    if (error_f > worst_layer_f) worst_layer_f = error_f;
    if (error_qa > worst_layer_qa) worst_layer_qa = error_qa;
    if (message != "") fail($sformatf("layers: packet %0d: %s", packet, message));
  endtask

  // ------------------------------------------------------------------
  // tests

  task automatic test_random();
    int count;
    count = 0;
    accuracy_on = 1'b1;
    ready_mode = READY_SINGLE_DROPS;
    ready_percent = 5;
    push_config(random_sqrt_alpha(), random_range(0, 12), 0);
    while (count < 150) begin
      if ($urandom_range(0, 9) == 0) push_config(random_sqrt_alpha(), random_range(0, 12), random_range(0, 40));
      push_random_estimate($urandom_range(0, 3) == 0 ? 0 : random_range(0, 180));
      count++;
    end
    drain("random channels");
  endtask

  task automatic test_order();
    int h_re[4][4], h_im[4][4], f_re[4][4], f_im[4][4], qa_re[4][4], qa_im[4][4], order[4], ties;
    longint norm[4][4];
    int hadamard[4][4] = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
    int layer, turn, scale, sqrt_alpha, found;
    int permutation[$];
    real boost;

    // strong layers detected first
    accuracy_on = 1'b1;
    nulling_on = 1'b1;
    ready_mode = READY_HIGH;
    $display("[cycle %0d] ordered channels", cycle);
    /*verilator unroll_disable*/ for (int n = 0; n < 48; n++) begin
      if (n % 12 == 0) push_config(random_range(1024, 12000), 0, 0);
      gaussian_channel(h_re, h_im);
      layer = $urandom_range(0, 3);
      boost = 1.5 + $urandom_range(0, 100) / 100.0;
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        h_re[r][layer] = saturate16(h_re[r][layer] * boost);
        h_im[r][layer] = saturate16(h_im[r][layer] * boost);
      end
      push_estimate(h_re, h_im, random_range(0, 60));
    end
    drain("ordered channels");
    if (first_layers_seen.num() < 4) fail($sformatf("only %0d layers were detected first", first_layers_seen.num()));
    if (natural_orders > 12) fail($sformatf("%0d of 48 orders were 4,3,2,1", natural_orders));
    $display("[cycle %0d] %0d distinct orders, %0d in order 4,3,2,1", cycle, orders_seen.num(), natural_orders);
    accuracy_on = 1'b0;
    nulling_on = 1'b0;

    // scaled Hadamard channels, all norms nearly equal
    /*verilator unroll_disable*/ for (int n = 0; n < 12; n++) begin
      scale = random_range(1024, 10000);
      permutation = '{0, 1, 2, 3};
      permutation.shuffle();
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
        turn = $urandom_range(0, 3);
        /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
          h_re[r][c] = (turn == 0) ? hadamard[r][permutation[c]] * scale :
                       (turn == 2) ? -hadamard[r][permutation[c]] * scale : 0;
          h_im[r][c] = (turn == 1) ? hadamard[r][permutation[c]] * scale :
                       (turn == 3) ? -hadamard[r][permutation[c]] * scale : 0;
        end
      end
      if (n % 4 == 0) push_config(random_range(64, 8192), 0, 20);
      push_estimate(h_re, h_im, random_range(0, 30));
    end

    // tiny norms at very high SNR
    /*verilator unroll_disable*/ for (int n = 0; n < 12; n++) begin
      if (n % 3 == 0) push_config(1 << (n / 3 * 2), 0, 10);
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
          h_re[r][c] = random_range(-14000, 14000);
          h_im[r][c] = random_range(-14000, 14000);
        end
      end
      push_estimate(h_re, h_im, 0);
    end

    // exact ties, found with the model
    found = 0;
    /*verilator unroll_disable*/ for (int n = 0; n < 600 && found < 6; n++) begin
      sqrt_alpha = 1 << $urandom_range(0, 5);
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
          h_re[r][c] = random_range(-12000, 12000);
          h_im[r][c] = random_range(-12000, 12000);
        end
      end
      qrd_model_run(h_re, h_im, sqrt_alpha, f_re, f_im, qa_re, qa_im, order, norm, ties);
      if (ties > 0) begin
        push_config(sqrt_alpha, 0, 5);
        push_estimate(h_re, h_im, 0);
        found++;
      end
    end
    tie_steps = 0;
    drain("near-equal and tiny norms");
    if (tie_steps < 4) fail($sformatf("only %0d steps with tied norms reached the design", tie_steps));
    $display("[cycle %0d] %0d steps had tied norms", cycle, tie_steps);
  endtask

  task automatic test_config();
    int sizes[4] = '{7, 6, 9, 5};
    int tones[4] = '{7, 3, 0, 9};
    int alphas[4] = '{4096, 600, 2500, 90};
    int estimate_base, beat_base, trailer_base, reached, next_beat;
    longint lower_bound, entered, reached_trailer;

    ready_mode = READY_HIGH;

    // replaced entries, a malformed tone that keeps its configuration and a dropped packet that does not
    push_config(300, 2, 0);
    push_config(5000, 3, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 4; n++) push_random_estimate(0);
    push_config(2000, 1, 0);
    push_malformed(2, 0);
    push_config(700, 1, 0);
    push_malformed(0, 0);
    push_config(1100, 2, 0);
    push_random_estimate(0);
    push_random_estimate(0);
    drain("replaced configuration");

    // four configurations back to back with their estimates
    estimate_base = tone_done_cycle.size();
    beat_base = beat_accept_cycle.size();
    trailer_base = trailer_cycle.size();
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
      push_config(alphas[k], tones[k], 0);
      /*verilator unroll_disable*/ for (int n = 0; n < sizes[k]; n++) push_random_estimate(0);
    end
    drain("configuration queue");

    // the fourth waits until a decomposition reaches the second one's first estimate; the input buffer may
    // hold it and one beat behind it, so the second beat after it is the first that must wait
    reached = sizes[0];
    next_beat = beat_base + 5 + 8 * (sizes[0] + sizes[1] + sizes[2]);
    if (beat_accept_cycle.size() <= next_beat || trailer_cycle.size() <= trailer_base + reached) begin
      fail("configuration queue sequence did not complete");
      return;
    end
    lower_bound = tone_done_cycle[estimate_base] + (longint'(reached) - 1) * longint'(FRAME);
    entered = beat_accept_cycle[next_beat];
    reached_trailer = trailer_cycle[trailer_base + sizes[0] + sizes[1]];
    $display("[cycle %0d] second beat after the fourth configuration entered at cycle %0d (bounds %0d to %0d)", cycle,
             entered, lower_bound, reached_trailer);
    if (entered < lower_bound)
      fail($sformatf("second beat after the fourth configuration entered at cycle %0d, before cycle %0d", entered,
                     lower_bound));
    if (entered > reached_trailer)
      fail($sformatf("fourth configuration still waiting at cycle %0d, after the third one's first packet left",
                     entered));
  endtask

  task automatic test_bursts();
    int h_re[4][4], h_im[4][4], f_re[4][4], f_im[4][4], qa_re[4][4], qa_im[4][4], order[4], ties;
    longint norm[4][4];
    logic [63:0] beats[14];
    int alphas[8] = '{700, 9000, 1500, 3000, 5200, 800, 2600, 6000};
    int counts[8] = '{2, 0, 3, 0, 2, 4, 0, 1};
    int first, first_sequence, burst, done;
    bit same;
    longint give_up;

    ready_mode = READY_HIGH;

    // send three and then five configuration beats in a row to an idle block
    first = packets_received();
    first_sequence = sequence_next;
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) push_config(alphas[k], counts[k], (k == 3) ? 300 : 0);
    gaussian_channel(h_re, h_im);
    push_estimate(h_re, h_im, 0);
    plan_tone(1'b1, 1'b0, 1'b1);
    drain("configuration beats in a row");
    check_plan("configuration beats in a row", first, first_sequence, 0);

    // match the packet to the last configuration beat alone
    if (packets_received() > first) begin
      /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) begin
        qrd_model_run(h_re, h_im, alphas[k], f_re, f_im, qa_re, qa_im, order, norm, ties);
        qrd_model_beats(f_re, f_im, qa_re, qa_im, order, beats);
        same = 1'b1;
        /*verilator unroll_disable*/ for (int b = 0; b < 13; b++) begin
          if (received_beats[14 * first + b] !== beats[b]) same = 1'b0;
        end
        if (same != (k == 7))
          fail($sformatf("tone after eight configuration beats %s the packet of beat %0d (sqrt_alpha %0d)",
                         same ? "matches" : "differs from", k + 1, alphas[k]));
      end
    end

    // run three bursts of seven under one configuration, with malformed tones and dropped packets among them
    burst = 7;
    first = packets_received();
    first_sequence = sequence_next;
    push_config(3000, burst, 0);
    /*verilator unroll_disable*/ for (int k = 0; k < 3 * burst; k++) begin
      if (k == 4) push_malformed(0, random_range(0, 20));
      if (k == 2 * burst + 1) push_malformed(1, random_range(0, 20));
      if (k == 3 * burst - 1) push_malformed(0, 0);
      if (k == burst + 3) push_malformed(2, random_range(0, 20));
      else if (k == 2 * burst + 2) push_malformed(5, random_range(0, 20));
      else if (k == 3 * burst - 1) push_malformed(3, 0);
      else push_random_estimate(random_range(0, 20));
      plan_tone((k + 1) % burst == 0, k == burst + 3 || k == 2 * burst + 2 || k == 3 * burst - 1, k % burst == 0);
    end
    drain("three bursts");
    check_plan("three bursts", first, first_sequence, 3);

    // restart bursts with configuration beats inside them, one repeating the values in force
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2000, 4, 0);
    push_planned_tones(2, 0, 4);
    push_config(2000, 4, 0);
    push_planned_tones(5, 0, 4);
    push_config(4500, 3, 0);
    push_planned_tones(1, 0, 3);
    push_config(2500, 2, 0);
    push_planned_tones(3, 0, 2);
    drain("configuration inside a burst");
    check_plan("configuration inside a burst", first, first_sequence, 0);

    // reset in mid-burst, then send more tones than input slots before any configuration
    push_config(2500, 5, 0);
    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) push_estimate_slow();
    done = packets_done;
    give_up = cycle + 4000;
    while (!(packets_done > done + 1 && packet_data.size() > 0 && packet_data.size() < 7) && cycle < give_up) step();
    if (cycle >= give_up) fail("never reached a tone in mid-burst");
    $display("[cycle %0d] reset in mid-burst, %0d packets out", cycle, packets_done);
    in_queue.delete();
    apply_reset(2);
    first = packets_received();
    /*verilator unroll_disable*/ for (int k = 0; k < 40; k++) begin
      if (k % 8 == 0) begin
        diagonal_channel(k * 5, 1'b1, h_re, h_im);
        push_estimate(h_re, h_im, 0);
      end else begin
        push_random_estimate(0);
      end
      plan_tone(1'b0, 1'b0, k == 0);
    end
    push_config(5000, 3, 0);
    push_planned_tones(4, 0, 3);
    drain("forty tones after reset");
    check_plan("forty tones after reset", first, 0, 0);
    /*verilator unroll_disable*/ for (int k = 0; k < 40; k += 8) begin
      diagonal_channel(k * 5, 1'b1, h_re, h_im);
      check_layers(first + k, h_re, h_im, ONE_Q12);
    end
  endtask

  // The next tone, or with user set the next configuration beat, must be on the stream in the first cycle after reset
  task automatic present_after_reset(string phase, bit user = 1'b0);
    string what;
    what = user ? "configuration beat" : "tone";
    step();
    if (cycle != release_cycle || s_axis_tvalid !== 1'b1 || s_axis_tuser !== user)
      fail($sformatf("%s: no %s presented in the first cycle after reset", phase, what));
    else
      $display("[cycle %0d] %s: %s presented in the first cycle after reset, s_axis_tready %b", cycle, phase, what,
               late_s_tready);
  endtask

  // Directed cases of first_of_burst, each with planned flags besides the model's check of every trailer
  task automatic test_burst_start();
    int first, first_sequence, done;
    longint give_up;

    ready_mode = READY_HIGH;

    // tone_count 0 from reset, without a configuration beat
    first = packets_received();
    first_sequence = sequence_next;
    push_planned_tones(5, 0, 0);
    present_after_reset("tone_count 0 from reset");
    drain("tone_count 0 from reset", 200);
    check_plan("tone_count 0 from reset: first_of_burst on the first tone only", first, first_sequence, 0);

    // tone_count 0, then 1, then 0 again, queued back to back
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2000, 0, 0);
    push_planned_tones(4, 0, 0);
    push_config(2500, 1, 0);
    push_planned_tones(4, 0, 1);
    push_config(3000, 0, 0);
    push_planned_tones(3, 0, 0);
    drain("tone_count 0 and 1", 200);
    check_plan("tone_count 0 and 1: both flags on every tone under 1, first_of_burst once under 0", first,
               first_sequence, 0);

    // a configuration beat inside a burst, queued behind its tones and then at an idle block
    first = packets_received();
    first_sequence = sequence_next;
    push_config(3000, 5, 0);
    push_planned_tones(3, 0, 5);
    push_config(3500, 4, 0);
    push_planned_tones(6, 0, 4);
    drain("configuration inside a burst, queued", 200);
    push_config(4000, 3, 40);
    push_planned_tones(4, 0, 3);
    drain("configuration inside a burst, idle", 200);
    check_plan("configuration beat inside a burst: first_of_burst on the next tone", first, first_sequence, 0);

    // configuration beats one tone apart, so that the third waits for a free entry
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2000, 2, 0);
    push_planned_tones(1, 0, 2);
    push_config(2200, 3, 0);
    push_planned_tones(1, 0, 3);
    push_config(2400, 1, 0);
    push_planned_tones(2, 0, 1);
    push_config(2600, 0, 0);
    push_planned_tones(2, 0, 0);
    drain("configuration beats one tone apart", 200);
    check_plan("configuration beats one tone apart: first_of_burst after each", first, first_sequence, 0);

    // a run of configuration beats inside a burst, then a run at an idle block; the last one's tone_count rules
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2000, 3, 0);
    push_planned_tones(2, 0, 3);
    push_config(1200, 2, 0);
    push_config(5000, 0, 0);
    push_config(2600, 4, 0);
    push_planned_tones(6, 0, 4);
    drain("run of configuration beats, queued", 200);
    push_config(1500, 1, 30);
    push_config(1700, 0, 30);
    push_config(1900, 2, 30);
    push_planned_tones(3, 0, 2);
    drain("run of configuration beats, idle", 200);
    check_plan("run of configuration beats: first_of_burst on the tone after the last only", first, first_sequence, 0);

    // malformed tones at the first place of a burst, after an end-of-burst tone and after a configuration beat
    first = packets_received();
    first_sequence = sequence_next;
    push_config(3000, 3, 0);
    push_planned_tones(3, 0, 3);
    push_malformed(2, 0);
    plan_tone(1'b0, 1'b1, 1'b1);
    push_planned_tones(2, 1, 3);
    push_malformed(4, 0);
    plan_tone(1'b0, 1'b1, 1'b1);
    push_planned_tones(2, 1, 3);
    push_config(2200, 2, 0);
    push_malformed(5, 0);
    plan_tone(1'b0, 1'b1, 1'b1);
    push_malformed(3, 0);
    plan_tone(1'b1, 1'b1, 1'b0);
    push_planned_tones(1, 0, 2);
    drain("malformed tone first", 200);
    check_plan("malformed tone at a burst's first place: it carries first_of_burst", first, first_sequence, 0);

    // dropped packets before a burst's first tone, after a configuration beat and inside a burst
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2500, 3, 0);
    push_planned_tones(3, 0, 3);
    push_malformed(0, 0);
    push_planned_tones(3, 0, 3);
    push_malformed(1, 0);
    push_malformed(0, 0);
    push_planned_tones(1, 0, 3);
    push_config(4000, 2, 0);
    push_malformed(1, 0);
    push_planned_tones(2, 0, 2);
    push_planned_tones(1, 0, 2);
    push_malformed(0, 0);
    push_planned_tones(1, 1, 2);
    drain("dropped packet first", 200);
    check_plan("dropped packet before a burst's first tone: flags unchanged", first, first_sequence, 5);

    // reset in mid-burst with a tone half received, then a tone in the first cycle after reset
    push_config(1800, 20, 0);
    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) push_estimate_slow();
    done = packets_done;
    give_up = cycle + 4000;
    while (!(packets_done > done + 1 && packet_data.size() > 0 && packet_data.size() < 7) && cycle < give_up) step();
    if (cycle >= give_up) fail("never reached a tone in mid-burst");
    $display("[cycle %0d] reset in mid-burst after %0d of 20 tones out, input beat %0d", cycle, packets_done - done,
             packet_data.size());
    in_queue.delete();
    apply_reset(2);
    first = packets_received();
    push_planned_tones(4, 0, 0);
    present_after_reset("reset in mid-burst");
    push_config(2000, 2, 0);
    push_planned_tones(2, 0, 2);
    drain("reset in mid-burst", 200);
    check_plan("reset in mid-burst: first_of_burst on the first tone after reset", first, 0, 0);

    // one-cycle reset at an idle block in mid-burst
    push_config(2100, 4, 0);
    push_planned_tones(2, 0, 4);
    drain("before a one-cycle reset", 200);
    check_plan("before a one-cycle reset", packets_received() - 2, sequence_next - 2, 0);
    apply_reset(1);
    first = packets_received();
    push_planned_tones(2, 0, 0);
    present_after_reset("one-cycle reset in mid-burst");
    drain("one-cycle reset in mid-burst", 200);
    check_plan("one-cycle reset in mid-burst: first_of_burst on the first tone after reset", first, 0, 0);
  endtask

  // Release 1.4 drops a configuration beat whose sqrt_alpha is zero or has bit 15 set. The model checks every packet
  // under the sqrt_alpha it expects, and each phase plans the flags and counts its dropped packets.
  task automatic test_rejects();
    int first, first_sequence, busy_base, beat_base, trailer_base, rejected_beat;
    longint lower_bound, entered, room_trailer, give_up;

    ready_mode = READY_HIGH;

    // sqrt_alpha 0, 0x8000 and 0xffff dropped, 1 and 32767 kept
    first = packets_received();
    first_sequence = sequence_next;
    push_config(3000, 2, 0);
    push_planned_tones(1, 0, 2);
    push_rejected_config(16'h0000, 1, 0);
    push_planned_tones(1, 1, 2);
    push_rejected_config(16'h8000, 3, 0);
    push_planned_tones(2, 0, 2);
    push_rejected_config(16'hffff, 0, 0);
    push_planned_tones(1, 0, 2);
    push_config(1, 3, 0);
    push_planned_tones(3, 0, 3);
    push_config(32767, 1, 0);
    push_planned_tones(2, 0, 1);
    drain("sqrt_alpha values", 200);
    check_plan("sqrt_alpha 0, 0x8000 and 0xffff dropped, 1 and 32767 kept", first, first_sequence, 3);

    // a dropped beat inside a burst, queued behind its tones and then at an idle block
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2000, 4, 0);
    push_planned_tones(2, 0, 4);
    push_rejected_config(16'h8000, 2, 0);
    push_planned_tones(3, 2, 4);
    drain("dropped beat inside a burst, queued", 200);
    push_rejected_config(16'h0000, 1, 40);
    push_planned_tones(3, 1, 4);
    drain("dropped beat inside a burst, idle", 200);
    check_plan("dropped beat inside a burst: the count goes on, no first_of_burst", first, first_sequence, 2);

    // a dropped beat right after a kept one, at an idle block and queued behind tones
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2600, 3, 0);
    push_rejected_config(16'hffff, 1, 0);
    push_planned_tones(4, 0, 3);
    push_config(3400, 2, 0);
    push_rejected_config(16'h0000, 5, 0);
    push_planned_tones(3, 0, 2);
    drain("dropped beat after a kept one, queued", 200);
    push_config(2800, 2, 30);
    push_rejected_config(16'h8000, 0, 30);
    push_planned_tones(3, 0, 2);
    drain("dropped beat after a kept one, idle", 200);
    check_plan("dropped beat after a kept one: the kept one applies to the next tone", first, first_sequence, 3);

    // A dropped beat behind two queued entries waits for room like a kept one. The input buffer holds it and one
    // beat behind it, so the second beat after it must wait until the first entry's tone starts.
    first = packets_received();
    first_sequence = sequence_next;
    busy_base = tone_done_cycle.size();
    beat_base = beat_accept_cycle.size();
    trailer_base = trailer_cycle.size();
    push_config(2000, 0, 0);
    push_planned_tones(6, 0, 0);
    push_config(3300, 2, 0);
    push_planned_tones(1, 0, 2);
    push_config(3600, 3, 0);
    push_planned_tones(1, 0, 3);
    push_rejected_config(16'h8001, 1, 0);
    push_planned_tones(3, 1, 3);
    drain("dropped beat at a full FIFO", 200);
    check_plan("dropped beat at a full FIFO", first, first_sequence, 1);
    rejected_beat = beat_base + 1 + 8 * 6 + 1 + 8 + 1 + 8;
    if (beat_accept_cycle.size() <= rejected_beat + 2 || trailer_cycle.size() <= trailer_base + 6) begin
      fail("dropped beat at a full FIFO: the sequence did not complete");
    end else begin
      lower_bound = tone_done_cycle[busy_base] + 5 * longint'(FRAME);
      entered = beat_accept_cycle[rejected_beat + 2];
      room_trailer = trailer_cycle[trailer_base + 6];
      $display("[cycle %0d] second beat after the dropped beat entered at cycle %0d (bounds %0d to %0d)", cycle,
               entered, lower_bound, room_trailer);
      if (entered < lower_bound)
        fail($sformatf("second beat after the dropped beat entered at cycle %0d, before cycle %0d", entered,
                       lower_bound));
      if (entered > room_trailer)
        fail($sformatf("dropped beat still waiting at cycle %0d, after the first entry's packet left", entered));
    end

    // reset while a dropped beat waits for room, then a dropped beat in the first cycle after reset
    beat_base = beat_accept_cycle.size();
    push_config(2000, 0, 0);
    repeat (6) push_random_estimate(0);
    push_config(3300, 2, 0);
    push_random_estimate(0);
    push_config(3600, 3, 0);
    push_random_estimate(0);
    push_rejected_config(16'h0000, 1, 0);
    push_random_estimate(0);
    rejected_beat = beat_base + 1 + 8 * 6 + 1 + 8 + 1 + 8;
    give_up = cycle + 3000;
    while (beat_accept_cycle.size() < rejected_beat + 2 && cycle < give_up) step();
    cycles(20);
    if (beat_accept_cycle.size() != rejected_beat + 2 || !in_valid)
      fail($sformatf("no dropped beat waiting for room before reset, %0d beats in",
                     beat_accept_cycle.size() - beat_base));
    $display("[cycle %0d] reset with a dropped beat waiting for room", cycle);
    in_queue.delete();
    apply_reset(2);
    first = packets_received();
    push_rejected_config(16'h8000, 2, 0);
    push_planned_tones(3, 0, 0);
    present_after_reset("dropped beat after reset", 1'b1);
    drain("dropped beat after reset", 200);
    check_plan("dropped beats at and after reset: the configuration of reset applies", first, 0, 1);

    // A short run of dropped beats inside a burst, then one long enough to go on while the trailers of the four
    // tones before it are built, so that some dropped beat meets the trailer's take of the count.
    first = packets_received();
    first_sequence = sequence_next;
    push_config(2400, 3, 0);
    push_planned_tones(1, 0, 3);
    push_rejected_config(16'h0000, 1, 0);
    push_rejected_config(16'h8000, 2, 0);
    push_rejected_config(16'hffff, 0, 0);
    push_rejected_config(16'hc350, 7, 0);
    push_rejected_config(16'h8001, 3, 0);
    push_rejected_config(16'h0000, 2, 0);
    push_planned_tones(4, 1, 3);
    repeat (800) push_rejected_config(random_rejected_sqrt_alpha(), random_range(0, 8), 0);
    push_planned_tones(2, 5, 3);
    drain("runs of dropped beats", 200);
    check_plan("runs of dropped beats: the burst goes on", first, first_sequence, 806);
  endtask

  task automatic test_layers();
    int h_re[4][4], h_im[4][4];
    int alphas[3] = '{4096, 6000, 8192};
    int first;

    ready_mode = READY_HIGH;
    first = packets_received();

    // H = D with each layer strongest once, then every permutation, half of them with phases
    /*verilator unroll_disable*/ for (int k = 0; k < 28; k++) begin
      if (k % 10 == 0) push_config(alphas[k / 10], 0, 0);
      if (k < 4) diagonal_channel(24 * k, 1'b0, h_re, h_im);
      else diagonal_channel(k - 4, k % 2 == 1, h_re, h_im);
      push_estimate(h_re, h_im, random_range(0, 30));
    end
    drain("diagonal channels");
    if (packets_received() != first + 28)
      fail($sformatf("%0d packets for 28 diagonal channels", packets_received() - first));

    /*verilator unroll_disable*/ for (int k = 0; k < 28; k++) begin
      if (k < 4) diagonal_channel(24 * k, 1'b0, h_re, h_im);
      else diagonal_channel(k - 4, k % 2 == 1, h_re, h_im);
      check_layers(first + k, h_re, h_im, alphas[k / 10]);
    end
    $display("[cycle %0d] diagonal channels: worst F error %0.1f and Qa error %0.1f units", cycle, worst_layer_f,
             worst_layer_qa);
  endtask

  task automatic test_highsnr();
    int h_re[4][4], h_im[4][4];
    int alphas[8] = '{32, 40, 48, 64, 96, 127, 128, 200};

    accuracy_on = 1'b1;
    ready_mode = READY_HIGH;
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) begin
      push_config(alphas[k], 0, 0);
      /*verilator unroll_disable*/ for (int n = 0; n < 10; n++) push_random_estimate(random_range(0, 100));
    end
    drain("high SNR");

    // rows at or past |H_i| = 8
    accuracy_on = 1'b0;
    push_config(4096, 0, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 10; n++) begin
      gaussian_channel(h_re, h_im);
      /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
        case (n % 5)
          0: begin h_re[n % 4][c] = 32767; h_im[n % 4][c] = 32767; end
          1: begin h_re[n % 4][c] = -32768; h_im[n % 4][c] = -32768; end
          2: begin h_re[n % 4][c] = 11600; h_im[n % 4][c] = -11600; end
          3: begin h_re[n % 4][c] = (c == 0) ? -32768 : 0; h_im[n % 4][c] = 0; end
          default: begin h_re[n % 4][c] = random_range(-32768, 32767); h_im[n % 4][c] = random_range(-32768, 32767); end
        endcase
      end
      if (n == 5) push_config(32, 0, 0);
      push_estimate(h_re, h_im, random_range(0, 20));
    end
    drain("out-of-range rows");
  endtask

  task automatic test_backtoback();
    int h_re[4][4], h_im[4][4];

    ready_mode = READY_HIGH;
    /*verilator unroll_disable*/ for (int n = 0; n < 40; n++) begin
      special_channel(n % 6, h_re, h_im);
      if (n % 8 == 3) push_config(random_range(1, 32767), random_range(0, 3), 0);
      push_estimate(h_re, h_im, 0);
    end
    drain("back-to-back");
  endtask

  // Everything at once: estimates, configurations, malformed packets, ready patterns and resets
  task automatic test_mixed();
    int h_re[4][4], h_im[4][4];
    int choice, gap;

    /*verilator unroll_disable*/ for (int round = 0; round < 8; round++) begin
      /*verilator unroll_disable*/ for (int n = 0; n < 30; n++) begin
        choice = $urandom_range(0, 99);
        gap = ($urandom_range(0, 2) == 0) ? 0 : random_range(0, 200);
        if (choice < 65) begin
          push_random_estimate(gap);
        end else if (choice < 75) begin
          special_channel($urandom_range(0, 3), h_re, h_im);
          push_estimate(h_re, h_im, gap);
        end else if (choice < 85) begin
          push_config(random_sqrt_alpha(), random_range(0, 8), gap);
        end else begin
          push_malformed($urandom_range(0, 5), gap);
        end
      end
      ready_mode = ready_mode_t'($urandom_range(0, 3));
      ready_percent = (ready_mode == READY_SINGLE_DROPS) ? random_range(5, 25) : random_range(30, 95);
      cycles(random_range(1500, 3000));
      if (round % 3 == 2 && $urandom_range(0, 1) == 0) apply_reset(random_range(1, 4));
      $display("[cycle %0d] round %0d: %0d packets out, %0d beats waiting", cycle, round, packets_done,
               in_queue.size());
    end
    push_random_estimate(10);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    drain("mixed traffic");
  endtask

  task automatic test_backpressure();
    // random ready
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    push_config(2048, 10, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 30; n++) push_random_estimate(random_range(0, 60));
    drain("random ready");

    // single-cycle drops
    ready_mode = READY_SINGLE_DROPS;
    ready_percent = 15;
    /*verilator unroll_disable*/ for (int n = 0; n < 25; n++) push_random_estimate(random_range(0, 40));
    drain("single-cycle ready drops");

    // output held off until both memories fill
    ready_mode = READY_LOW;
    /*verilator unroll_disable*/ for (int n = 0; n < 90; n++) push_random_estimate(0);
    cycles(6000);
    if (in_queue.size() == 0) fail("input never stalled with the output held off");
    $display("[cycle %0d] output held off: %0d estimates in, %0d beats waiting", cycle, tones_accepted,
             in_queue.size());
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    drain("full memories");
  endtask

  task automatic test_reset();
    longint give_up;
    int withdrawals;

    // a beat in the first cycle after reset, under the default configuration
    ready_mode = READY_HIGH;
    push_random_estimate(0);
    push_random_estimate(3);
    drain("estimate at reset release");

    // reset while both streams are inside a packet
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    push_config(1500, 4, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 40; n++) push_estimate_slow();
    give_up = cycle + 4000;
    while (!(out_index > 0 && out_index < 12 && packet_data.size() > 0 && packet_data.size() < 7) && cycle < give_up)
      step();
    if (cycle >= give_up) fail("never reached a cycle with both streams inside a packet");
    $display("[cycle %0d] reset at output beat %0d, input beat %0d", cycle, out_index, packet_data.size());
    in_queue.delete();
    apply_reset(3);
    push_random_estimate(0);
    push_random_estimate(random_range(0, 30));
    push_config(3000, 2, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 3; n++) push_random_estimate(random_range(0, 30));
    drain("after reset in mid-packet");

    // reset with output waiting and a one-cycle pulse
    ready_mode = READY_LOW;
    /*verilator unroll_disable*/ for (int n = 0; n < 6; n++) push_random_estimate(0);
    cycles(1200);
    apply_reset(1);
    ready_mode = READY_HIGH;
    push_malformed(2, 0);
    push_random_estimate(0);
    drain("after one-cycle reset");

    // reset with a beat held by m_axis_tready low, which stays low at the first reset edge
    ready_mode = READY_LOW;
    push_config(2200, 3, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 5; n++) push_random_estimate(0);
    give_up = cycle + 3000;
    while (late_m_tvalid !== 1'b1 && cycle < give_up) step();
    cycles(300);
    if (late_m_tvalid !== 1'b1 || expected_sequence.size() < 3) fail("no output beat held with packets waiting");
    $display("[cycle %0d] reset with an output beat held and %0d packets due", cycle, expected_sequence.size());
    withdrawals = reset_withdrawals;
    reset_ready_low = 1'b1;
    apply_reset(3);
    reset_ready_low = 1'b0;
    if (reset_withdrawals != withdrawals + 1) fail("the first reset edge found no output beat held");
    ready_mode = READY_HIGH;
    push_random_estimate(0);
    push_config(3500, 2, 0);
    push_random_estimate(0);
    push_random_estimate(0);
    drain("after reset with the output held");
  endtask

  task automatic push_estimate_slow();
    int h_re[4][4];
    int h_im[4][4];
    gaussian_channel(h_re, h_im);
    push_estimate(h_re, h_im, random_range(20, 60), 3);
  endtask

  task automatic test_negative();
    int h_re[4][4], h_im[4][4];

    ready_mode = READY_HIGH;
    /*verilator unroll_disable*/ for (int n = 0; n < 40; n++) begin
      if (n % 10 == 0) push_config(random_range(256, 8192), 0, 0);
      gaussian_channel(h_re, h_im);
      /*verilator unroll_disable*/ for (int r = 0; r < 4; r++) begin
        /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
          if (h_re[r][c] > 0) h_re[r][c] = -h_re[r][c];
          if (h_re[r][c] == 0) h_re[r][c] = -1;
          case (n % 4)
            1: h_im[r][c] = 0;
            2: if (h_im[r][c] > 0) h_im[r][c] = -h_im[r][c];
            3: if ((r + c) % 3 == 0) begin h_re[r][c] = -32768; h_im[r][c] = (c == 1) ? -32768 : 0; end
            default: ;
          endcase
        end
      end
      push_estimate(h_re, h_im, random_range(0, 50));
    end
    drain("negative real parts");
  endtask

  task automatic test_malformed();
    int invalid_trailers;
    ready_mode = READY_SINGLE_DROPS;
    ready_percent = 10;
    push_config(3000, 5, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 36; n++) begin
      push_malformed(n % 6, random_range(0, 30));
      if (n % 3 != 2) push_random_estimate(random_range(0, 30));
      if (n % 9 == 4) push_config(random_range(500, 9000), random_range(1, 6), 0);
      if (n % 4 == 1) push_malformed(6, random_range(0, 30));
    end

    // a run of dropped packets, configuration beats among them
    push_malformed(6, 0);
    push_malformed(0, 0);
    push_malformed(6, 0);
    push_malformed(6, 0);
    push_malformed(1, 0);
    push_malformed(6, 0);
    push_malformed(4, 0);
    push_malformed(0, 0);
    push_random_estimate(5);
    drain("malformed packets");
    if (trailer_dropped_sum(0) != sent_dropped)
      fail($sformatf("trailers report %0d dropped packets in all, %0d sent", trailer_dropped_sum(0), sent_dropped));
    if (dropped_total != sent_dropped || invalid_total != sent_invalid)
      fail($sformatf("%0d dropped and %0d malformed tones counted, %0d and %0d sent", dropped_total, invalid_total,
                     sent_dropped, sent_invalid));
    invalid_trailers = count_invalid_trailers(0);
    if (invalid_trailers != sent_invalid)
      fail($sformatf("%0d trailers have invalid set, %0d malformed tones sent", invalid_trailers, sent_invalid));
  endtask

  task automatic test_workload();
    real figure;
    longint widest;
    ready_mode = READY_HIGH;
    push_config(2048, 546, 0);
    /*verilator unroll_disable*/ for (int n = 0; n < 546; n++) push_random_estimate(0);
    drain("workload", 200);
    if (trailer_cycle.size() != 546) begin
      fail($sformatf("workload gave %0d packets", trailer_cycle.size()));
    end else begin
      figure = real'(trailer_cycle[545] - trailer_cycle[0]) / 545.0;
      widest = 0;
      /*verilator unroll_disable*/ for (int k = 1; k < 546; k++) begin
        if (trailer_cycle[k] - trailer_cycle[k - 1] > widest) widest = trailer_cycle[k] - trailer_cycle[k - 1];
      end
      $display("FIGURE cycles_per_decomposition %0.1f", figure);
      if (widest > longint'(FRAME)) fail($sformatf("%0d cycles between two packets of the workload", widest));
    end
  endtask

  // ------------------------------------------------------------------
  // long runs

  localparam int SOAK_BURST = 546;
  localparam int SOAK_REPORT = 4096;

  int soak_report;
  int soak_next_packets;
  int soak_next_dropped;

  task automatic soak_start(int report, longint limit);
    soak_report = report;
    soak_next_packets = report;
    soak_next_dropped = report;
    max_cycles = limit;
    ready_mode = READY_HIGH;
  endtask

  function automatic int last_sequence();
    if (packets_received() == 0) return -1;
    return int'(received_beats[14 * packets_received() - 1][31:16]);
  endfunction

  // Step until at most the given number of beats wait, with a progress line every soak_report packets or drops
  task automatic soak_wait(int beats);
    longint last_change, moved;
    last_change = cycle;
    moved = transfers;
    while (in_queue.size() > beats) begin
      step();
      if (transfers != moved) last_change = cycle;
      moved = transfers;
      if (cycle - last_change > 3000) begin
        fail($sformatf("soak: no beat moved for 3000 cycles, %0d beats waiting", in_queue.size()));
        return;
      end
      if (packets_done >= soak_next_packets || dropped_total >= soak_next_dropped) begin
        $display("[cycle %0d] soak: %0d tones in, %0d packets out, last sequence %0d, %0d dropped packets", cycle,
                 tones_accepted, packets_done, last_sequence(), dropped_total);
        $fflush();
        while (packets_done >= soak_next_packets) soak_next_packets += soak_report;
        while (dropped_total >= soak_next_dropped) soak_next_dropped += soak_report;
      end
    end
  endtask

  function automatic longint widest_trailer_gap(int first);
    longint widest;
    widest = 0;
    /*verilator unroll_disable*/ for (int p = first + 1; p < trailer_cycle.size(); p++) begin
      if (trailer_cycle[p] - trailer_cycle[p - 1] > widest) widest = trailer_cycle[p] - trailer_cycle[p - 1];
    end
    return widest;
  endfunction

  // Trailers from packet first on: sequence numbers count up by one and return to 0 after period - 1, the
  // end-of-burst flag is on every burst-th packet and first_of_burst on the packet after it (burst 0: neither flag
  // after the first packet), and no tone is invalid or follows a drop
  task automatic check_long_run(input int first, input int first_sequence, input int period, input int burst,
                                output int wraps);
    logic [63:0] trailer;
    int expected, got;
    bit first_of_burst;
    wraps = 0;
    expected = first_sequence;
    /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++) begin
      trailer = received_beats[14 * p + 13];
      got = int'(trailer[31:16]);
      if (got != expected) begin
        fail($sformatf("packet %0d has sequence number %0d, expected %0d", p, got, expected));
        return;
      end
      if (trailer[8] != (burst != 0 && (p - first + 1) % burst == 0)) begin
        fail($sformatf("packet %0d (sequence %0d) has end_of_burst %b, burst %0d", p, got, trailer[8], burst));
        return;
      end
      first_of_burst = (burst != 0) ? (p - first) % burst == 0 : p == first;
      if (trailer[10] != first_of_burst) begin
        fail($sformatf("packet %0d (sequence %0d) has first_of_burst %b, burst %0d", p, got, trailer[10], burst));
        return;
      end
      if (trailer[9] || trailer[47:32] != 16'h0) begin
        fail($sformatf("packet %0d (sequence %0d) has invalid %b and dropped %0d", p, got, trailer[9],
                       trailer[47:32]));
        return;
      end
      if (p > first && got == 0) wraps++;
      expected = (expected + 1) % period;
    end
  endtask

  task automatic soak_summary();
    logic [63:0] trailer;
    int wraps, bursts, largest, firsts;
    wraps = 0;
    bursts = 0;
    largest = 0;
    firsts = 0;
    /*verilator unroll_disable*/ for (int p = 0; p < packets_received(); p++) begin
      trailer = received_beats[14 * p + 13];
      if (p > 0 && trailer[31:16] == 16'h0) wraps++;
      bursts += int'(trailer[8]);
      firsts += int'(trailer[10]);
      if (int'(trailer[47:32]) > largest) largest = int'(trailer[47:32]);
    end
    $display("SOAK tones %0d wraps %0d bursts %0d dropped %0d largest_dropped %0d first_of_burst %0d",
             packets_received(), wraps, bursts, sent_dropped, largest, firsts);
  endtask

  task automatic test_soak_burst();
    int expect_burst, first, first_sequence;
    int tones;
    bit invalid;
    longint widest;

    if (!$value$plusargs("soak_expect_burst=%d", expect_burst)) expect_burst = SOAK_BURST;
    tones = 3 * SOAK_BURST;
    soak_start(SOAK_BURST, longint'(tones) * FRAME + 20000);
    first = packets_received();
    first_sequence = sequence_next;

    // three bursts back to back, with two drops and a short tone in the second and a long tone last
    push_config(2048, SOAK_BURST, 0);
    /*verilator unroll_disable*/ for (int k = 1; k <= tones; k++) begin
      if (k == SOAK_BURST + 200) begin
        push_malformed(0, 0);
        push_malformed(1, 0);
      end
      invalid = (k == SOAK_BURST + 300 || k == tones);
      if (k == SOAK_BURST + 300) push_malformed(2, 0);
      else if (k == tones) push_malformed(3, 0);
      else push_random_estimate(0);
      plan_tone(k % expect_burst == 0, invalid, (k - 1) % expect_burst == 0);
      soak_wait(256);
    end
    drain("soak bursts");
    check_plan("soak bursts", first, first_sequence, 2);

    // full rate throughout
    widest = widest_trailer_gap(first);
    $display("[cycle %0d] soak bursts: at most %0d cycles between two trailers", cycle, widest);
    if (widest > longint'(FRAME)) fail($sformatf("%0d cycles between two packets of the bursts", widest));
    soak_summary();
  endtask

  task automatic test_soak_wrap();
    int expect_burst, period, first, first_sequence, tones, wraps, wrap_packet, in_flight;
    logic [63:0] trailer;
    longint widest;

    if (!$value$plusargs("soak_expect_burst=%d", expect_burst)) expect_burst = 0;
    if (!$value$plusargs("soak_sequence_period=%d", period)) period = 65536;
    tones = 121 * SOAK_BURST;
    soak_start(SOAK_REPORT, longint'(tones) * FRAME + 20000);
    first = packets_received();
    first_sequence = sequence_next;

    // Send every tone under the configuration of reset (tone_count 0), with no configuration beat. Tone 65,537
    // takes sequence number 0 again and must not be first of a burst, so the flag cannot come from a 16-bit count.
    /*verilator unroll_disable*/ for (int k = 1; k <= tones; k++) begin
      push_random_estimate(0);
      soak_wait(256);
    end
    drain("soak wrap");
    check_long_run(first, first_sequence, period, expect_burst, wraps);
    if (packets_received() - first != tones)
      fail($sformatf("%0d packets for %0d tones", packets_received() - first, tones));
    if (wraps < 1) fail("the sequence number never wrapped");
    if (expect_burst == 0)
      $display("[cycle %0d] soak wrap: %0d trailers in order, %0d wraps, no end_of_burst, first_of_burst on the first",
               cycle, packets_received() - first, wraps);
    else
      $display("[cycle %0d] soak wrap: %0d trailers in order, %0d wraps, end_of_burst on every %0dth", cycle,
               packets_received() - first, wraps, expect_burst);

    // tone 1 and tone 65,537 from reset
    if (first_sequence == 0 && packets_received() > first + 65536) begin
      trailer = received_beats[14 * first + 13];
      if (trailer[10] !== 1'b1) fail($sformatf("tone 1 after reset has first_of_burst %b", trailer[10]));
      trailer = received_beats[14 * (first + 65536) + 13];
      if (trailer[31:16] !== 16'h0 || trailer[10] !== 1'b0)
        fail($sformatf("tone 65537 after reset has sequence number %0d and first_of_burst %b", trailer[31:16],
                       trailer[10]));
      $display("[cycle %0d] soak wrap: first_of_burst %b on tone 1 and %b on tone 65537 (sequence number %0d)", cycle,
               received_beats[14 * first + 13][10], trailer[10], trailer[31:16]);
    end else begin
      fail($sformatf("the run did not start at reset or ended before tone 65537 (%0d packets from sequence %0d)",
                     packets_received() - first, first_sequence));
    end

    // rate and tones in flight at the wrap
    widest = widest_trailer_gap(first);
    wrap_packet = first + 65536 - first_sequence;
    if (wrap_packet > first && wrap_packet < packets_received()) begin
      in_flight = 0;
      /*verilator unroll_disable*/ for (int t = 0; t < tone_done_cycle.size(); t++) begin
        if (tone_done_cycle[t] <= trailer_cycle[wrap_packet]) in_flight++;
      end
      in_flight -= wrap_packet + 1;
      $display("[cycle %0d] soak wrap: sequence 65535 to 0 at packet %0d, %0d cycles apart, %0d tones in flight",
               cycle, wrap_packet, trailer_cycle[wrap_packet] - trailer_cycle[wrap_packet - 1], in_flight);
      if (in_flight < 1) fail("no tone in flight when the sequence number wrapped");
    end
    $display("[cycle %0d] soak wrap: at most %0d cycles between two trailers", cycle, widest);
    if (widest > longint'(FRAME)) fail($sformatf("%0d cycles between two packets of the long run", widest));
    soak_summary();
  endtask

  task automatic test_soak_dropped();
    int runs[6] = '{65534, 65535, 65536, 70000, 0, 5};
    int limit, expected, reported, first;
    longint give_up;

    if (!$value$plusargs("soak_dropped_limit=%d", limit)) limit = 65535;
    soak_start(4 * SOAK_REPORT, 2000000);
    push_config(2048, 0, 0);
    push_random_estimate(0);
    drain("soak dropped start");

    /*verilator unroll_disable*/ for (int r = 0; r < 6; r++) begin
      // send the drops to an idle block, so that no trailer is built among them
      /*verilator unroll_disable*/ for (int n = 0; n < runs[r]; n++) begin
        push_malformed($urandom_range(0, 1), 0);
        soak_wait(64);
      end
      soak_wait(0);
      while (in_valid) step();
      cycles(20);

      // one tone then carries the whole count
      first = packets_received();
      push_random_estimate(0);
      give_up = cycle + 3000;
      while (packets_received() == first && cycle < give_up) step();
      if (packets_received() == first) begin
        fail($sformatf("no packet after %0d dropped packets", runs[r]));
        return;
      end
      reported = int'(received_beats[14 * first + 13][47:32]);
      expected = (runs[r] < limit) ? runs[r] : limit;
      $display("[cycle %0d] soak: %0d dropped packets, trailer %0d reports %0d", cycle, runs[r],
               received_beats[14 * first + 13][31:16], reported);
      $fflush();
      if (reported != expected)
        fail($sformatf("trailer reports %0d after %0d dropped packets, expected %0d", reported, runs[r], expected));

      // Add the drops that the saturated field could not carry, so that the sum check of drain still balances.
      if (reported < runs[r]) dropped_reported += runs[r] - reported;
      drain($sformatf("%0d dropped packets", runs[r]));
    end
    if (dropped_total != sent_dropped)
      fail($sformatf("%0d dropped packets counted, %0d sent", dropped_total, sent_dropped));
    soak_summary();
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("qrd_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // start in reset
    errors = 0;
    cycle = 0;
    max_cycles = (test_name == "workload") ? 60000 : 40000;
    core_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_reset = 1'b0;
    reset_seen = 1'b0;
    reset_count = 0;
    reset_ready_low = 1'b0;
    reset_withdrawals = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    accuracy_on = 1'b0;
    nulling_on = 1'b0;
    held_m_tvalid = 1'b0;
    late_s_tready = 1'b0;
    late_m_tvalid = 1'b0;
    ready_low_streak = 0;
    stall_streak = 0;
    worst_f_ratio = 0.0;
    worst_qa_ratio = 0.0;
    worst_nulling = 0.0;
    worst_order_gap = 0.0;
    accuracy_count = 0;
    tie_steps = 0;
    natural_orders = 0;
    latency_worst = 0;
    transfers = 0;
    worst_layer_f = 0.0;
    worst_layer_qa = 0.0;
    apply_reset(4);

    case (test_name)
      "random":       test_random();
      "order":        begin test_order(); test_layers(); end
      "config":       begin test_config(); test_bursts(); test_rejects(); end
      "highsnr":      test_highsnr();
      "backtoback":   test_backtoback();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "negative":     test_negative();
      "malformed":    test_malformed();
      "workload":     test_workload();
      "mixed":        test_mixed();
      "bursts":       test_bursts();
      "burst_start":  test_burst_start();
      "rejects":      test_rejects();
      "layers":       test_layers();
      "soak_burst":   test_soak_burst();
      "soak_wrap":    test_soak_wrap();
      "soak_dropped": test_soak_dropped();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (accuracy_count > 0)
      $display("accuracy: %0d estimates, worst F %0.2f and Qa %0.2f of their bounds, order gap %g, nulling %0.2f",
               accuracy_count, worst_f_ratio, worst_qa_ratio, worst_order_gap, worst_nulling);
    if (latency_worst > 0)
      $display("latency: worst %0d cycles for an estimate arriving at an idle block", latency_worst);
    $display("qrd_tb: %0d cycles, %0d resets", cycle, reset_count);
    finish_run();
  end

endmodule
