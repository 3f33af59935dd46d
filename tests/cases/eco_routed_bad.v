// Routed netlist that no longer matches the base: the XOR before r2 has become
// an XNOR
module eco_case(clk, a, b, c, y, scan_en, scan_in, scan_out);
  input clk;
  input a;
  input b;
  input c;
  output y;
  input scan_en;
  input scan_in;
  output scan_out;
  wire clk_leaf;
  wire n1;
  wire n1b;
  wire n2;
  wire n2h;
  wire q1;

  sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__and2_1 _1_ (.A(a), .B(b), .X(n1b));
  sky130_fd_sc_hd__inv_1 _4_ (.A(n1b), .Y(n1));
  sky130_fd_sc_hd__sdfxtp_1 \r1$_DFF_P_ (.CLK(clk_leaf), .D(n1), .Q(q1), .SCD(scan_in), .SCE(scan_en));
  sky130_fd_sc_hd__xnor2_1 _2_ (.A(q1), .B(c), .Y(n2));
  sky130_fd_sc_hd__buf_2 hold1 (.A(n2), .X(n2h));
  sky130_fd_sc_hd__sdfxtp_1 \r2$_DFF_P_ (.CLK(clk_leaf), .D(n2h), .Q(y), .SCD(q1), .SCE(scan_en));
  sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(y), .X(scan_out));
endmodule
