module small (clk,
    a,
    b,
    c,
    scan_en,
    y,
    z);
 input clk;
 input a;
 input b;
 input c;
 input scan_en;
 output y;
 output z;

 wire both;
 wire held;
 wire old_n;
 wire clk_leaf;
 wire se_buffered;
 wire keep_d;
 wire keep_n;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en),
    .Y(se_buffered));
 SDFHx1_ASAP7_75t_R \u_a.r_old$_DFF_P_  (.CLK(clk_leaf),
    .QN(old_n),
    .D(held),
    .SE(se_buffered),
    .SI(c));
 AND2x2_ASAP7_75t_R _7_ (.A(a),
    .B(b),
    .Y(both));
 HB1xp67_ASAP7_75t_R hold1 (.A(both),
    .Y(held));
 INVx1_ASAP7_75t_R _8_ (.A(old_n),
    .Y(y));
 SDFHx1_ASAP7_75t_R \u_b.r_keep$_DFF_P_  (.CLK(clk_leaf),
    .QN(keep_n),
    .D(keep_d),
    .SE(se_buffered),
    .SI(old_n));
 AND2x2_ASAP7_75t_R _9_ (.A(b),
    .B(c),
    .Y(keep_d));
 INVx1_ASAP7_75t_R _10_ (.A(keep_n),
    .Y(z));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
