// Output stage: request beats launched at edges 7 and 8 of each crossing
module rmap_output_stage (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         crossing_start,
  input  logic [11:0]  crossing_bx,
  input  logic [255:0] union_request,
  output logic         req_valid,
  output logic         req_first,
  output logic [11:0]  req_bx,
  output logic [255:0] req_data
);

  localparam int STAGES = 6;

  // Crossing delay line
  logic [STAGES-1:0] start_delay;
  logic [11:0]       bx_delay [STAGES];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[STAGES-2:0], crossing_start};
    end
  end

  always_ff @(posedge core_clk) begin
    bx_delay[0] <= crossing_bx;
    for (int stage = 1; stage < STAGES; stage++) begin
      bx_delay[stage] <= bx_delay[stage - 1];
    end
  end

  // Request beats
  logic first_next;
  logic valid_next;

  assign first_next = start_delay[STAGES-1];
  assign valid_next = first_next || req_first;

  always_ff @(posedge core_clk) begin
    if (core_reset || !valid_next) begin
      req_valid <= 1'b0;
      req_first <= 1'b0;
      req_bx    <= 12'd0;
      req_data  <= '0;
    end else begin
      req_valid <= 1'b1;
      req_first <= first_next;
      req_data  <= union_request;
      if (first_next) begin
        req_bx <= bx_delay[STAGES-1];
      end
    end
  end

endmodule
