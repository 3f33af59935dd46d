// Base synthesis of a small block for the ECO selects: s registers h XOR w,
// and r reads h back at address 5
module eco_select(clk, a, v, d, w, s, r);
  input clk;
  input [7:0] a;
  input v;
  input d;
  input w;
  output s;
  output r;
  wire h;
  wire n_sum;
  wire n_low;
  wire n_middle;
  wire n_read5;
  wire n_read;

  sky130_fd_sc_hd__dfxtp_1 \h$_DFF_P_ (.CLK(clk), .D(d), .Q(h));
  sky130_fd_sc_hd__xor2_1 _1_ (.A(h), .B(w), .X(n_sum));
  sky130_fd_sc_hd__dfxtp_1 \s$_DFF_P_ (.CLK(clk), .D(n_sum), .Q(s));
  sky130_fd_sc_hd__and3b_1 _2_ (.A_N(a[1]), .B(a[0]), .C(a[2]), .X(n_low));
  sky130_fd_sc_hd__nor4_1 _3_ (.A(a[3]), .B(a[4]), .C(a[5]), .D(a[6]), .Y(n_middle));
  sky130_fd_sc_hd__and4b_1 _4_ (.A_N(a[7]), .B(n_low), .C(n_middle), .D(v), .X(n_read5));
  sky130_fd_sc_hd__mux2_1 _5_ (.A0(w), .A1(h), .S(n_read5), .X(n_read));
  sky130_fd_sc_hd__dfxtp_1 \r$_DFF_P_ (.CLK(clk), .D(n_read), .Q(r));
endmodule
