// Deliberately bad case for checks/reset_state.py, which must refuse it.
// The req_first register has lost its reset: its next state is its own value
// toggled by req_valid, without the gate on core_reset that every other
// register has, so it stays unknown after both resets.
module rmap (core_clk, core_rst_n, ring_clk, ring_rst_n, obj_start, ring_in_valid,
    req_valid, req_first, req_bx, req_data, ring_out_valid, ring_out_data);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input obj_start;
 input ring_in_valid;
 output req_valid;
 output req_first;
 output [11:0] req_bx;
 output [255:0] req_data;
 output ring_out_valid;
 output [7:0] ring_out_data;

 wire one;
 wire zero;
 wire core_stage1;
 wire core_stage2;
 wire core_stage3;
 wire core_reset;
 wire ring_stage1;
 wire ring_stage2;
 wire ring_stage3;
 wire ring_reset;
 wire valid_next;
 wire first_next;
 wire ring_valid_next;

 sky130_fd_sc_hd__conb_1 tie (.HI(one), .LO(zero));
 assign req_bx = {12{zero}};
 assign req_data = {256{zero}};
 assign ring_out_data = {8{zero}};

 sky130_fd_sc_hd__dfrtp_1 \u_core_reset.u_sync.stage1$_DFF_PN0_  (.CLK(core_clk), .D(one), .RESET_B(core_rst_n), .Q(core_stage1));
 sky130_fd_sc_hd__dfxtp_1 \u_core_reset.u_sync.stage2$_DFF_P_  (.CLK(core_clk), .D(core_stage1), .Q(core_stage2));
 sky130_fd_sc_hd__dfxtp_1 \u_core_reset.u_sync.stage3$_DFF_P_  (.CLK(core_clk), .D(core_stage2), .Q(core_stage3));
 sky130_fd_sc_hd__inv_1 core_reset_inverter (.A(core_stage3), .Y(core_reset));

 sky130_fd_sc_hd__and2b_1 valid_gate (.A_N(core_reset), .B(obj_start), .X(valid_next));
 sky130_fd_sc_hd__dfxtp_1 \u_output.req_valid$_DFF_P_  (.CLK(core_clk), .D(valid_next), .Q(req_valid));
 sky130_fd_sc_hd__xor2_1 first_toggle (.A(req_first), .B(req_valid), .X(first_next));
 sky130_fd_sc_hd__dfxtp_1 \u_output.req_first$_DFF_P_  (.CLK(core_clk), .D(first_next), .Q(req_first));

 sky130_fd_sc_hd__dfrtp_1 \u_ring_bridge.u_ring_reset_sync.stage1$_DFF_PN0_  (.CLK(ring_clk), .D(one), .RESET_B(ring_rst_n), .Q(ring_stage1));
 sky130_fd_sc_hd__dfxtp_1 \u_ring_bridge.u_ring_reset_sync.stage2$_DFF_P_  (.CLK(ring_clk), .D(ring_stage1), .Q(ring_stage2));
 sky130_fd_sc_hd__dfxtp_1 \u_ring_bridge.u_ring_reset_sync.stage3$_DFF_P_  (.CLK(ring_clk), .D(ring_stage2), .Q(ring_stage3));
 sky130_fd_sc_hd__inv_1 ring_reset_inverter (.A(ring_stage3), .Y(ring_reset));

 sky130_fd_sc_hd__and2b_1 ring_valid_gate (.A_N(ring_reset), .B(ring_in_valid), .X(ring_valid_next));
 sky130_fd_sc_hd__dfxtp_1 \u_ring_bridge.ring_out_valid$_DFF_P_  (.CLK(ring_clk), .D(ring_valid_next), .Q(ring_out_valid));
endmodule
