// Beat accumulator of a lane. At edge 6 the request register takes the first
// beat's masks of layers 0 to 3, and its selects of layers 4 to 7 are held.
// In the next cycle the lane drives the request register ORed with the second
// beat's masks of layers 0 to 3, and at edge 7 the request register takes
// layers 4 to 7 of both beats. The first and second ring selects are zero
// outside their own beats, so each register just ORs its sources and an idle
// lane drives zeros.
module rmap_lane_accumulator (
  input  logic         clock,
  input  logic         reset,

  input  logic [63:0]  ring_first,
  input  logic [63:0]  ring_second,
  input  logic [63:0]  sector_select,

  output logic [255:0] lane_request
);

  // Held selects of the first beat, layers 4 to 7
  logic [31:0] held_ring;
  logic [31:0] held_sector;

  always_ff @(posedge clock) begin
    if (reset) begin
      held_ring   <= '0;
      held_sector <= '0;
    end else begin
      held_ring   <= ring_first[63:32];
      held_sector <= sector_select[63:32];
    end
  end

  // Masks, bit 8r + s of each layer
  logic [255:0] first_low;
  logic [255:0] second_low;
  logic [255:0] second_high;
  logic [255:0] held_high;

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    for (genvar ring = 0; ring < 8; ring++) begin : g_ring
      for (genvar sector = 0; sector < 8; sector++) begin : g_sector
        localparam int BIT = 64*layer + 8*ring + sector;
        localparam int RING_BIT = 8*layer + ring;
        localparam int SECTOR_BIT = 8*layer + sector;

        assign first_low[BIT]   = ring_first[RING_BIT] && sector_select[SECTOR_BIT];
        assign second_low[BIT]  = ring_second[RING_BIT] && sector_select[SECTOR_BIT];
        assign second_high[BIT] = ring_second[32 + RING_BIT] && sector_select[32 + SECTOR_BIT];
        assign held_high[BIT]   = held_ring[RING_BIT] && held_sector[SECTOR_BIT];
      end
    end
  end

  // Request register
  logic [255:0] request;

  always_ff @(posedge clock) begin
    if (reset) begin
      request <= '0;
    end else begin
      request <= first_low | held_high | second_high;
    end
  end

  // The second beat's masks of layers 0 to 3 go out without a register stage,
  // so this path is kept to one AND-OR per bit in front of the union.
  assign lane_request = request | second_low;

endmodule
