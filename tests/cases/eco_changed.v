// Synthesis of the changed block: r2 takes an AND in place of the XOR, and r3 is new
module eco_case(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire m1;
  wire m2;
  wire m3;
  wire q1;
  wire q3;

  sky130_fd_sc_hd__nand2_1 _7_ (.A(b), .B(a), .Y(m1));
  sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_ (.CLK(clk), .D(m1), .Q(q1));
  sky130_fd_sc_hd__and2_1 _8_ (.A(q1), .B(c), .X(m2));
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_ (.CLK(clk), .D(m2), .Q(y));
  sky130_fd_sc_hd__or2_1 _9_ (.A(a), .B(c), .X(m3));
  sky130_fd_sc_hd__dfxtp_1 \r3$_DFF_P_ (.CLK(clk), .D(m3), .Q(q3));
endmodule
