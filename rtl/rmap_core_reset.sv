// Core reset and the later table reset
module rmap_core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic table_reset
);

  logic [3:0] reset_delay;

  rmap_reset_sync u_sync (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (scan_mode),
    .reset     (core_reset)
  );

  always_ff @(posedge core_clk) begin
    reset_delay <= {reset_delay[2:0], core_reset};
  end

  // The table reset is asserted four cycles after the core reset, so that a
  // table write the loader has already launched reaches the SRAMs on every
  // lane first. It is released at most one cycle after the core reset, which
  // keeps it asserted for at least one edge after the shortest legal reset
  // and leaves the lanes' SRAM pins free for the first crossing.
  assign table_reset = scan_mode ? core_reset
                                 : reset_delay[3] && (core_reset || reset_delay[0]);

endmodule
