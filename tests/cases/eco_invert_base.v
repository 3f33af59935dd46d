// Base synthesis of a small block for the ECO's inverted copies: s registers
// NOT h0 NAND h1, and k registers NOT h0 NOR w, both from one inverter on h0
module eco_invert(clk, d, w, s, k);
  input clk;
  input [1:0] d;
  input w;
  output s;
  output k;
  wire [1:0] h;
  wire n_h0;
  wire n_s;
  wire n_k;

  sky130_fd_sc_hd__dfxtp_1 \h[0]$_DFF_P_ (.CLK(clk), .D(d[0]), .Q(h[0]));
  sky130_fd_sc_hd__dfxtp_1 \h[1]$_DFF_P_ (.CLK(clk), .D(d[1]), .Q(h[1]));
  sky130_fd_sc_hd__inv_1 _1_ (.A(h[0]), .Y(n_h0));
  sky130_fd_sc_hd__nand2_1 _2_ (.A(n_h0), .B(h[1]), .Y(n_s));
  sky130_fd_sc_hd__dfxtp_1 \s$_DFF_P_ (.CLK(clk), .D(n_s), .Q(s));
  sky130_fd_sc_hd__nor2_1 _3_ (.A(n_h0), .B(w), .Y(n_k));
  sky130_fd_sc_hd__dfxtp_1 \k$_DFF_P_ (.CLK(clk), .D(n_k), .Q(k));
endmodule
