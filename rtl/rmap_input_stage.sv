// Input stage. We register the hub ports at edge 0 together with the beat
// markers and the RUN value of the crossing. The type cut, the curvature cut
// and the eta index follow combinationally and go straight to the lanes, which
// register them at edge 1 up to 2 mm away, so this logic is kept shallow. The
// station holds ETA_BASE, CURV_MAX and TYPE_MASK on its own gated clock.
module rmap_input_stage
  import rmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_mode,

  input  logic                  obj_start,
  input  logic [11:0]           obj_bx,
  input  logic [LANES-1:0]      obj_valid,
  input  logic [32*LANES-1:0]   obj_data,

  input  logic                  run,
  output logic                  pipeline_drained,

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

  output logic                  lookup_first,
  output logic                  lookup_second,
  output logic [LANES-1:0]      lookup_valid,
  output logic [7*LANES-1:0]    lookup_eta_index,
  output logic [8*LANES-1:0]    lookup_curvature,
  output logic [10*LANES-1:0]   lookup_phi,

  output logic                  crossing_start,
  output logic [11:0]           crossing_bx
);

  // Station registers
  logic        station_clock;
  logic [7:0]  eta_base;
  logic [7:0]  curvature_max;
  logic [63:0] type_mask;
  logic [31:0] read_value;

  rmap_clock_gate u_station_gate (
    .clock       (core_clk),
    .enable      (station_in_valid || station_out_valid || core_reset),
    .test_enable (scan_mode),
    .gated_clock (station_clock)
  );

  // DV_CONTROL is not decoded, so it passes untouched and reads as 0.
  always_comb begin
    read_value = station_in_data;
    if (!station_in_write) begin
      case (station_in_address)
        ADDRESS_ETA_BASE:     read_value = {24'd0, eta_base};
        ADDRESS_CURV_MAX:     read_value = {24'd0, curvature_max};
        ADDRESS_TYPE_MASK_LO: read_value = type_mask[31:0];
        ADDRESS_TYPE_MASK_HI: read_value = type_mask[63:32];
        default:              read_value = station_in_data;
      endcase
    end
  end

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

  always_ff @(posedge station_clock) begin
    if (core_reset) begin
      eta_base      <= 8'd0;
      curvature_max <= 8'd0;
      type_mask     <= 64'd0;
    end else if (station_in_valid && station_in_write) begin
      case (station_in_address)
        ADDRESS_ETA_BASE:     eta_base          <= station_in_data[7:0];
        ADDRESS_CURV_MAX:     curvature_max     <= station_in_data[7:0];
        ADDRESS_TYPE_MASK_LO: type_mask[31:0]   <= station_in_data;
        ADDRESS_TYPE_MASK_HI: type_mask[63:32]  <= station_in_data;
        default:              ;
      endcase
    end
  end

  // Beat tracking
  // An obj_start that arrives while the register holds a first beat belongs
  // to the second beat and is ignored.
  logic first_beat;
  logic second_beat;
  logic take_first;
  logic crossing_run;
  logic run_now;

  assign take_first = obj_start && !first_beat;
  assign run_now    = take_first ? run : crossing_run;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_beat   <= 1'b0;
      second_beat  <= 1'b0;
      crossing_run <= 1'b0;
    end else begin
      first_beat  <= take_first;
      second_beat <= first_beat;
      if (take_first) begin
        crossing_run <= run;
      end
    end
  end

  // Object registers
  logic [LANES-1:0]    slot_live;
  logic [11:0]         bx;
  logic [32*LANES-1:0] objects;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_live <= '0;
    end else if ((take_first || first_beat) && run_now) begin
      slot_live <= obj_valid;
    end else begin
      slot_live <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    bx      <= obj_bx;
    objects <= obj_data;
  end

  assign lookup_first   = first_beat;
  assign lookup_second  = second_beat;
  assign crossing_start = first_beat;
  assign crossing_bx    = bx;

  // Cuts and eta index
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic [7:0] eta;
    logic [9:0] phi;
    logic [7:0] curvature;
    logic [5:0] object_type;
    logic [8:0] magnitude;
    logic [8:0] eta_offset;
    logic [6:0] eta_index;
    logic       type_pass;
    logic       curvature_pass;

    assign eta         = objects[32*lane+31 -: 8];
    assign phi         = objects[32*lane+23 -: 10];
    assign curvature   = objects[32*lane+13 -: 8];
    assign object_type = objects[32*lane+5 -: 6];

    // Take the magnitude on nine bits, so that -128 gives 128.
    assign magnitude      = curvature[7] ? 9'd0 - {1'b1, curvature} : {1'b0, curvature};
    assign curvature_pass = magnitude <= {1'b0, curvature_max};
    assign type_pass      = type_mask[object_type];

    assign lookup_valid[lane] = slot_live[lane] && type_pass && curvature_pass;

    assign eta_offset = {1'b0, eta} - {1'b0, eta_base};

    always_comb begin
      if (eta_offset[8]) begin
        eta_index = 7'd0;
      end else if (eta_offset[7]) begin
        eta_index = 7'd127;
      end else begin
        eta_index = eta_offset[6:0];
      end
    end

    assign lookup_eta_index[7*lane +: 7] = eta_index;
    assign lookup_curvature[8*lane +: 8] = curvature;
    assign lookup_phi[10*lane +: 10]     = phi;
  end

  // Drain counter
  logic [3:0] drain_count;
  logic [3:0] drain_count_next;

  always_comb begin
    if (take_first && run) begin
      drain_count_next = 4'(DRAIN_CYCLES);
    end else if (drain_count != 4'd0) begin
      drain_count_next = drain_count - 4'd1;
    end else begin
      drain_count_next = 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain_count      <= 4'd0;
      pipeline_drained <= 1'b1;
    end else begin
      drain_count      <= drain_count_next;
      pipeline_drained <= drain_count_next == 4'd0;
    end
  end

endmodule
