// Table loader and control station against a pair with a variant loader
module rmap_loader_lane_miter #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ring_rst_n,

  input  logic                ring_request_level,
  input  logic                ring_request_write,
  input  logic [7:0]          ring_request_address,
  input  logic [2:0]          ring_request_lane,
  input  logic [31:0]         ring_request_data,
  input  logic                ring_confirm_level,
  input  logic                ring_framing_level,
  input  logic                ring_refused_level,
  input  logic                pipeline_drained,

  input  logic                chain_valid,
  input  logic                chain_write,
  input  logic [7:0]          chain_address,
  input  logic [2:0]          chain_lane,
  input  logic [LANES-1:0]    chain_lane_mask,
  input  logic [31:0]         chain_data,
  input  logic [32*LANES-1:0] table_read_data
);

  logic core_reset;
  logic table_reset;

  rmap_core_reset u_core_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .core_reset  (core_reset),
    .table_reset (table_reset)
  );

  // Outputs of one pair
  // Every output must agree but the loader's lane field, which goes only to
  // the control station.
  typedef struct packed {
    logic             acknowledge_level;
    logic             acknowledge_refused;
    logic [31:0]      read_data;
    logic             run;
    logic             launch_valid;
    logic             launch_write;
    logic [7:0]       launch_address;
    logic [2:0]       launch_lane;
    logic [LANES-1:0] launch_lane_mask;
    logic [31:0]      launch_data;
    logic             return_valid;
    logic             return_write;
    logic [7:0]       return_address;
    logic [LANES-1:0] return_lane_mask;
    logic [31:0]      return_data;
    logic [LANES-1:0] table_request;
    logic             table_write;
    logic             table_select;
    logic [7:0]       table_word;
    logic [31:0]      table_data;
  } pair_outputs_t;

  pair_outputs_t reference;
  pair_outputs_t variant;
  logic [2:0]    reference_return_lane;
  logic [2:0]    variant_return_lane;

  // Reference pair
  rmap_control_station #(
    .LANES (LANES)
  ) u_control_reference (
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .scan_mode                (1'b0),
    .ring_rst_n               (ring_rst_n),
    .ring_request_level       (ring_request_level),
    .ring_request_write       (ring_request_write),
    .ring_request_address     (ring_request_address),
    .ring_request_lane        (ring_request_lane),
    .ring_request_data        (ring_request_data),
    .ring_confirm_level       (ring_confirm_level),
    .ring_framing_level       (ring_framing_level),
    .ring_refused_level       (ring_refused_level),
    .core_acknowledge_level   (reference.acknowledge_level),
    .core_acknowledge_refused (reference.acknowledge_refused),
    .core_read_data           (reference.read_data),
    .station_in_valid         (reference.return_valid),
    .station_in_write         (reference.return_write),
    .station_in_address       (reference.return_address),
    .station_in_lane          (reference_return_lane),
    .station_in_lane_mask     (reference.return_lane_mask),
    .station_in_data          (reference.return_data),
    .station_out_valid        (reference.launch_valid),
    .station_out_write        (reference.launch_write),
    .station_out_address      (reference.launch_address),
    .station_out_lane         (reference.launch_lane),
    .station_out_lane_mask    (reference.launch_lane_mask),
    .station_out_data         (reference.launch_data),
    .run                      (reference.run),
    .pipeline_drained         (pipeline_drained)
  );

  rmap_table_loader #(
    .LANES (LANES)
  ) u_loader_reference (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .table_reset           (table_reset),
    .scan_mode             (1'b0),
    .station_in_valid      (chain_valid),
    .station_in_write      (chain_write),
    .station_in_address    (chain_address),
    .station_in_lane       (chain_lane),
    .station_in_lane_mask  (chain_lane_mask),
    .station_in_data       (chain_data),
    .station_out_valid     (reference.return_valid),
    .station_out_write     (reference.return_write),
    .station_out_address   (reference.return_address),
    .station_out_lane      (reference_return_lane),
    .station_out_lane_mask (reference.return_lane_mask),
    .station_out_data      (reference.return_data),
    .table_request         (reference.table_request),
    .table_write           (reference.table_write),
    .table_select          (reference.table_select),
    .table_word            (reference.table_word),
    .table_data            (reference.table_data),
    .table_read_data       (table_read_data)
  );

  // Variant pair
  rmap_control_station #(
    .LANES (LANES)
  ) u_control_variant (
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .scan_mode                (1'b0),
    .ring_rst_n               (ring_rst_n),
    .ring_request_level       (ring_request_level),
    .ring_request_write       (ring_request_write),
    .ring_request_address     (ring_request_address),
    .ring_request_lane        (ring_request_lane),
    .ring_request_data        (ring_request_data),
    .ring_confirm_level       (ring_confirm_level),
    .ring_framing_level       (ring_framing_level),
    .ring_refused_level       (ring_refused_level),
    .core_acknowledge_level   (variant.acknowledge_level),
    .core_acknowledge_refused (variant.acknowledge_refused),
    .core_read_data           (variant.read_data),
    .station_in_valid         (variant.return_valid),
    .station_in_write         (variant.return_write),
    .station_in_address       (variant.return_address),
    .station_in_lane          (variant_return_lane),
    .station_in_lane_mask     (variant.return_lane_mask),
    .station_in_data          (variant.return_data),
    .station_out_valid        (variant.launch_valid),
    .station_out_write        (variant.launch_write),
    .station_out_address      (variant.launch_address),
    .station_out_lane         (variant.launch_lane),
    .station_out_lane_mask    (variant.launch_lane_mask),
    .station_out_data         (variant.launch_data),
    .run                      (variant.run),
    .pipeline_drained         (pipeline_drained)
  );

  rmap_table_loader_variant #(
    .LANES (LANES)
  ) u_loader_variant (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .table_reset           (table_reset),
    .scan_mode             (1'b0),
    .station_in_valid      (chain_valid),
    .station_in_write      (chain_write),
    .station_in_address    (chain_address),
    .station_in_lane       (chain_lane),
    .station_in_lane_mask  (chain_lane_mask),
    .station_in_data       (chain_data),
    .station_out_valid     (variant.return_valid),
    .station_out_write     (variant.return_write),
    .station_out_address   (variant.return_address),
    .station_out_lane      (variant_return_lane),
    .station_out_lane_mask (variant.return_lane_mask),
    .station_out_data      (variant.return_data),
    .table_request         (variant.table_request),
    .table_write           (variant.table_write),
    .table_select          (variant.table_select),
    .table_word            (variant.table_word),
    .table_data            (variant.table_data),
    .table_read_data       (table_read_data)
  );

  // Lane field during a read, from the lemma
  // The station chain between the pairs is free, except that while the loader
  // reads, its lane field holds the lane that the loader took. The lemma
  // proves this for the whole design.
  always_comb begin
    if (u_loader_reference.state == u_loader_reference.STATE_READ) begin
      assume (chain_lane == reference_return_lane);
    end
  end

  always_comb begin
    assert (variant == reference);
  end

endmodule
