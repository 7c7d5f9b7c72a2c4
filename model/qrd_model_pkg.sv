// qrd bit-exact reference model

`timescale 1ns/1ps

package qrd_model_pkg;

  localparam int ONE = 4096;
  localparam int GAIN = 39797;
  localparam int ITERATIONS = 14;

  // Angle word: [15] quadrant turn, [14] turn direction (y >= 0), [13:0] micro-rotation directions
  typedef logic [15:0] angle_t;

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int wrap18(int value);
    logic [17:0] bits;
    bits = value[17:0];
    return int'(signed'(bits));
  endfunction

  function automatic int correct_gain(int value);
    return sat16((longint'(value) * GAIN + 32768) >>> 16);
  endfunction

  // Vectoring: returns the directions, magnitude is gain corrected
  function automatic angle_t vectoring(input int x_in, input int y_in, output int magnitude);
    /*verilator no_inline_task*/
    angle_t angle;
    int x, y, x_next, y_next;

    angle = '0;
    x = x_in;
    y = y_in;

    // quadrant turn
    if (x < 0) begin
      angle[15] = 1'b1;
      angle[14] = (y >= 0);
      if (y >= 0) begin
        x_next = y;
        y_next = -x;
      end else begin
        x_next = -y;
        y_next = x;
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
    end

    // micro-rotations
    for (int i = 0; i < ITERATIONS; i++) begin
      angle[i] = (y >= 0);
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
    end

    magnitude = correct_gain(x);
    return angle;
  endfunction

  function automatic void rotation(input angle_t angle, input int x_in, input int y_in,
                                   output int x_out, output int y_out);
    /*verilator no_inline_task*/
    int x, y, x_next, y_next;

    x = x_in;
    y = y_in;

    // quadrant turn
    if (angle[15]) begin
      if (angle[14]) begin
        x_next = y;
        y_next = -x;
      end else begin
        x_next = -y;
        y_next = x;
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
    end

    // micro-rotations
    for (int i = 0; i < ITERATIONS; i++) begin
      if (angle[i]) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
      end
      x = wrap18(x_next);
      y = wrap18(y_next);
    end

    x_out = correct_gain(x);
    y_out = correct_gain(y);
  endfunction

  // Phase step on one column of every follower row
  function automatic void phase_column(input angle_t angle, input int column, input int rows,
                                       inout int array_re[8][5], inout int array_im[8][5]);
    /*verilator no_inline_task*/
    int re, im;
    for (int r = 0; r < rows; r++) begin
      rotation(angle, array_re[r][column], array_im[r][column], re, im);
      array_re[r][column] = re;
      array_im[r][column] = im;
    end
  endfunction

  // Tree step on a (keep, zero) column pair of every follower row
  function automatic void tree_pair(input angle_t angle, input int keep, input int zero, input int rows,
                                    inout int array_re[8][5], inout int array_im[8][5]);
    /*verilator no_inline_task*/
    int x, y;
    for (int r = 0; r < rows; r++) begin
      rotation(angle, array_re[r][keep], array_re[r][zero], x, y);
      array_re[r][keep] = x;
      array_re[r][zero] = y;
      rotation(angle, array_im[r][keep], array_im[r][zero], x, y);
      array_im[r][keep] = x;
      array_im[r][zero] = y;
    end
  endfunction

  // One row update of the pre-array
  function automatic void row_update(input int row, input int h_re[4][4], input int h_im[4][4],
                                     input int sqrt_alpha,
                                     inout int f_re[4][4], inout int f_im[4][4],
                                     inout int qa_re[4][4], inout int qa_im[4][4]);
    /*verilator no_inline_task*/
    int array_re[8][5];
    int array_im[8][5];
    int leader_re[5];
    int leader_im[5];
    int magnitude[5];
    int a, b, l, unused;
    angle_t angle;
    longint sum_re, sum_im;

    // load the followers, column 0 first
    for (int r = 0; r < 8; r++) begin
      array_re[r][0] = (r == 4 + row) ? -ONE : 0;
      array_im[r][0] = 0;
    end
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        array_re[r][j + 1] = f_re[r][j];
        array_im[r][j + 1] = f_im[r][j];
        array_re[r + 4][j + 1] = qa_re[r][j];
        array_im[r + 4][j + 1] = qa_im[r][j];
      end
    end

    // multiply-accumulate
    for (int j = 0; j < 4; j++) begin
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < 4; k++) begin
        sum_re += longint'(h_re[row][k]) * f_re[k][j] - longint'(h_im[row][k]) * f_im[k][j];
        sum_im += longint'(h_re[row][k]) * f_im[k][j] + longint'(h_im[row][k]) * f_re[k][j];
      end
      leader_re[j + 1] = sat16((sum_re + 2048) >>> 12);
      leader_im[j + 1] = sat16((sum_im + 2048) >>> 12);
    end

    // phase step
    for (int j = 1; j <= 4; j++) begin
      angle = vectoring(leader_re[j], leader_im[j], magnitude[j]);
      phase_column(angle, j, 8, array_re, array_im);
    end

    // zeroing tree
    angle = vectoring(magnitude[2], magnitude[1], b);
    tree_pair(angle, 2, 1, 8, array_re, array_im);
    angle = vectoring(magnitude[4], magnitude[3], a);
    tree_pair(angle, 4, 3, 8, array_re, array_im);
    angle = vectoring(a, b, l);
    tree_pair(angle, 4, 2, 8, array_re, array_im);
    angle = vectoring(sqrt_alpha, l, unused);
    tree_pair(angle, 0, 4, 8, array_re, array_im);

    // drop column 0
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        f_re[r][j] = array_re[r][j + 1];
        f_im[r][j] = array_im[r][j + 1];
        qa_re[r][j] = array_re[r + 4][j + 1];
        qa_im[r][j] = array_im[r + 4][j + 1];
      end
    end
  endfunction

  // Ordered re-triangularization step: leader row p, result column width-1 (0-based)
  function automatic void retriangularize(input int p, input int width,
                                          inout int f_re[4][4], inout int f_im[4][4],
                                          inout int qa_re[4][4], inout int qa_im[4][4]);
    /*verilator no_inline_task*/
    int array_re[8][5];
    int array_im[8][5];
    int magnitude[5];
    int followers[3];
    int count, a, b, l;
    angle_t angle;

    // followers: the other three layers, then Qa, columns 1 to 4
    count = 0;
    for (int r = 0; r < 4; r++) begin
      if (r != p) begin
        followers[count] = r;
        count++;
      end
    end
    for (int j = 0; j < 5; j++) begin
      for (int r = 0; r < 8; r++) begin
        array_re[r][j] = 0;
        array_im[r][j] = 0;
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int n = 0; n < 3; n++) begin
        array_re[n][j + 1] = f_re[followers[n]][j];
        array_im[n][j + 1] = f_im[followers[n]][j];
      end
      for (int r = 0; r < 4; r++) begin
        array_re[r + 4][j + 1] = qa_re[r][j];
        array_im[r + 4][j + 1] = qa_im[r][j];
      end
    end

    // phase on the active columns
    for (int j = 1; j <= width; j++) begin
      angle = vectoring(f_re[p][j - 1], f_im[p][j - 1], magnitude[j]);
      phase_column(angle, j, 8, array_re, array_im);
    end

    // zero the leader row into its result column
    case (width)
      4: begin
        angle = vectoring(magnitude[2], magnitude[1], b);
        tree_pair(angle, 2, 1, 8, array_re, array_im);
        angle = vectoring(magnitude[4], magnitude[3], a);
        tree_pair(angle, 4, 3, 8, array_re, array_im);
        angle = vectoring(a, b, l);
        tree_pair(angle, 4, 2, 8, array_re, array_im);
      end
      3: begin
        angle = vectoring(magnitude[2], magnitude[1], b);
        tree_pair(angle, 2, 1, 8, array_re, array_im);
        angle = vectoring(magnitude[3], b, l);
        tree_pair(angle, 3, 2, 8, array_re, array_im);
      end
      2: begin
        angle = vectoring(magnitude[2], magnitude[1], l);
        tree_pair(angle, 2, 1, 8, array_re, array_im);
      end
      default: l = magnitude[1];
    endcase

    // write back followers and the leader row
    for (int j = 0; j < 4; j++) begin
      for (int n = 0; n < 3; n++) begin
        f_re[followers[n]][j] = array_re[n][j + 1];
        f_im[followers[n]][j] = array_im[n][j + 1];
      end
      for (int r = 0; r < 4; r++) begin
        qa_re[r][j] = array_re[r + 4][j + 1];
        qa_im[r][j] = array_im[r + 4][j + 1];
      end
    end
    for (int j = 0; j < width; j++) begin
      f_re[p][j] = (j == width - 1) ? l : 0;
      f_im[p][j] = 0;
    end
  endfunction

  // Full decomposition; norm[s][r] is -1 for layers already picked, ties counts steps with a tie
  function automatic void qrd_model_run(input int h_re[4][4], input int h_im[4][4], input int sqrt_alpha,
                                        output int f_re[4][4], output int f_im[4][4],
                                        output int qa_re[4][4], output int qa_im[4][4],
                                        output int order[4], output longint norm[4][4],
                                        output int ties);
    /*verilator no_inline_task*/
    bit picked[4];
    longint best;
    int p;

    // start from F = I, Qa = 0
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        f_re[r][j] = (r == j) ? ONE : 0;
        f_im[r][j] = 0;
        qa_re[r][j] = 0;
        qa_im[r][j] = 0;
        norm[r][j] = -1;
      end
      picked[r] = 1'b0;
    end
    ties = 0;

    // four row updates
    for (int i = 0; i < 4; i++) begin
      row_update(i, h_re, h_im, sqrt_alpha, f_re, f_im, qa_re, qa_im);
    end

    // ordered re-triangularization
    for (int s = 0; s < 4; s++) begin
      best = -1;
      p = 0;
      for (int r = 0; r < 4; r++) begin
        if (!picked[r]) begin
          norm[s][r] = 0;
          for (int j = 0; j < 4 - s; j++) begin
            norm[s][r] += longint'(f_re[r][j]) * f_re[r][j] + longint'(f_im[r][j]) * f_im[r][j];
          end
          if (best < 0 || norm[s][r] < best) begin
            best = norm[s][r];
            p = r;
          end
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (s < 3 && r != p && !picked[r] && norm[s][r] == best) begin
          ties++;
          break;
        end
      end
      picked[p] = 1'b1;
      order[s] = p;
      retriangularize(p, 4 - s, f_re, f_im, qa_re, qa_im);
    end
  endfunction

  function automatic logic [31:0] pack_complex(int re, int im);
    return {im[15:0], re[15:0]};
  endfunction

  // Burst count of the tones under the configuration in force
  typedef struct {
    int tone_count;
    int position;
  } qrd_burst_t;

  // Release 1.4 keeps a configuration beat only with sqrt_alpha 1 to 32767. Any other sqrt_alpha (zero, or bit 15
  // set) makes the beat malformed, and it is dropped whole and counted as a dropped packet.
  function automatic bit qrd_model_config_kept(input logic [15:0] sqrt_alpha);
    return !sqrt_alpha[15] && sqrt_alpha != 16'd0;
  endfunction

  // Count anew, at reset (tone_count 0) and at every kept configuration beat
  function automatic void qrd_model_new_burst(inout qrd_burst_t burst, input int tone_count);
    burst.tone_count = tone_count;
    burst.position = 0;
  endfunction

  // Flags of the next tone, malformed or not. The position is an int and does not wrap at 16 bits as the sequence
  // number does, so under tone_count 0 the first tone alone is first of its burst.
  function automatic void qrd_model_burst_tone(inout qrd_burst_t burst, output bit first_of_burst,
                                               output bit end_of_burst);
    first_of_burst = burst.position == 0;
    burst.position++;
    end_of_burst = burst.tone_count != 0 && burst.position == burst.tone_count;
    if (end_of_burst) burst.position = 0;
  endfunction

  // Trailer word, dropped count left zero
  function automatic logic [63:0] qrd_model_trailer(input int order[4], input bit end_of_burst, input bit invalid,
                                                    input bit first_of_burst, input int sequence_number);
    logic [63:0] word;
    word = '0;
    word[1:0] = order[0][1:0];
    word[3:2] = order[1][1:0];
    word[5:4] = order[2][1:0];
    word[7:6] = order[3][1:0];
    word[8] = end_of_burst;
    word[9] = invalid;
    word[10] = first_of_burst;
    word[31:16] = sequence_number[15:0];
    return word;
  endfunction

  // Output packet: beats 0 to 12, and the order field of the trailer in beat 13
  function automatic void qrd_model_beats(input int f_re[4][4], input int f_im[4][4],
                                          input int qa_re[4][4], input int qa_im[4][4],
                                          input int order[4], output logic [63:0] beats[14]);
    /*verilator no_inline_task*/
    int s1, s2, s3, s4;

    s1 = order[0];
    s2 = order[1];
    s3 = order[2];
    s4 = order[3];

    // triangle
    beats[0] = {pack_complex(f_re[s4][1], f_im[s4][1]), pack_complex(f_re[s4][0], f_im[s4][0])};
    beats[1] = {pack_complex(f_re[s4][3], f_im[s4][3]), pack_complex(f_re[s4][2], f_im[s4][2])};
    beats[2] = {pack_complex(f_re[s3][2], f_im[s3][2]), pack_complex(f_re[s3][1], f_im[s3][1])};
    beats[3] = {pack_complex(f_re[s2][2], f_im[s2][2]), pack_complex(f_re[s3][3], f_im[s3][3])};
    beats[4] = {pack_complex(f_re[s1][3], f_im[s1][3]), pack_complex(f_re[s2][3], f_im[s2][3])};

    // Qa column-major
    for (int j = 0; j < 4; j++) begin
      for (int m = 0; m < 2; m++) begin
        beats[5 + 2 * j + m] = {pack_complex(qa_re[2 * m + 1][j], qa_im[2 * m + 1][j]),
                                pack_complex(qa_re[2 * m][j], qa_im[2 * m][j])};
      end
    end

    // order field
    beats[13] = qrd_model_trailer(order, 1'b0, 1'b0, 1'b0, 0);
  endfunction

endpackage
