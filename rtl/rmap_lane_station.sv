// Lane station with its own copy of the projection registers
module rmap_lane_station
  import rmap_pkg::*;
#(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_mode,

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

  output logic [7:0]            beam_half,
  output logic [63:0]           bin_width,
  output logic [63:0]           phi_tolerance,
  output logic [511:0]          ring_bound
);

  logic station_clock;

  rmap_clock_gate u_station_gate (
    .clock       (core_clk),
    .enable      (station_in_valid || station_out_valid || core_reset),
    .test_enable (scan_mode),
    .gated_clock (station_clock)
  );

  // Access decode
  logic       write_access;
  logic       read_access;
  logic       ring_bound_access;
  logic [3:0] ring_bound_word;

  assign write_access      = station_in_valid && station_in_write && station_in_lane_mask[INDEX];
  assign read_access       = station_in_valid && !station_in_write && (station_in_lane == 3'(INDEX));
  assign ring_bound_access = station_in_address[7:4] == ADDRESS_RING_BOUND[7:4];
  assign ring_bound_word   = station_in_address[3:0];

  // Read data
  // BEAM_HALF_DV is not decoded, so it passes untouched and reads as 0.
  logic [31:0] read_value;

  always_comb begin
    read_value = station_in_data;
    if (read_access) begin
      if (ring_bound_access) begin
        read_value = ring_bound[32*ring_bound_word +: 32];
      end else begin
        case (station_in_address)
          ADDRESS_BEAM_HALF:    read_value = {24'd0, beam_half};
          ADDRESS_BIN_WIDTH_LO: read_value = bin_width[31:0];
          ADDRESS_BIN_WIDTH_HI: read_value = bin_width[63:32];
          ADDRESS_PHI_TOL_LO:   read_value = phi_tolerance[31:0];
          ADDRESS_PHI_TOL_HI:   read_value = phi_tolerance[63:32];
          default:              read_value = station_in_data;
        endcase
      end
    end
  end

  // Bus register
  always_ff @(posedge station_clock) begin
    if (core_reset) begin
      station_out_valid <= 1'b0;
    end else begin
      station_out_valid <= station_in_valid;
    end
  end

  always_ff @(posedge station_clock) begin
    station_out_write     <= station_in_write;
    station_out_address   <= station_in_address;
    station_out_lane      <= station_in_lane;
    station_out_lane_mask <= station_in_lane_mask;
    station_out_data      <= read_value;
  end

  // Projection registers
  always_ff @(posedge station_clock) begin
    if (core_reset) begin
      beam_half     <= 8'd0;
      bin_width     <= 64'd0;
      phi_tolerance <= 64'd0;
    end else if (write_access) begin
      case (station_in_address)
        ADDRESS_BEAM_HALF:    beam_half            <= station_in_data[7:0];
        ADDRESS_BIN_WIDTH_LO: bin_width[31:0]      <= station_in_data;
        ADDRESS_BIN_WIDTH_HI: bin_width[63:32]     <= station_in_data;
        ADDRESS_PHI_TOL_LO:   phi_tolerance[31:0]  <= station_in_data;
        ADDRESS_PHI_TOL_HI:   phi_tolerance[63:32] <= station_in_data;
        default:              ;
      endcase
    end
  end

  always_ff @(posedge station_clock) begin
    if (core_reset) begin
      ring_bound <= '0;
    end else if (write_access && ring_bound_access) begin
      // A constant part select per word: one open-source reader keeps only
      // word 0 of an indexed part-select write.
      for (int word = 0; word < 16; word++) begin
        if (ring_bound_word == 4'(word)) begin
          ring_bound[32*word +: 32] <= station_in_data;
        end
      end
    end
  end

endmodule
