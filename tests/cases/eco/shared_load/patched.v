module top (clk, rst_n, a, b, sel, ev, q1, q2, q3);
  input clk;
  input rst_n;
  input a;
  input b;
  input sel;
  input ev;
  output q1;
  output q2;
  output q3;
  wire n1;
  wire nsel;
  wire n1b;
  wire n1p;
  wire fq;
  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 gi (.A(sel), .Y(nsel));
  sg13g2_inv_1 pi (.A(n1), .Y(n1b));
  sg13g2_a21oi_1 p1 (.A1(fq), .A2(sel), .B1(n1b), .Y(n1p));
  sg13g2_dfrbpq_1 f (.CLK(clk), .RESET_B(rst_n), .D(ev), .Q(fq));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .RESET_B(rst_n), .D(n1p), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.CLK(clk), .RESET_B(rst_n), .D(n1), .Q(q2));
  sg13g2_dfrbpq_1 r3 (.CLK(clk), .RESET_B(rst_n), .D(nsel), .Q(q3));
endmodule
