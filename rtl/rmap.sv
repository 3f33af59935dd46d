// Tatoosh-RMAP trigger-object region mapper
module rmap #(
  parameter  int LANES  = 4,
  // 2 x LANES + 2 chains on core_clk, the last one on ring_clk
  localparam int CHAINS = 2*LANES + 3
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  obj_start,
  input  logic [11:0]           obj_bx,
  input  logic [LANES-1:0]      obj_valid,
  input  logic [32*LANES-1:0]   obj_data,
  output logic                  req_valid,
  output logic                  req_first,
  output logic [11:0]           req_bx,
  output logic [255:0]          req_data,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  input  logic [5:0]            ring_id,

  // Scan is inserted after synthesis, so the RTL leaves the shift enable and
  // the chain inputs unread and ties the chain outputs low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]     scan_out
);

  // Station chain links
  // Link 0 runs from the control station to the input station, link i+1
  // into lane i, link LANES+1 into the table loader and link LANES+2 back
  // to the control station.
  localparam int LINKS = LANES + 3;

  logic             link_valid      [LINKS];
  logic             link_write      [LINKS];
  logic [7:0]       link_address    [LINKS];
  logic [2:0]       link_lane       [LINKS];
  logic [LANES-1:0] link_lane_mask  [LINKS];
  logic [31:0]      link_data       [LINKS];

  // Resets
  logic core_reset;
  logic table_reset;

  rmap_core_reset u_core_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .core_reset  (core_reset),
    .table_reset (table_reset)
  );

  // Ring bridge and control station
  logic        ring_request_level;
  logic        ring_request_write;
  logic [7:0]  ring_request_address;
  logic [2:0]  ring_request_lane;
  logic [31:0] ring_request_data;
  logic        ring_confirm_level;
  logic        ring_framing_level;
  logic        ring_refused_level;
  logic        core_acknowledge_level;
  logic        core_acknowledge_refused;
  logic [31:0] core_read_data;
  logic        run;
  logic        pipeline_drained;

  rmap_ring_bridge u_ring_bridge (
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_rst_n),
    .core_rst_n               (core_rst_n),
    .scan_mode                (scan_mode),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data),
    .ring_id                  (ring_id),
    .ring_request_level       (ring_request_level),
    .ring_request_write       (ring_request_write),
    .ring_request_address     (ring_request_address),
    .ring_request_lane        (ring_request_lane),
    .ring_request_data        (ring_request_data),
    .ring_confirm_level       (ring_confirm_level),
    .ring_framing_level       (ring_framing_level),
    .ring_refused_level       (ring_refused_level),
    .core_acknowledge_level   (core_acknowledge_level),
    .core_acknowledge_refused (core_acknowledge_refused),
    .core_read_data           (core_read_data)
  );

  rmap_control_station #(
    .LANES (LANES)
  ) u_control (
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .scan_mode                (scan_mode),
    .ring_rst_n               (ring_rst_n),
    .ring_request_level       (ring_request_level),
    .ring_request_write       (ring_request_write),
    .ring_request_address     (ring_request_address),
    .ring_request_lane        (ring_request_lane),
    .ring_request_data        (ring_request_data),
    .ring_confirm_level       (ring_confirm_level),
    .ring_framing_level       (ring_framing_level),
    .ring_refused_level       (ring_refused_level),
    .core_acknowledge_level   (core_acknowledge_level),
    .core_acknowledge_refused (core_acknowledge_refused),
    .core_read_data           (core_read_data),
    .station_in_valid         (link_valid[LANES+2]),
    .station_in_write         (link_write[LANES+2]),
    .station_in_address       (link_address[LANES+2]),
    .station_in_lane          (link_lane[LANES+2]),
    .station_in_lane_mask     (link_lane_mask[LANES+2]),
    .station_in_data          (link_data[LANES+2]),
    .station_out_valid        (link_valid[0]),
    .station_out_write        (link_write[0]),
    .station_out_address      (link_address[0]),
    .station_out_lane         (link_lane[0]),
    .station_out_lane_mask    (link_lane_mask[0]),
    .station_out_data         (link_data[0]),
    .run                      (run),
    .pipeline_drained         (pipeline_drained)
  );

  // Input stage
  logic                  lookup_first;
  logic                  lookup_second;
  logic [LANES-1:0]      lookup_valid;
  logic [7*LANES-1:0]    lookup_eta_index;
  logic [8*LANES-1:0]    lookup_curvature;
  logic [10*LANES-1:0]   lookup_phi;
  logic                  crossing_start;
  logic [11:0]           crossing_bx;

  rmap_input_stage #(
    .LANES (LANES)
  ) u_input (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_mode             (scan_mode),
    .obj_start             (obj_start),
    .obj_bx                (obj_bx),
    .obj_valid             (obj_valid),
    .obj_data              (obj_data),
    .run                   (run),
    .pipeline_drained      (pipeline_drained),
    .station_in_valid      (link_valid[0]),
    .station_in_write      (link_write[0]),
    .station_in_address    (link_address[0]),
    .station_in_lane       (link_lane[0]),
    .station_in_lane_mask  (link_lane_mask[0]),
    .station_in_data       (link_data[0]),
    .station_out_valid     (link_valid[1]),
    .station_out_write     (link_write[1]),
    .station_out_address   (link_address[1]),
    .station_out_lane      (link_lane[1]),
    .station_out_lane_mask (link_lane_mask[1]),
    .station_out_data      (link_data[1]),
    .lookup_first          (lookup_first),
    .lookup_second         (lookup_second),
    .lookup_valid          (lookup_valid),
    .lookup_eta_index      (lookup_eta_index),
    .lookup_curvature      (lookup_curvature),
    .lookup_phi            (lookup_phi),
    .crossing_start        (crossing_start),
    .crossing_bx           (crossing_bx)
  );

  // Lanes
  logic [LANES-1:0]      table_request;
  logic                  table_write;
  logic                  table_select;
  logic [7:0]            table_word;
  logic [31:0]           table_data;
  logic [32*LANES-1:0]   table_read_data;
  logic [256*LANES-1:0]  lane_request;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rmap_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .core_clk              (core_clk),
      .core_reset            (core_reset),
      .table_reset           (table_reset),
      .scan_mode             (scan_mode),
      .lookup_first          (lookup_first),
      .lookup_second         (lookup_second),
      .lookup_valid          (lookup_valid[lane]),
      .lookup_eta_index      (lookup_eta_index[7*lane +: 7]),
      .lookup_curvature      (lookup_curvature[8*lane +: 8]),
      .lookup_phi            (lookup_phi[10*lane +: 10]),
      .table_request         (table_request[lane]),
      .table_write           (table_write),
      .table_select          (table_select),
      .table_word            (table_word),
      .table_data            (table_data),
      .table_read_data       (table_read_data[32*lane +: 32]),
      .station_in_valid      (link_valid[lane + 1]),
      .station_in_write      (link_write[lane + 1]),
      .station_in_address    (link_address[lane + 1]),
      .station_in_lane       (link_lane[lane + 1]),
      .station_in_lane_mask  (link_lane_mask[lane + 1]),
      .station_in_data       (link_data[lane + 1]),
      .station_out_valid     (link_valid[lane + 2]),
      .station_out_write     (link_write[lane + 2]),
      .station_out_address   (link_address[lane + 2]),
      .station_out_lane      (link_lane[lane + 2]),
      .station_out_lane_mask (link_lane_mask[lane + 2]),
      .station_out_data      (link_data[lane + 2]),
      .lane_request          (lane_request[256*lane +: 256])
    );
  end

  // Table loader
  rmap_table_loader #(
    .LANES (LANES)
  ) u_loader (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .table_reset           (table_reset),
    .scan_mode             (scan_mode),
    .station_in_valid      (link_valid[LANES+1]),
    .station_in_write      (link_write[LANES+1]),
    .station_in_address    (link_address[LANES+1]),
    .station_in_lane       (link_lane[LANES+1]),
    .station_in_lane_mask  (link_lane_mask[LANES+1]),
    .station_in_data       (link_data[LANES+1]),
    .station_out_valid     (link_valid[LANES+2]),
    .station_out_write     (link_write[LANES+2]),
    .station_out_address   (link_address[LANES+2]),
    .station_out_lane      (link_lane[LANES+2]),
    .station_out_lane_mask (link_lane_mask[LANES+2]),
    .station_out_data      (link_data[LANES+2]),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_select          (table_select),
    .table_word            (table_word),
    .table_data            (table_data),
    .table_read_data       (table_read_data)
  );

  // Union and output stage
  logic [255:0] union_request;

  rmap_union #(
    .LANES (LANES)
  ) u_union (
    .lane_request  (lane_request),
    .union_request (union_request)
  );

  rmap_output_stage u_output (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .crossing_start (crossing_start),
    .crossing_bx    (crossing_bx),
    .union_request  (union_request),
    .req_valid      (req_valid),
    .req_first      (req_first),
    .req_bx         (req_bx),
    .req_data       (req_data)
  );

  assign scan_out = '0;

endmodule
