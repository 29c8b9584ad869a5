module top(clk, rst_n, scan_en, a, b, c, md_in, y1, y2);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input md_in;
  output y1;
  output y2;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire _9_;
  wire _15_;
  wire _16_;
  wire _17_;
  DFFQNx1 \ra[0]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(a)
  );
  DFFQNx1 \rb[0]$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(b)
  );
  DFFQNx1 \rc[0]$_DFF_P_  (
    .QN(_3_),
    .CLK(clk),
    .D(c)
  );
  DFFQNx1 \u_reset_sync.rst_n_out$_DFF_P_  (
    .QN(_15_),
    .CLK(clk),
    .D(rst_n)
  );
  INVx1 _18_ (
    .Y(_16_),
    .A(_15_)
  );
  AND2x1 _19_ (
    .Y(_17_),
    .A(md_in),
    .B(_16_)
  );
  DFFQNx1 \md$_DFF_P_  (
    .QN(_4_),
    .CLK(clk),
    .D(_17_)
  );
  NOR2x1 _10_ (
    .Y(_5_),
    .A(_1_),
    .B(_2_)
  );
  AND2x1 _11_ (
    .Y(_6_),
    .A(_5_),
    .B(_4_)
  );
  NOR2x1 _12_ (
    .Y(_7_),
    .A(_6_),
    .B(_3_)
  );
  DFFQNx1 \r1$_DFF_P_  (
    .QN(_8_),
    .CLK(clk),
    .D(_6_)
  );
  DFFQNx1 \r2$_DFF_P_  (
    .QN(_9_),
    .CLK(clk),
    .D(_7_)
  );
  INVx1 _13_ (
    .Y(y1),
    .A(_8_)
  );
  INVx1 _14_ (
    .Y(y2),
    .A(_9_)
  );
endmodule
