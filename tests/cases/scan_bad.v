// Deliberately bad case for checks/scan_shift.py, which must refuse it.
// Read with scan_bad.tsv, which lists the chains as they were meant to be.
// Chain 0 is whole. In chain 1 the scan inputs of b1 and b3 are swapped, so
// scan_in[1] reaches scan_out[1] through b0 and b3 alone. In chain 2 the link
// into c2 is broken and tied low.
module rmap (core_clk, core_rst_n, ring_clk, ring_rst_n, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire zero;
 wire a0_q;
 wire a1_q;
 wire a2_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire c0_q;
 wire c1_q;
 wire unused;

 sky130_fd_sc_hd__conb_1 tie (.HI(unused), .LO(zero));

 sky130_fd_sc_hd__sdfxtp_1 a0 (.CLK(core_clk), .D(zero), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0_q));
 sky130_fd_sc_hd__sdfxtp_1 a1 (.CLK(core_clk), .D(zero), .SCD(a0_q), .SCE(scan_en), .Q(a1_q));
 sky130_fd_sc_hd__sdfxtp_1 a2 (.CLK(core_clk), .D(zero), .SCD(a1_q), .SCE(scan_en), .Q(a2_q));
 sky130_fd_sc_hd__sdfxtp_1 a3 (.CLK(core_clk), .D(zero), .SCD(a2_q), .SCE(scan_en), .Q(scan_out[0]));

 sky130_fd_sc_hd__sdfxtp_1 b0 (.CLK(core_clk), .D(zero), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0_q));
 sky130_fd_sc_hd__sdfxtp_1 b1 (.CLK(core_clk), .D(zero), .SCD(b2_q), .SCE(scan_en), .Q(b1_q));
 sky130_fd_sc_hd__sdfxtp_1 b2 (.CLK(core_clk), .D(zero), .SCD(b1_q), .SCE(scan_en), .Q(b2_q));
 sky130_fd_sc_hd__sdfxtp_1 b3 (.CLK(core_clk), .D(zero), .SCD(b0_q), .SCE(scan_en), .Q(scan_out[1]));

 sky130_fd_sc_hd__sdfxtp_1 c0 (.CLK(ring_clk), .D(zero), .SCD(scan_in[2]), .SCE(scan_en), .Q(c0_q));
 sky130_fd_sc_hd__sdfxtp_1 c1 (.CLK(ring_clk), .D(zero), .SCD(c0_q), .SCE(scan_en), .Q(c1_q));
 sky130_fd_sc_hd__sdfxtp_1 c2 (.CLK(ring_clk), .D(zero), .SCD(zero), .SCE(scan_en), .Q(scan_out[2]));
endmodule
