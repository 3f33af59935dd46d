// Reset synchronizer: asynchronous assertion caught in the first stage, synchronous release
module rmap_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The first stage is the only asynchronously cleared flop in the design,
  // so that a reset pulse shorter than a clock period is still caught.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset = test_mode ? !reset_n : !stage3;

endmodule
