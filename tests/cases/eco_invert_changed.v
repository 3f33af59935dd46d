// Synthesis of the changed block: new registers g and f; for s, h gives way
// to g where f is set, while k still reads h
module eco_invert(clk, d, w, s, k);
  input clk;
  input [1:0] d;
  input w;
  output s;
  output k;
  wire [1:0] h;
  wire [1:0] g;
  wire f;
  wire [1:0] m_half;
  wire m_half0_n;
  wire m_s;
  wire m_h0_n;
  wire m_k;

  sky130_fd_sc_hd__dfxtp_1 \h[0]$_DFF_P_ (.CLK(clk), .D(d[0]), .Q(h[0]));
  sky130_fd_sc_hd__dfxtp_1 \h[1]$_DFF_P_ (.CLK(clk), .D(d[1]), .Q(h[1]));
  sky130_fd_sc_hd__dfxtp_1 \g[0]$_DFF_P_ (.CLK(clk), .D(d[1]), .Q(g[0]));
  sky130_fd_sc_hd__dfxtp_1 \g[1]$_DFF_P_ (.CLK(clk), .D(d[0]), .Q(g[1]));
  sky130_fd_sc_hd__dfxtp_1 \f$_DFF_P_ (.CLK(clk), .D(w), .Q(f));
  sky130_fd_sc_hd__mux2_1 _11_ (.A0(h[0]), .A1(g[0]), .S(f), .X(m_half[0]));
  sky130_fd_sc_hd__mux2_1 _12_ (.A0(h[1]), .A1(g[1]), .S(f), .X(m_half[1]));
  sky130_fd_sc_hd__inv_1 _13_ (.A(m_half[0]), .Y(m_half0_n));
  sky130_fd_sc_hd__nand2_1 _14_ (.A(m_half0_n), .B(m_half[1]), .Y(m_s));
  sky130_fd_sc_hd__dfxtp_1 \s$_DFF_P_ (.CLK(clk), .D(m_s), .Q(s));
  sky130_fd_sc_hd__inv_1 _15_ (.A(h[0]), .Y(m_h0_n));
  sky130_fd_sc_hd__nor2_1 _16_ (.A(m_h0_n), .B(w), .Y(m_k));
  sky130_fd_sc_hd__dfxtp_1 \k$_DFF_P_ (.CLK(clk), .D(m_k), .Q(k));
endmodule
