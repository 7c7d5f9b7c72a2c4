module small(clk, a, b, c, scan_en, y, z);
  input clk;
  input a;
  input b;
  input c;
  input scan_en;
  output y;
  output z;
  wire d_old;
  wire d_new;
  wire q_new;
  wire new_n;
  wire either;
  wire old_n;
  wire keep_d;
  wire keep_n;
  DFFHQNx1_ASAP7_75t_R \u_a.r_old$_DFF_P_  (
    .QN(old_n),
    .CLK(clk),
    .D(d_old)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.r_new$_DFF_P_  (
    .QN(new_n),
    .CLK(clk),
    .D(d_new)
  );
  AND2x2_ASAP7_75t_R _1_ (
    .Y(d_new),
    .A(a),
    .B(c)
  );
  INVx1_ASAP7_75t_R _2_ (
    .Y(q_new),
    .A(new_n)
  );
  OR2x2_ASAP7_75t_R _3_ (
    .Y(either),
    .A(b),
    .B(q_new)
  );
  AND2x2_ASAP7_75t_R _4_ (
    .Y(d_old),
    .A(a),
    .B(either)
  );
  INVx1_ASAP7_75t_R _5_ (
    .Y(y),
    .A(old_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_b.r_keep$_DFF_P_  (
    .QN(keep_n),
    .CLK(clk),
    .D(keep_d)
  );
  AND2x2_ASAP7_75t_R _6_ (
    .Y(keep_d),
    .A(b),
    .B(c)
  );
  INVx1_ASAP7_75t_R _7_ (
    .Y(z),
    .A(keep_n)
  );
endmodule
