// Core reset and the later table reset
module rmap_core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic table_reset
);

  logic reset_delay;

  rmap_reset_sync u_sync (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (scan_mode),
    .reset     (core_reset)
  );

  always_ff @(posedge core_clk) begin
    reset_delay <= core_reset;
  end

  // The table reset follows the core reset by one edge: it is asserted from
  // the edge after the core reset's first edge until the edge after its last,
  // so a reset of any length reaches the table loader and the SRAM pin
  // registers. A table write that the loader took before the core reset has
  // put its request on every lane by then, and the SRAMs take it at the first
  // edge of the table reset, before its pin registers are cleared. The table
  // reset ends one edge after the core reset, which leaves the lanes' SRAM
  // pins free for the first crossing.
  assign table_reset = scan_mode ? core_reset : reset_delay;

endmodule
