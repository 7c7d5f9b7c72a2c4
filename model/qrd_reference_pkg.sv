// qrd double-precision reference

`timescale 1ns/1ps

package qrd_reference_pkg;

  localparam real ONE = 4096.0;

  // Rotation that zeroes (x, y) into x; an all-zero leader gives the identity
  function automatic void givens(input real x, input real y, output real c, output real s, output real r);
    r = $sqrt(x * x + y * y);
    if (r == 0.0) begin
      c = 1.0;
      s = 0.0;
    end else begin
      c = x / r;
      s = y / r;
    end
  endfunction

  function automatic void phase_column(input real c, input real s, input int column,
                                       inout real array_re[8][5], inout real array_im[8][5]);
    /*verilator no_inline_task*/
    real re, im;
    for (int r = 0; r < 8; r++) begin
      re = array_re[r][column];
      im = array_im[r][column];
      array_re[r][column] = re * c + im * s;
      array_im[r][column] = im * c - re * s;
    end
  endfunction

  function automatic void tree_pair(input real c, input real s, input int keep, input int zero,
                                    inout real array_re[8][5], inout real array_im[8][5]);
    /*verilator no_inline_task*/
    real k, z;
    for (int r = 0; r < 8; r++) begin
      k = array_re[r][keep];
      z = array_re[r][zero];
      array_re[r][keep] = c * k + s * z;
      array_re[r][zero] = c * z - s * k;
      k = array_im[r][keep];
      z = array_im[r][zero];
      array_im[r][keep] = c * k + s * z;
      array_im[r][zero] = c * z - s * k;
    end
  endfunction

  function automatic void row_update(input int row, input real h_re[4][4], input real h_im[4][4],
                                     input real sqrt_alpha,
                                     inout real f_re[4][4], inout real f_im[4][4],
                                     inout real qa_re[4][4], inout real qa_im[4][4]);
    /*verilator no_inline_task*/
    real array_re[8][5];
    real array_im[8][5];
    real magnitude[5];
    real lead_re, lead_im, c, s, a, b, l, unused;

    // load the followers
    for (int r = 0; r < 8; r++) begin
      array_re[r][0] = (r == 4 + row) ? -1.0 : 0.0;
      array_im[r][0] = 0.0;
    end
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        array_re[r][j + 1] = f_re[r][j];
        array_im[r][j + 1] = f_im[r][j];
        array_re[r + 4][j + 1] = qa_re[r][j];
        array_im[r + 4][j + 1] = qa_im[r][j];
      end
    end

    // leader row and phase step
    for (int j = 0; j < 4; j++) begin
      lead_re = 0.0;
      lead_im = 0.0;
      for (int k = 0; k < 4; k++) begin
        lead_re += h_re[row][k] * f_re[k][j] - h_im[row][k] * f_im[k][j];
        lead_im += h_re[row][k] * f_im[k][j] + h_im[row][k] * f_re[k][j];
      end
      givens(lead_re, lead_im, c, s, magnitude[j + 1]);
      phase_column(c, s, j + 1, array_re, array_im);
    end

    // zeroing tree
    givens(magnitude[2], magnitude[1], c, s, b);
    tree_pair(c, s, 2, 1, array_re, array_im);
    givens(magnitude[4], magnitude[3], c, s, a);
    tree_pair(c, s, 4, 3, array_re, array_im);
    givens(a, b, c, s, l);
    tree_pair(c, s, 4, 2, array_re, array_im);
    givens(sqrt_alpha, l, c, s, unused);
    tree_pair(c, s, 0, 4, array_re, array_im);

    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        f_re[r][j] = array_re[r][j + 1];
        f_im[r][j] = array_im[r][j + 1];
        qa_re[r][j] = array_re[r + 4][j + 1];
        qa_im[r][j] = array_im[r + 4][j + 1];
      end
    end
  endfunction

  function automatic void retriangularize(input int p, input int width,
                                          inout real f_re[4][4], inout real f_im[4][4],
                                          inout real qa_re[4][4], inout real qa_im[4][4]);
    /*verilator no_inline_task*/
    real array_re[8][5];
    real array_im[8][5];
    real magnitude[5];
    int followers[3];
    int count;
    real c, s, a, b, l;

    count = 0;
    for (int r = 0; r < 4; r++) begin
      if (r != p) begin
        followers[count] = r;
        count++;
      end
    end
    for (int r = 0; r < 8; r++) begin
      array_re[r][0] = 0.0;
      array_im[r][0] = 0.0;
    end
    for (int j = 0; j < 4; j++) begin
      for (int n = 0; n < 3; n++) begin
        array_re[n][j + 1] = f_re[followers[n]][j];
        array_im[n][j + 1] = f_im[followers[n]][j];
      end
      array_re[3][j + 1] = 0.0;
      array_im[3][j + 1] = 0.0;
      for (int r = 0; r < 4; r++) begin
        array_re[r + 4][j + 1] = qa_re[r][j];
        array_im[r + 4][j + 1] = qa_im[r][j];
      end
    end

    // phase on the active columns
    for (int j = 1; j <= width; j++) begin
      givens(f_re[p][j - 1], f_im[p][j - 1], c, s, magnitude[j]);
      phase_column(c, s, j, array_re, array_im);
    end

    // zero the leader row into its result column
    case (width)
      4: begin
        givens(magnitude[2], magnitude[1], c, s, b);
        tree_pair(c, s, 2, 1, array_re, array_im);
        givens(magnitude[4], magnitude[3], c, s, a);
        tree_pair(c, s, 4, 3, array_re, array_im);
        givens(a, b, c, s, l);
        tree_pair(c, s, 4, 2, array_re, array_im);
      end
      3: begin
        givens(magnitude[2], magnitude[1], c, s, b);
        tree_pair(c, s, 2, 1, array_re, array_im);
        givens(magnitude[3], b, c, s, l);
        tree_pair(c, s, 3, 2, array_re, array_im);
      end
      2: begin
        givens(magnitude[2], magnitude[1], c, s, l);
        tree_pair(c, s, 2, 1, array_re, array_im);
      end
      default: l = magnitude[1];
    endcase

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
      f_re[p][j] = (j == width - 1) ? l : 0.0;
      f_im[p][j] = 0.0;
    end
  endfunction

  // Same steps with exact rotations, in the given detection order; values in units of 1.0
  function automatic void qrd_reference_run(input int h_re[4][4], input int h_im[4][4], input int sqrt_alpha,
                                            input int order[4],
                                            output real f_re[4][4], output real f_im[4][4],
                                            output real qa_re[4][4], output real qa_im[4][4],
                                            output real norm[4][4]);
    /*verilator no_inline_task*/
    real hr[4][4];
    real hi[4][4];
    bit picked[4];

    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        hr[r][j] = h_re[r][j] / ONE;
        hi[r][j] = h_im[r][j] / ONE;
        f_re[r][j] = (r == j) ? 1.0 : 0.0;
        f_im[r][j] = 0.0;
        qa_re[r][j] = 0.0;
        qa_im[r][j] = 0.0;
        norm[r][j] = -1.0;
      end
      picked[r] = 1'b0;
    end

    for (int i = 0; i < 4; i++) begin
      row_update(i, hr, hi, sqrt_alpha / ONE, f_re, f_im, qa_re, qa_im);
    end

    // norms of the layers not yet picked, then the forced pick
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        if (!picked[r]) begin
          norm[s][r] = 0.0;
          for (int j = 0; j < 4 - s; j++) begin
            norm[s][r] += f_re[r][j] * f_re[r][j] + f_im[r][j] * f_im[r][j];
          end
        end
      end
      picked[order[s]] = 1'b1;
      retriangularize(order[s], 4 - s, f_re, f_im, qa_re, qa_im);
    end
  endfunction

  // Error measure: largest modulus of an entry's difference, in units of 2^-12
  function automatic real qrd_error(input int fixed_re[4][4], input int fixed_im[4][4],
                                    input real ref_re[4][4], input real ref_im[4][4]);
    /*verilator no_inline_task*/
    real worst, dre, dim, e;
    worst = 0.0;
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        dre = fixed_re[r][j] - ref_re[r][j] * ONE;
        dim = fixed_im[r][j] - ref_im[r][j] * ONE;
        e = $sqrt(dre * dre + dim * dim);
        if (e > worst) worst = e;
      end
    end
    return worst;
  endfunction

  // Bounds in units of 2^-12; a negative Qa bound means not bounded, and 0 in both means out of the table
  function automatic void qrd_bounds(input int sqrt_alpha, output real bound_f, output real bound_qa);
    if (sqrt_alpha >= 4096) begin
      bound_f = 96.0;
      bound_qa = 128.0;
    end else if (sqrt_alpha >= 1024) begin
      bound_f = 192.0;
      bound_qa = 640.0;
    end else if (sqrt_alpha >= 128) begin
      bound_f = 384.0;
      bound_qa = -1.0;
    end else if (sqrt_alpha >= 32) begin
      bound_f = 512.0;
      bound_qa = -1.0;
    end else begin
      bound_f = 0.0;
      bound_qa = 0.0;
    end
  endfunction

  // Complex arithmetic for the direct MMSE solution
  function automatic void complex_multiply(input real ar, input real ai, input real br, input real bi,
                                           output real cr, output real ci);
    cr = ar * br - ai * bi;
    ci = ar * bi + ai * br;
  endfunction

  function automatic void complex_divide(input real ar, input real ai, input real br, input real bi,
                                         output real cr, output real ci);
    real d;
    d = br * br + bi * bi;
    cr = (ar * br + ai * bi) / d;
    ci = (ai * br - ar * bi) / d;
  endfunction

  // Direct MMSE nulling vectors, scaled by sqrt(alpha): row k is layer order[k] after cancelling order[0:k-1]
  function automatic void qrd_nulling_direct(input int h_re[4][4], input int h_im[4][4], input int sqrt_alpha,
                                             input int order[4],
                                             output real w_re[4][4], output real w_im[4][4]);
    /*verilator no_inline_task*/
    real a_re[4][4];
    real a_im[4][4];
    real x_re[4][4];
    real x_im[4][4];
    real alpha, sa, pr, pi, tr, ti;
    int layers[4];
    int n;

    sa = sqrt_alpha / ONE;
    alpha = sa * sa;
    for (int k = 0; k < 4; k++) begin
      n = 4 - k;
      for (int m = 0; m < n; m++) layers[m] = order[k + m];

      // Gram matrix alpha I + Hr^H Hr, right-hand side Hr^H
      for (int p = 0; p < n; p++) begin
        for (int q = 0; q < n; q++) begin
          a_re[p][q] = (p == q) ? alpha : 0.0;
          a_im[p][q] = 0.0;
          for (int ant = 0; ant < 4; ant++) begin
            complex_multiply(h_re[ant][layers[p]] / ONE, -h_im[ant][layers[p]] / ONE,
                             h_re[ant][layers[q]] / ONE, h_im[ant][layers[q]] / ONE, tr, ti);
            a_re[p][q] += tr;
            a_im[p][q] += ti;
          end
        end
        for (int ant = 0; ant < 4; ant++) begin
          x_re[p][ant] = h_re[ant][layers[p]] / ONE;
          x_im[p][ant] = -h_im[ant][layers[p]] / ONE;
        end
      end

      // Gauss-Jordan elimination, no pivoting on a positive definite matrix
      for (int p = 0; p < n; p++) begin
        pr = a_re[p][p];
        pi = a_im[p][p];
        for (int q = 0; q < n; q++) begin
          complex_divide(a_re[p][q], a_im[p][q], pr, pi, tr, ti);
          a_re[p][q] = tr;
          a_im[p][q] = ti;
        end
        for (int ant = 0; ant < 4; ant++) begin
          complex_divide(x_re[p][ant], x_im[p][ant], pr, pi, tr, ti);
          x_re[p][ant] = tr;
          x_im[p][ant] = ti;
        end
        for (int o = 0; o < n; o++) begin
          if (o != p) begin
            real fr, fi;
            fr = a_re[o][p];
            fi = a_im[o][p];
            for (int q = 0; q < n; q++) begin
              complex_multiply(fr, fi, a_re[p][q], a_im[p][q], tr, ti);
              a_re[o][q] -= tr;
              a_im[o][q] -= ti;
            end
            for (int ant = 0; ant < 4; ant++) begin
              complex_multiply(fr, fi, x_re[p][ant], x_im[p][ant], tr, ti);
              x_re[o][ant] -= tr;
              x_im[o][ant] -= ti;
            end
          end
        end
      end

      for (int ant = 0; ant < 4; ant++) begin
        w_re[k][ant] = sa * x_re[0][ant];
        w_im[k][ant] = sa * x_im[0][ant];
      end
    end
  endfunction

  // Nulling vectors from a fixed-point result, same scaling as qrd_nulling_direct
  function automatic void qrd_nulling_fixed(input int f_re[4][4], input int qa_re[4][4], input int qa_im[4][4],
                                            input int order[4],
                                            output real w_re[4][4], output real w_im[4][4]);
    /*verilator no_inline_task*/
    int column;
    for (int k = 0; k < 4; k++) begin
      column = 3 - k;
      for (int ant = 0; ant < 4; ant++) begin
        w_re[k][ant] = f_re[order[k]][column] * qa_re[ant][column] / (ONE * ONE);
        w_im[k][ant] = -f_re[order[k]][column] * qa_im[ant][column] / (ONE * ONE);
      end
    end
  endfunction

endpackage
