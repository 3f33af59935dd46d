// Routed netlist of the select case's base: scan flip-flops, a clock buffer
// and a buffer that repair put on h towards the XOR
module eco_select(clk, a, v, d, w, s, r, scan_en, scan_in, scan_out);
  input clk;
  input [7:0] a;
  input v;
  input d;
  input w;
  output s;
  output r;
  input scan_en;
  input scan_in;
  output scan_out;
  wire clk_leaf;
  wire h;
  wire h_buffered;
  wire n_sum;
  wire n_low;
  wire n_middle;
  wire n_read5;
  wire n_read;

  sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__sdfxtp_1 \h$_DFF_P_ (.CLK(clk_leaf), .D(d), .Q(h), .SCD(scan_in), .SCE(scan_en));
  sky130_fd_sc_hd__buf_2 load_slew1 (.A(h), .X(h_buffered));
  sky130_fd_sc_hd__xor2_1 _1_ (.A(h_buffered), .B(w), .X(n_sum));
  sky130_fd_sc_hd__sdfxtp_1 \s$_DFF_P_ (.CLK(clk_leaf), .D(n_sum), .Q(s), .SCD(h), .SCE(scan_en));
  sky130_fd_sc_hd__and3b_1 _2_ (.A_N(a[1]), .B(a[0]), .C(a[2]), .X(n_low));
  sky130_fd_sc_hd__nor4_1 _3_ (.A(a[3]), .B(a[4]), .C(a[5]), .D(a[6]), .Y(n_middle));
  sky130_fd_sc_hd__and4b_1 _4_ (.A_N(a[7]), .B(n_low), .C(n_middle), .D(v), .X(n_read5));
  sky130_fd_sc_hd__mux2_1 _5_ (.A0(w), .A1(h), .S(n_read5), .X(n_read));
  sky130_fd_sc_hd__sdfxtp_1 \r$_DFF_P_ (.CLK(clk_leaf), .D(n_read), .Q(r), .SCD(s), .SCE(scan_en));
  sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(r), .X(scan_out));
endmodule
