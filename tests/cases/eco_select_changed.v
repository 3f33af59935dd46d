// Synthesis of the changed block: new registers g and f, h gives way to g
// where f is set, and r reads g back at address 0x13
module eco_select(clk, a, v, d, w, s, r);
  input clk;
  input [7:0] a;
  input v;
  input d;
  input w;
  output s;
  output r;
  wire h;
  wire g;
  wire f;
  wire m_half;
  wire m_sum;
  wire m_low;
  wire m_middle;
  wire m_read5;
  wire m_read_base;
  wire m_low13;
  wire m_middle13;
  wire m_read13;
  wire m_read;

  sky130_fd_sc_hd__dfxtp_1 \h$_DFF_P_ (.CLK(clk), .D(d), .Q(h));
  sky130_fd_sc_hd__dfxtp_1 \g$_DFF_P_ (.CLK(clk), .D(d), .Q(g));
  sky130_fd_sc_hd__dfxtp_1 \f$_DFF_P_ (.CLK(clk), .D(w), .Q(f));
  sky130_fd_sc_hd__mux2_1 _11_ (.A0(h), .A1(g), .S(f), .X(m_half));
  sky130_fd_sc_hd__xor2_1 _12_ (.A(m_half), .B(w), .X(m_sum));
  sky130_fd_sc_hd__dfxtp_1 \s$_DFF_P_ (.CLK(clk), .D(m_sum), .Q(s));
  sky130_fd_sc_hd__and3b_1 _13_ (.A_N(a[1]), .B(a[0]), .C(a[2]), .X(m_low));
  sky130_fd_sc_hd__nor4_1 _14_ (.A(a[3]), .B(a[4]), .C(a[5]), .D(a[6]), .Y(m_middle));
  sky130_fd_sc_hd__and4b_1 _15_ (.A_N(a[7]), .B(m_low), .C(m_middle), .D(v), .X(m_read5));
  sky130_fd_sc_hd__mux2_1 _16_ (.A0(w), .A1(h), .S(m_read5), .X(m_read_base));
  sky130_fd_sc_hd__and3b_1 _17_ (.A_N(a[2]), .B(a[0]), .C(a[1]), .X(m_low13));
  sky130_fd_sc_hd__nor4_1 _18_ (.A(a[3]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(m_middle13));
  sky130_fd_sc_hd__and4_1 _19_ (.A(m_low13), .B(m_middle13), .C(a[4]), .D(v), .X(m_read13));
  sky130_fd_sc_hd__mux2_1 _20_ (.A0(m_read_base), .A1(g), .S(m_read13), .X(m_read));
  sky130_fd_sc_hd__dfxtp_1 \r$_DFF_P_ (.CLK(clk), .D(m_read), .Q(r));
endmodule
