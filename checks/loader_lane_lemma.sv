// Lane field of the table loader while it reads
module rmap_loader_lane_lemma #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                obj_start,
  input  logic [11:0]         obj_bx,
  input  logic [LANES-1:0]    obj_valid,
  input  logic [32*LANES-1:0] obj_data,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  input  logic [5:0]          ring_id
);

  logic                     req_valid;
  logic                     req_first;
  logic [11:0]              req_bx;
  logic [255:0]             req_data;
  logic                     ring_out_valid;
  logic [7:0]               ring_out_data;
  logic [2*LANES+2:0]       scan_out;

  // The proof script cuts the ring bridge's levels and held fields free, and
  // the SRAM outputs are free as well.
  rmap #(
    .LANES (LANES)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .obj_start      (obj_start),
    .obj_bx         (obj_bx),
    .obj_valid      (obj_valid),
    .obj_data       (obj_data),
    .req_valid      (req_valid),
    .req_first      (req_first),
    .req_bx         (req_bx),
    .req_data       (req_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Power-up reset of 20 core cycles, then any resets at all
  logic [4:0] core_cycles = '0;

  always_ff @(posedge core_clk) begin
    if (core_cycles != 5'd31) begin
      core_cycles <= core_cycles + 1'b1;
    end
  end

  always_comb begin
    if (core_cycles < 5'd20) begin
      assume (!core_rst_n);
    end
  end

  // While the loader reads, the lane field on its input bus is the lane that
  // it took.
  always_comb begin
    if (core_cycles == 5'd31 && dut.u_loader.state == dut.u_loader.STATE_READ) begin
      assert (dut.u_loader.station_in_lane == dut.u_loader.station_out_lane);
    end
  end

endmodule
