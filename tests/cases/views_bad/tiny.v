module tiny (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;

  sky130_fd_sc_hd__and2_1 gate (.A(a), .B(b), .X(n1));
  sky130_fd_sc_hd__dfxtp_1 flop (.CLK(clk), .D(n1), .Q(y));
endmodule
