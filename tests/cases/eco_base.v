// Base synthesis of a small block for the ECO patch check
module eco_case(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q1;

  sky130_fd_sc_hd__nand2_1 _1_ (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_ (.CLK(clk), .D(n1), .Q(q1));
  sky130_fd_sc_hd__xor2_1 _2_ (.A(q1), .B(c), .X(n2));
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_ (.CLK(clk), .D(n2), .Q(y));
endmodule
