// Projection lane. An accepted object of this lane's slot is registered beside
// the SRAM address pins at edge 1, reads both eta table ports and the
// curvature table at edge 2, and the eight layer units turn the data into ring
// and sector selects by edge 5. The accumulator then ORs the two beats of the
// crossing and drives layers 0 to 3, and in the next cycle layers 4 to 7, into
// the union. The table loader reaches the same SRAM pins through port 0.
module rmap_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  table_reset,
  input  logic                  scan_mode,

  input  logic                  lookup_first,
  input  logic                  lookup_second,
  input  logic                  lookup_valid,
  input  logic [6:0]            lookup_eta_index,
  input  logic [7:0]            lookup_curvature,
  input  logic [9:0]            lookup_phi,

  input  logic                  table_request,
  input  logic                  table_write,
  input  logic                  table_select,
  input  logic [7:0]            table_word,
  input  logic [31:0]           table_data,
  output logic [31:0]           table_read_data,

  input  logic                  station_in_valid,
  input  logic                  station_in_write,
  input  logic [7:0]            station_in_address,
  input  logic [2:0]            station_in_lane,
  input  logic [LANES-1:0]      station_in_lane_mask,
  input  logic [31:0]           station_in_data,
  output logic                  station_out_valid,
  output logic                  station_out_write,
  output logic [7:0]            station_out_address,
  output logic [2:0]            station_out_lane,
  output logic [LANES-1:0]      station_out_lane_mask,
  output logic [31:0]           station_out_data,

  output logic [255:0]          lane_request
);

  // Lane station
  logic [7:0]   beam_half;
  logic [63:0]  bin_width;
  logic [63:0]  phi_tolerance;
  logic [511:0] ring_bound;

  rmap_lane_station #(
    .LANES (LANES),
    .INDEX (INDEX)
  ) u_station (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_mode             (scan_mode),
    .station_in_valid      (station_in_valid),
    .station_in_write      (station_in_write),
    .station_in_address    (station_in_address),
    .station_in_lane       (station_in_lane),
    .station_in_lane_mask  (station_in_lane_mask),
    .station_in_data       (station_in_data),
    .station_out_valid     (station_out_valid),
    .station_out_write     (station_out_write),
    .station_out_address   (station_out_address),
    .station_out_lane      (station_out_lane),
    .station_out_lane_mask (station_out_lane_mask),
    .station_out_data      (station_out_data),
    .beam_half             (beam_half),
    .bin_width             (bin_width),
    .phi_tolerance         (phi_tolerance),
    .ring_bound            (ring_bound)
  );

  // Datapath clock
  // The valid bits run on to edge 7, so the clock stops only after the
  // accumulator has loaded zeros and every select register is clear (finding
  // R2). Beat markers of empty beats may be left behind, which is harmless
  // because the layer units only use them together with a valid bit.
  logic       datapath_clock;
  logic       accepted;
  logic [7:1] beat_valid;
  logic [4:1] beat_second;
  logic       sram_enable;
  logic       sram_data_pending;

  assign accepted = lookup_valid && (lookup_first || lookup_second);

  rmap_clock_gate u_datapath_gate (
    .clock       (core_clk),
    .enable      (core_reset || table_reset || accepted || table_request || (|beat_valid)
                  || sram_enable || sram_data_pending),
    .test_enable (scan_mode),
    .gated_clock (datapath_clock)
  );

  // Beat markers and phi
  logic [9:0] beat_phi [1:3];

  always_ff @(posedge datapath_clock) begin
    if (core_reset) begin
      beat_valid  <= '0;
      beat_second <= '0;
    end else begin
      beat_valid  <= {beat_valid[6:1], accepted};
      beat_second <= {beat_second[3:1], lookup_second};
    end
  end

  always_ff @(posedge datapath_clock) begin
    beat_phi[1] <= lookup_phi;
    beat_phi[2] <= beat_phi[1];
    beat_phi[3] <= beat_phi[2];
  end

  // SRAM clock enable
  // Everything that drives an SRAM pin or the SRAM clock enable takes the
  // table reset, which follows the core reset by one cycle, so that a table
  // write the loader has already launched still reaches the SRAM. The pending
  // bit keeps the datapath clock on for the data registers after a table
  // access.
  logic read_select;

  always_ff @(posedge datapath_clock) begin
    if (table_reset) begin
      sram_enable       <= 1'b0;
      sram_data_pending <= 1'b0;
      read_select       <= 1'b0;
    end else begin
      sram_enable       <= accepted || table_request;
      sram_data_pending <= sram_enable;
      if (table_request) begin
        read_select <= table_select;
      end
    end
  end

  logic sram_clock;

  rmap_clock_gate u_sram_gate (
    .clock       (core_clk),
    .enable      (sram_enable),
    .test_enable (scan_mode),
    .gated_clock (sram_clock)
  );

  // Configuration and write data clocks
  // The reach registers of the layer units and the SRAM write data registers
  // hold still in traffic. The reach gate opens while a station access passes
  // and in the cycle after it, which lets the reach follow a write one edge
  // later, and in reset and the cycle after it, because a reset of one cycle
  // clears the station at the same edge. The write data gate opens for a
  // table access. The two groups stand far apart, so each has a gate and a
  // short leaf of its own.
  logic config_clock;
  logic config_refresh;
  logic write_clock;

  rmap_clock_gate u_config_gate (
    .clock       (core_clk),
    .enable      (core_reset || config_refresh || station_in_valid || station_out_valid),
    .test_enable (scan_mode),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_refresh <= core_reset;
  end

  rmap_clock_gate u_write_gate (
    .clock       (core_clk),
    .enable      (table_request),
    .test_enable (scan_mode),
    .gated_clock (write_clock)
  );

  // Eta port 0 pin registers
  logic        eta_port0_select_n;
  logic        eta_port0_write_n;
  logic [7:0]  eta_port0_address;
  logic [31:0] eta_port0_data;

  always_ff @(posedge datapath_clock) begin
    if (table_reset) begin
      eta_port0_select_n <= 1'b1;
      eta_port0_write_n  <= 1'b1;
    end else begin
      eta_port0_select_n <= table_request ? table_select : !accepted;
      eta_port0_write_n  <= !(table_request && table_write);
    end
  end

  always_ff @(posedge datapath_clock) begin
    eta_port0_address <= table_request ? table_word : {lookup_eta_index, 1'b0};
  end

  always_ff @(posedge write_clock) begin
    eta_port0_data <= table_data;
  end

  // Eta port 1 pin registers
  logic       eta_port1_select_n;
  logic [6:0] eta_port1_index;

  always_ff @(posedge datapath_clock) begin
    if (table_reset) begin
      eta_port1_select_n <= 1'b1;
    end else begin
      eta_port1_select_n <= !accepted;
    end
  end

  always_ff @(posedge datapath_clock) begin
    eta_port1_index <= lookup_eta_index;
  end

  // Curvature port 0 pin registers
  logic        curvature_port0_select_n;
  logic        curvature_port0_write_n;
  logic [7:0]  curvature_port0_address;
  logic [31:0] curvature_port0_data;

  always_ff @(posedge datapath_clock) begin
    if (table_reset) begin
      curvature_port0_select_n <= 1'b1;
      curvature_port0_write_n  <= 1'b1;
    end else begin
      curvature_port0_select_n <= table_request ? !table_select : !accepted;
      curvature_port0_write_n  <= !(table_request && table_write);
    end
  end

  always_ff @(posedge datapath_clock) begin
    curvature_port0_address <= table_request ? table_word : lookup_curvature;
  end

  always_ff @(posedge write_clock) begin
    curvature_port0_data <= table_data;
  end

  // Tables
  logic [31:0] eta_read0;
  logic [31:0] eta_read1;
  logic [31:0] curvature_read;
  logic [31:0] curvature_port1_unused;

  rmap_sram u_eta_table (
    .clk0   (sram_clock),
    .csb0   (eta_port0_select_n),
    .web0   (eta_port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (eta_port0_address),
    .din0   (eta_port0_data),
    .dout0  (eta_read0),
    .clk1   (sram_clock),
    .csb1   (eta_port1_select_n),
    .addr1  ({eta_port1_index, 1'b1}),
    .dout1  (eta_read1)
  );

  // Port 1 of the curvature table is never read. Its clock is tied low
  // because the macro draws power on every clock edge, selected or not.
  rmap_sram u_curvature_table (
    .clk0   (sram_clock),
    .csb0   (curvature_port0_select_n),
    .web0   (curvature_port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (curvature_port0_address),
    .din0   (curvature_port0_data),
    .dout0  (curvature_read),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (curvature_port1_unused)
  );

  // Edge 3 data registers
  // They load at every datapath edge. The SRAM outputs change only when the
  // SRAM is clocked, so table_read_data holds until the next table access.
  logic [31:0] eta_data0;
  logic [31:0] eta_data1;
  logic [31:0] curvature_data;

  always_ff @(posedge datapath_clock) begin
    eta_data0      <= eta_read0;
    eta_data1      <= eta_read1;
    curvature_data <= curvature_read;
  end

  assign table_read_data = read_select ? curvature_data : eta_data0;

  // Layer units, edges 4 and 5
  // Layer 4h + j takes byte j of the eta word read on port h.
  logic [63:0] nominal_z;
  logic [63:0] ring_first;
  logic [63:0] ring_second;
  logic [63:0] sector_select;

  assign nominal_z = {eta_data1, eta_data0};

  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    rmap_layer_unit u_layer (
      .clock         (datapath_clock),
      .config_clock  (config_clock),
      .reset         (core_reset),
      .z             (nominal_z[8*layer +: 8]),
      .bend          (curvature_data[4*layer +: 4]),
      .phi           (beat_phi[3]),
      .window_valid  (beat_valid[4]),
      .window_second (beat_second[4]),
      .beam_half     (beam_half),
      .bin_width     (bin_width[8*layer +: 8]),
      .phi_tolerance (phi_tolerance[8*layer +: 8]),
      .ring_bound    (ring_bound[64*layer +: 64]),
      .ring_first    (ring_first[8*layer +: 8]),
      .ring_second   (ring_second[8*layer +: 8]),
      .sector_select (sector_select[8*layer +: 8])
    );
  end

  // Accumulator, edges 6 and 7
  rmap_lane_accumulator u_accumulator (
    .clock         (datapath_clock),
    .reset         (core_reset),
    .ring_first    (ring_first),
    .ring_second   (ring_second),
    .sector_select (sector_select),
    .lane_request  (lane_request)
  );

endmodule
