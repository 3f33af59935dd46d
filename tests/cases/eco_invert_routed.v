// Routed netlist of the inverted-copy case's base: scan flip-flops and a
// clock buffer
module eco_invert(clk, d, w, s, k, scan_en, scan_in, scan_out);
  input clk;
  input [1:0] d;
  input w;
  output s;
  output k;
  input scan_en;
  input scan_in;
  output scan_out;
  wire clk_leaf;
  wire [1:0] h;
  wire n_h0;
  wire n_s;
  wire n_k;

  sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__sdfxtp_1 \h[0]$_DFF_P_ (.CLK(clk_leaf), .D(d[0]), .Q(h[0]), .SCD(scan_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 \h[1]$_DFF_P_ (.CLK(clk_leaf), .D(d[1]), .Q(h[1]), .SCD(h[0]), .SCE(scan_en));
  sky130_fd_sc_hd__inv_1 _1_ (.A(h[0]), .Y(n_h0));
  sky130_fd_sc_hd__nand2_1 _2_ (.A(n_h0), .B(h[1]), .Y(n_s));
  sky130_fd_sc_hd__sdfxtp_1 \s$_DFF_P_ (.CLK(clk_leaf), .D(n_s), .Q(s), .SCD(h[1]), .SCE(scan_en));
  sky130_fd_sc_hd__nor2_1 _3_ (.A(n_h0), .B(w), .Y(n_k));
  sky130_fd_sc_hd__sdfxtp_1 \k$_DFF_P_ (.CLK(clk_leaf), .D(n_k), .Q(k), .SCD(s), .SCE(scan_en));
  sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(k), .X(scan_out));
endmodule
