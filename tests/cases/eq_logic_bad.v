// Written by hand: eq_gate_copy_routed.v with a planted fault, the gate _5_
// of value[1] an xnor instead of an xor
module eq_gate_copy (core_clk,
    scan_en,
    scan_mode,
    scan_in,
    enable,
    data,
    value,
    scan_out);
 input core_clk;
 input scan_en;
 input scan_mode;
 input scan_in;
 input enable;
 input [1:0] data;
 output [1:0] value;
 output scan_out;

 wire clock_root_net;
 wire clock_tap_0_band_1_net;
 wire clock_tap_1_band_1_net;
 wire clock_delay_net_1;
 wire u_clock_gate_1_band_net;
 wire clknet_leaf_0__1_;
 wire clknet_leaf_0_u_clock_gate_1_band_net;
 wire _1_;
 wire _2_;
 wire _3_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;

 sky130_fd_sc_hd__clkbuf_16 clock_root (.A(core_clk),
    .X(clock_root_net));
 sky130_fd_sc_hd__clkbuf_16 clock_tap_0_band_1 (.A(clock_root_net),
    .X(clock_tap_0_band_1_net));
 sky130_fd_sc_hd__clkbuf_16 clock_tap_1_band_1 (.A(clock_root_net),
    .X(clock_tap_1_band_1_net));
 sky130_fd_sc_hd__dlygate4sd3_1 clock_delay_1 (.A(clock_tap_1_band_1_net),
    .X(clock_delay_net_1));
 sky130_fd_sc_hd__buf_2 input1 (.A(enable),
    .X(net1));
 sky130_fd_sc_hd__buf_1 fanout2 (.A(net1),
    .X(net2));
 sky130_fd_sc_hd__buf_2 input3 (.A(scan_mode),
    .X(net3));
 sky130_fd_sc_hd__buf_1 fanout4 (.A(net3),
    .X(net4));
 sky130_fd_sc_hd__sdlclkp_4 \u_clock_gate.u_cell  (.GATE(net1),
    .GCLK(_1_),
    .SCE(net3),
    .CLK(clock_tap_0_band_1_net));
 sky130_fd_sc_hd__sdlclkp_2 u_clock_gate_1_band (.GATE(net2),
    .GCLK(u_clock_gate_1_band_net),
    .SCE(net4),
    .CLK(clock_delay_net_1));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0__1_ (.A(_1_),
    .X(clknet_leaf_0__1_));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0_u_clock_gate_1_band_net (.A(u_clock_gate_1_band_net),
    .X(clknet_leaf_0_u_clock_gate_1_band_net));
 sky130_fd_sc_hd__sdfxtp_1 \value[0]$_DFF_P_  (.D(_2_),
    .Q(value[0]),
    .SCD(scan_in),
    .SCE(scan_en),
    .CLK(clknet_leaf_0__1_));
 sky130_fd_sc_hd__sdfxtp_1 \value[1]$_DFF_P_  (.D(_3_),
    .Q(value[1]),
    .SCD(value[0]),
    .SCE(scan_en),
    .CLK(clknet_leaf_0_u_clock_gate_1_band_net));
 sky130_fd_sc_hd__xor2_1 _4_ (.A(data[0]),
    .B(value[0]),
    .X(_2_));
 sky130_fd_sc_hd__xnor2_1 _5_ (.A(data[1]),
    .B(value[1]),
    .Y(_3_));
 sky130_fd_sc_hd__buf_1 output5 (.A(value[1]),
    .X(scan_out));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
 sky130_fd_sc_hd__decap_3 FILLER_0_1 ();
 sky130_fd_sc_hd__fill_1 FILLER_0_2 ();
endmodule
