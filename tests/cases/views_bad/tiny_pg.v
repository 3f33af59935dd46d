module tiny (a, b, clk, y, VDD);
  input a;
  input b;
  input clk;
  output y;
  inout VDD;
  wire n1;
  wire VSS;

  sky130_fd_sc_hd__and2_1 gate (.A(a), .B(b), .X(n1), .VPWR(VDD), .VGND(VSS), .VPB(VDD), .VNB(VSS));
  sky130_fd_sc_hd__dfxtp_1 flop (.CLK(clk), .D(n1), .Q(y), .VPWR(VDD), .VGND(VSS), .VPB(VDD), .VNB(VSS));
endmodule
