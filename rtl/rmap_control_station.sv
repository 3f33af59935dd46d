// The control station takes one ring access at a time from the bridge, decides
// whether it may be performed, and sends it round the station chain, where the
// owning station writes it or puts its read value on the bus. When the access
// comes back from the table loader, the station hands the data to the bridge
// and toggles the acknowledge level. CONTROL sits here on the station's gated
// clock, while STATUS and its set and clear logic stay on the ungated clock.
module rmap_control_station
  import rmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_mode,
  input  logic             ring_rst_n,

  input  logic             ring_request_level,
  input  logic             ring_request_write,
  input  logic [7:0]       ring_request_address,
  input  logic [2:0]       ring_request_lane,
  input  logic [31:0]      ring_request_data,
  input  logic             ring_confirm_level,
  input  logic             ring_framing_level,
  input  logic             ring_refused_level,
  output logic             core_acknowledge_level,
  output logic             core_acknowledge_refused,
  output logic [31:0]      core_read_data,

  input  logic             station_in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             station_in_write,
  input  logic [7:0]       station_in_address,
  input  logic [2:0]       station_in_lane,
  input  logic [LANES-1:0] station_in_lane_mask,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]      station_in_data,
  output logic             station_out_valid,
  output logic             station_out_write,
  output logic [7:0]       station_out_address,
  output logic [2:0]       station_out_lane,
  output logic [LANES-1:0] station_out_lane_mask,
  output logic [31:0]      station_out_data,

  output logic             run,
  input  logic             pipeline_drained
);

  // Core cycles after a core reset is first asserted during which request
  // levels are still ignored. A request that the bridge raised before it saw
  // the reset needs up to about 12 cycles to reach us, and must not be
  // performed once a short reset has already ended.
  localparam int SETTLE = 16;

  // Core cycles after the ring reset indicator falls during which ring levels
  // are still ignored. The bridge clears its levels up to four ring cycles
  // after ring_rst_n falls, and a new request cannot reach us sooner than
  // about 32 cycles after the ring reset ends.
  localparam int RING_HOLD = 20;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_DECIDE = 2'd1;
  localparam logic [1:0] STATE_WAIT   = 2'd2;

  // Ring reset window
  logic       ring_reset_seen;
  logic [4:0] ring_hold;
  logic       ring_window;

  rmap_reset_sync u_ring_reset_sync (
    .clock     (core_clk),
    .reset_n   (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (ring_reset_seen)
  );

  always_ff @(posedge core_clk) begin
    if (ring_reset_seen) begin
      ring_hold <= 5'(RING_HOLD);
    end else if (core_reset) begin
      ring_hold <= '0;
    end else if (ring_hold != 0) begin
      ring_hold <= ring_hold - 1'b1;
    end
  end

  assign ring_window = ring_reset_seen || (ring_hold != 0);

  // Core reset window
  // A shift register rather than a counter, because it must settle to a
  // known value during the first reset after power-up.
  logic              core_reset_previous;
  logic [SETTLE-1:0] core_settle;
  logic              core_window;

  always_ff @(posedge core_clk) begin
    core_reset_previous <= core_reset;
    if (core_reset && !core_reset_previous) begin
      core_settle <= '0;
    end else begin
      core_settle <= {core_settle[SETTLE-2:0], 1'b1};
    end
  end

  assign core_window = core_reset || !core_settle[SETTLE-1];

  // Level synchronizers
  logic request_synced;
  logic confirm_synced;
  logic framing_synced;
  logic refused_synced;

  rmap_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_request_sync (
    .clock    (core_clk),
    .data_in  (ring_request_level),
    .data_out (request_synced)
  );

  rmap_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_confirm_sync (
    .clock    (core_clk),
    .data_in  (ring_confirm_level),
    .data_out (confirm_synced)
  );

  rmap_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_framing_sync (
    .clock    (core_clk),
    .data_in  (ring_framing_level),
    .data_out (framing_synced)
  );

  rmap_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_refused_sync (
    .clock    (core_clk),
    .data_in  (ring_refused_level),
    .data_out (refused_synced)
  );

  // Request take
  logic [1:0] state;
  logic       request_reference;
  logic       ignore_request;
  logic       take;

  assign ignore_request = core_window || ring_window;
  assign take           = !ignore_request && state == STATE_IDLE
                          && request_synced != request_reference;

  always_ff @(posedge core_clk) begin
    if (ignore_request || take) begin
      request_reference <= request_synced;
    end
  end

  // Ring events
  logic confirm_previous;
  logic framing_previous;
  logic refused_previous;
  logic ignore_events;
  logic confirm_event;
  logic framing_event;
  logic refused_event;

  always_ff @(posedge core_clk) begin
    confirm_previous <= confirm_synced;
    framing_previous <= framing_synced;
    refused_previous <= refused_synced;
  end

  // A ring reset clears the framing and refused levels, so their changes are
  // ignored in its window. It leaves the confirmation level alone, so a
  // confirmation counts even next to a ring reset. The level's clear on a
  // core reset leaves the bridge before it can send a new request, so it
  // comes while the returned copy is empty and clears nothing.
  assign ignore_events = core_reset || ring_window;
  assign confirm_event = !core_reset && confirm_synced != confirm_previous;
  assign framing_event = !ignore_events && framing_synced != framing_previous;
  assign refused_event = !ignore_events && refused_synced != refused_previous;

  // Access decision
  logic        access_write;
  logic [7:0]  access_address;
  logic [2:0]  access_lane;
  logic [31:0] access_data;
  logic        access_abandoned;
  logic        control_run;
  logic [LANES-1:0] control_lane_mask;
  logic        is_control;
  logic        is_status;
  logic        needs_stop;
  logic        deciding;
  logic        refuse;
  logic        status_read;
  logic        completing;
  logic        acknowledge;

  assign is_control  = access_address == ADDRESS_CONTROL;
  assign is_status   = access_address == ADDRESS_STATUS;
  assign needs_stop  = access_write ? !is_control : access_address == ADDRESS_TABLE_DATA;
  assign deciding    = state == STATE_DECIDE;
  assign refuse      = deciding && needs_stop && (control_run || !pipeline_drained);
  assign status_read = deciding && !refuse && !access_write && is_status;
  assign completing  = state == STATE_WAIT && station_in_valid;

  // An access taken before a ring reset still completes, but its acknowledge
  // is dropped, since the bridge has forgotten it and a late toggle could be
  // taken as the answer to its next request.
  assign acknowledge = (refuse || completing) && !access_abandoned && !ring_window;

  // Status
  logic [1:0] status;
  logic [1:0] status_returned;
  logic [1:0] status_set;
  logic [1:0] status_cleared;

  assign status_set[STATUS_FRAMING] = framing_event;
  assign status_set[STATUS_REFUSED] = refused_event || refuse;
  assign status_cleared             = confirm_event ? status_returned : '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status          <= '0;
      status_returned <= '0;
    end else begin
      status <= (status & ~status_cleared) | status_set;
      if (status_read) begin
        status_returned <= status & ~status_set;
      end else if (confirm_event || take) begin
        // A status read cut off before its confirmation leaves its copy
        // behind, so every new access empties it, and a later frame's
        // confirmation can't clear bits that no frame delivered.
        status_returned <= '0;
      end else begin
        status_returned <= status_returned & ~status_set;
      end
    end
  end

  // Station clock
  logic station_clock;

  rmap_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (core_reset || take || state != STATE_IDLE),
    .test_enable (scan_mode),
    .gated_clock (station_clock)
  );

  // Held request capture
  always_ff @(posedge station_clock) begin
    if (take) begin
      access_write   <= ring_request_write;
      access_address <= ring_request_address;
      access_lane    <= ring_request_lane;
      access_data    <= ring_request_data;
    end
  end

  // Sequencing
  logic [31:0] control_value;
  logic [31:0] launch_data;

  always_comb begin
    control_value                                  = '0;
    control_value[CONTROL_RUN]                     = control_run;
    control_value[CONTROL_LANE_MASK +: LANES]      = control_lane_mask;
  end

  always_comb begin
    if (access_write) begin
      launch_data = access_data;
    end else if (is_status) begin
      launch_data = {30'd0, status};
    end else if (is_control) begin
      launch_data = control_value;
    end else begin
      launch_data = '0;
    end
  end

  always_ff @(posedge station_clock) begin
    if (core_reset) begin
      state                    <= STATE_IDLE;
      station_out_valid        <= 1'b0;
      control_run              <= 1'b0;
      control_lane_mask        <= '1;
      core_acknowledge_level   <= 1'b0;
      core_acknowledge_refused <= 1'b0;
      access_abandoned         <= 1'b0;
    end else begin
      station_out_valid <= 1'b0;

      if (take) begin
        access_abandoned <= 1'b0;
      end else if (ring_window) begin
        access_abandoned <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          if (refuse) begin
            core_acknowledge_refused <= 1'b1;
            state                    <= STATE_IDLE;
          end else begin
            station_out_valid <= 1'b1;
            state             <= STATE_WAIT;
            if (access_write && is_control) begin
              control_run       <= access_data[CONTROL_RUN];
              control_lane_mask <= access_data[CONTROL_LANE_MASK +: LANES];
            end
          end
        end
        default: begin
          if (station_in_valid) begin
            core_acknowledge_refused <= 1'b0;
            state                    <= STATE_IDLE;
          end
        end
      endcase

      if (acknowledge) begin
        core_acknowledge_level <= !core_acknowledge_level;
      end
    end
  end

  // Launched access and returned data
  always_ff @(posedge station_clock) begin
    if (deciding && !refuse) begin
      station_out_write     <= access_write;
      station_out_address   <= access_address;
      station_out_lane      <= access_lane;
      station_out_lane_mask <= control_lane_mask;
      station_out_data      <= launch_data;
    end
    if (completing) begin
      core_read_data <= station_in_data;
    end
  end

  assign run = control_run;

endmodule
