// Level synchronizer, a plain chain of flops
module rmap_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 3
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clock) begin
    stage[0] <= data_in;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  assign data_out = stage[STAGES - 1];

endmodule
