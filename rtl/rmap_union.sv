// Union of the lanes' requests as two running OR chains along the south band
module rmap_union #(
  parameter int LANES = 4
) (
  input  logic [256*LANES-1:0] lane_request,
  output logic [255:0]         union_request
);

  logic [127:0] west_chain [LANES];
  logic [127:0] east_chain [LANES];

  // The west chain starts at the east end and ends beside the pins of bits
  // 0 to 127, the east chain the other way round. Each lane boundary is then
  // crossed by 256 wires.
  assign west_chain[LANES-1] = lane_request[256*(LANES-1) +: 128];
  assign east_chain[0]       = lane_request[128 +: 128];

  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_link
    assign west_chain[lane]     = west_chain[lane + 1] | lane_request[256*lane +: 128];
    assign east_chain[lane + 1] = east_chain[lane] | lane_request[256*(lane + 1) + 128 +: 128];
  end

  assign union_request = {east_chain[LANES-1], west_chain[0]};

endmodule
