// Range converter of one layer. At edge 4 we widen the nominal z into a
// clamped window and reduce the phi window to the sectors of its two ends. At
// edge 5 we select the rings that the window overlaps and the sectors from the
// low end up to the high end, wrapping through sector 0. The ring selects are
// registered once for first and once for second beats, so the accumulator
// needs no beat marker, and an empty beat loads zero ring selects.
module rmap_layer_unit (
  input  logic        clock,
  input  logic        config_clock,
  input  logic        reset,

  input  logic [7:0]  z,
  input  logic [3:0]  bend,
  input  logic [9:0]  phi,
  input  logic        window_valid,
  input  logic        window_second,

  input  logic [7:0]  beam_half,
  input  logic [7:0]  bin_width,
  input  logic [7:0]  phi_tolerance,
  input  logic [63:0] ring_bound,

  output logic [7:0]  ring_first,
  output logic [7:0]  ring_second,
  output logic [7:0]  sector_select
);

  logic [7:0] boundary [8];

  for (genvar ring = 0; ring < 8; ring++) begin : g_boundary
    assign boundary[ring] = ring_bound[8*ring +: 8];
  end

  // Window reach
  // The reach depends on configuration alone. We register it to keep its adder
  // out of edge 4, on the lane's configuration clock, which ticks once more
  // after every station access.
  logic [8:0] reach;

  always_ff @(posedge config_clock) begin
    reach <= {1'b0, beam_half} + {1'b0, bin_width};
  end

  // z window
  logic [9:0] z_low_sum;
  logic [9:0] z_high_sum;

  assign z_low_sum  = {2'b00, z} - {1'b0, reach};
  assign z_high_sum = {2'b00, z} + {1'b0, reach};

  // phi window ends
  // Only the sector bits of the two ends are kept.
  logic [9:0] bend_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] phi_low_end;
  logic [9:0] phi_high_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bend_offset  = {{3{bend[3]}}, bend, 3'b000};
  assign phi_low_end  = phi + bend_offset - {2'b00, phi_tolerance};
  assign phi_high_end = phi + bend_offset + {2'b00, phi_tolerance};

  // Edge 4
  logic [7:0] z_low;
  logic [7:0] z_high;
  logic [2:0] sector_low;
  logic [2:0] sector_high;

  always_ff @(posedge clock) begin
    z_low       <= (z_low_sum[9:8] != 2'b00) ? 8'd0 : z_low_sum[7:0];
    z_high      <= (z_high_sum[9:8] != 2'b00) ? 8'd255 : z_high_sum[7:0];
    sector_low  <= phi_low_end[9:7];
    sector_high <= phi_high_end[9:7];
  end

  // Ring overlap
  // Ring 7 reaches the top of the z code range, and a ring whose boundaries
  // are out of order is empty.
  logic [7:0] ring_hit;

  for (genvar ring = 0; ring < 7; ring++) begin : g_ring
    assign ring_hit[ring] = (boundary[ring] < boundary[ring + 1])
                         && (z_low < boundary[ring + 1])
                         && (z_high >= boundary[ring]);
  end

  assign ring_hit[7] = z_high >= boundary[7];

  // Sector range
  logic [2:0] sector_span;
  logic [7:0] sector_hit;

  assign sector_span = sector_high - sector_low;

  for (genvar sector = 0; sector < 8; sector++) begin : g_sector
    logic [2:0] sector_offset;

    assign sector_offset      = 3'(sector) - sector_low;
    assign sector_hit[sector] = sector_offset <= sector_span;
  end

  // Edge 5
  // Only the ring selects are cleared for an empty beat. Every mask bit also
  // takes a ring select, so the sector selects need no such gating.
  always_ff @(posedge clock) begin
    if (reset) begin
      ring_first    <= 8'd0;
      ring_second   <= 8'd0;
      sector_select <= 8'd0;
    end else begin
      ring_first    <= (window_valid && !window_second) ? ring_hit : 8'd0;
      ring_second   <= (window_valid && window_second) ? ring_hit : 8'd0;
      sector_select <= sector_hit;
    end
  end

endmodule
