// Deliberately bad case for checks/reset_structure.py, which must refuse it.
// Both reset synchronizers are sound, but the req_valid register is cleared
// asynchronously by core_rst_n as well.
module rmap (core_clk, core_rst_n, ring_clk, ring_rst_n, obj_start, req_valid, ring_out_valid);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input obj_start;
 output req_valid;
 output ring_out_valid;

 wire one;
 wire zero;
 wire core_stage1;
 wire core_stage2;
 wire core_stage3;
 wire ring_stage1;
 wire ring_stage2;
 wire ring_stage3;
 wire core_reset_buffered;

 sky130_fd_sc_hd__conb_1 tie (.HI(one), .LO(zero));
 sky130_fd_sc_hd__buf_2 reset_buffer (.A(core_rst_n), .X(core_reset_buffered));

 sky130_fd_sc_hd__dfrtp_1 \u_core_reset.u_sync.stage1$_DFF_PN0_  (.CLK(core_clk), .D(one), .RESET_B(core_reset_buffered), .Q(core_stage1));
 sky130_fd_sc_hd__dfxtp_1 \u_core_reset.u_sync.stage2$_DFF_P_  (.CLK(core_clk), .D(core_stage1), .Q(core_stage2));
 sky130_fd_sc_hd__dfxtp_1 \u_core_reset.u_sync.stage3$_DFF_P_  (.CLK(core_clk), .D(core_stage2), .Q(core_stage3));

 sky130_fd_sc_hd__dfrtp_1 \u_ring_bridge.u_ring_reset_sync.stage1$_DFF_PN0_  (.CLK(ring_clk), .D(one), .RESET_B(ring_rst_n), .Q(ring_stage1));
 sky130_fd_sc_hd__dfxtp_1 \u_ring_bridge.u_ring_reset_sync.stage2$_DFF_P_  (.CLK(ring_clk), .D(ring_stage1), .Q(ring_stage2));
 sky130_fd_sc_hd__dfxtp_1 \u_ring_bridge.u_ring_reset_sync.stage3$_DFF_P_  (.CLK(ring_clk), .D(ring_stage2), .Q(ring_stage3));

 sky130_fd_sc_hd__dfrtp_1 \u_output.req_valid$_DFF_PN0_  (.CLK(core_clk), .D(obj_start), .RESET_B(core_reset_buffered), .Q(req_valid));
 sky130_fd_sc_hd__dfxtp_1 \u_ring_bridge.ring_out_valid$_DFF_P_  (.CLK(ring_clk), .D(ring_stage3), .Q(ring_out_valid));
endmodule
