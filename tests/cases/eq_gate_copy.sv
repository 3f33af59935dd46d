// Two registers behind one clock gate, for the equivalence check's planted faults
module eq_gate_copy (
  input  logic       core_clk,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic       scan_in,
  input  logic       enable,
  input  logic [1:0] data,
  output logic [1:0] value,
  output logic       scan_out
);

  logic gated_clock;

  rmap_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    value <= value ^ data;
  end

  assign scan_out = 1'b0;

endmodule
