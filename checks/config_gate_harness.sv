// Reach registers of one lane against its station
module rmap_config_gate_harness (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        table_reset,

  input  logic        lookup_first,
  input  logic        lookup_second,
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_eta_index,
  input  logic [7:0]  lookup_curvature,
  input  logic [9:0]  lookup_phi,

  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [7:0]  table_word,
  input  logic [31:0] table_data,

  input  logic        station_in_valid,
  input  logic        station_in_write,
  input  logic [7:0]  station_in_address,
  input  logic [2:0]  station_in_lane,
  input  logic [3:0]  station_in_lane_mask,
  input  logic [31:0] station_in_data
);

  logic station_out_valid;

  rmap_lane #(
    .LANES (4),
    .INDEX (0)
  ) dut (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .table_reset           (table_reset),
    .scan_mode             (1'b0),
    .lookup_first          (lookup_first),
    .lookup_second         (lookup_second),
    .lookup_valid          (lookup_valid),
    .lookup_eta_index      (lookup_eta_index),
    .lookup_curvature      (lookup_curvature),
    .lookup_phi            (lookup_phi),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_select          (table_select),
    .table_word            (table_word),
    .table_data            (table_data),
    .table_read_data       (),
    .station_in_valid      (station_in_valid),
    .station_in_write      (station_in_write),
    .station_in_address    (station_in_address),
    .station_in_lane       (station_in_lane),
    .station_in_lane_mask  (station_in_lane_mask),
    .station_in_data       (station_in_data),
    .station_out_valid     (station_out_valid),
    .station_out_write     (),
    .station_out_address   (),
    .station_out_lane      (),
    .station_out_lane_mask (),
    .station_out_data      (),
    .lane_request          ()
  );

  // Power-up reset of two cycles, then any resets at all
  logic [1:0] core_cycles = '0;

  always_ff @(posedge core_clk) begin
    if (core_cycles != 2'd2) begin
      core_cycles <= core_cycles + 1'b1;
    end
  end

  always_comb begin
    if (core_cycles != 2'd2) begin
      assume (core_reset);
    end
  end

  // Edge after a reset
  // A core_rst_n pulse between two edges gives a core reset of one cycle,
  // which clears the station at the edge at which the reach takes the old
  // sum, so the reach is judged from the second edge after a reset on. The
  // properties read registers only.
  logic reset_last = 1'b1;

  always_ff @(posedge core_clk) begin
    reset_last <= core_reset;
  end

  // The lane's own copy of the reset, a lemma for the induction
  always_comb begin
    if (core_cycles == 2'd2) begin
      refresh_follows_reset: assert (dut.config_refresh == reset_last);
    end
  end

  // The gate stays closed out of reset while no access passes
  always_comb begin
    if (core_cycles == 2'd2 && !core_reset && !reset_last && !station_in_valid && !station_out_valid) begin
      gate_closed: assert (!dut.u_config_gate.enable);
    end
  end

  // Reach of every layer out of reset, once an access has left the station
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    always_comb begin
      if (core_cycles == 2'd2 && !reset_last && !station_out_valid) begin
        reach_current: assert (dut.g_layer[layer].u_layer.reach
                               == {1'b0, dut.beam_half} + {1'b0, dut.bin_width[8*layer +: 8]});
      end
    end
  end

endmodule
