// The ring bridge repeats every ring byte FORWARD_DELAY cycles later and turns
// a frame addressed to this chip into one register access for the core. The
// access crosses as held fields with a toggled request level, and the answer
// comes back as held read data with a toggled acknowledge level. Bytes of our
// own frame are marked as they enter the delay line, so that the read data and
// the outcome can be written into them as they leave.
module rmap_ring_bridge
  import rmap_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic [5:0]  ring_id,

  output logic        ring_request_level,
  output logic        ring_request_write,
  output logic [7:0]  ring_request_address,
  output logic [2:0]  ring_request_lane,
  output logic [31:0] ring_request_data,
  output logic        ring_confirm_level,
  output logic        ring_framing_level,
  output logic        ring_refused_level,

  input  logic        core_acknowledge_level,
  input  logic        core_acknowledge_refused,
  input  logic [31:0] core_read_data
);

  localparam int LAST = FORWARD_DELAY - 1;

  // Ring cycles for which a core reset is still taken as current after it was
  // first seen. The core clears its acknowledge level on its reset, and that
  // change needs up to five ring cycles to leave the acknowledge synchronizer.
  localparam int CORE_HOLD = 6;

  // Byte marks carried along the delay line
  localparam logic [1:0] MARK_NONE    = 2'd0;
  localparam logic [1:0] MARK_DATA    = 2'd1;
  localparam logic [1:0] MARK_STATUS  = 2'd2;
  localparam logic [1:0] MARK_REFUSED = 2'd3;

  // Resets
  logic ring_reset;
  logic core_reset_seen;

  rmap_reset_sync u_ring_reset_sync (
    .clock     (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (ring_reset)
  );

  rmap_reset_sync u_core_reset_sync (
    .clock     (ring_clk),
    .reset_n   (core_rst_n),
    .test_mode (scan_mode),
    .reset     (core_reset_seen)
  );

  // Core reset window
  logic       core_reset_previous;
  logic [2:0] core_hold;
  logic       core_window;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      core_reset_previous <= 1'b0;
      core_hold           <= '0;
    end else begin
      core_reset_previous <= core_reset_seen;
      if (core_reset_seen && !core_reset_previous) begin
        core_hold <= 3'(CORE_HOLD);
      end else if (core_hold != 0) begin
        core_hold <= core_hold - 1'b1;
      end
    end
  end

  assign core_window = core_reset_seen || (core_hold != 0);

  // Acknowledge from the core
  logic acknowledge_synced;

  // The acknowledge synchronizer is one stage longer than the core reset
  // synchronizer, so that a level change caused by a core reset is always
  // preceded by the reset indicator.
  rmap_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_acknowledge_sync (
    .clock    (ring_clk),
    .data_in  (core_acknowledge_level),
    .data_out (acknowledge_synced)
  );

  // Input register and frame position
  logic       input_armed;
  logic       input_valid;
  logic [7:0] input_data;
  logic [3:0] position;
  logic       previous_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      input_armed <= 1'b0;
      input_valid <= 1'b0;
      position    <= '0;
    end else begin
      input_valid <= ring_in_valid && input_armed;
      if (!ring_in_valid) begin
        input_armed <= 1'b1;
      end
      if (ring_in_valid && input_armed) begin
        if (!input_valid) begin
          position <= '0;
        end else if (position != 4'd15) begin
          position <= position + 1'b1;
        end
      end
    end
    input_data <= ring_in_data;
  end

  // Frame decode
  logic       frame_ours;
  logic       frame_spaced;
  logic       frame_write;
  logic       frame_sent;
  logic       frame_refused;
  logic [5:0] since_accepted;
  logic       pending;
  logic       chip_match;
  logic       send_point;
  logic       refuse;
  logic       accept;
  logic       load_fields;
  logic       frame_end;

  assign chip_match  = input_data == {2'b00, ring_id};
  assign send_point  = input_valid && frame_ours
                       && (frame_write ? position == 4'd7 : position == 4'd2);
  assign refuse      = send_point && (!frame_spaced || pending || core_window);
  assign accept      = send_point && !refuse;
  assign load_fields = input_valid && frame_ours && frame_spaced && !pending;
  assign frame_end   = !input_valid && previous_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      previous_valid <= 1'b0;
      frame_ours     <= 1'b0;
      frame_spaced   <= 1'b0;
      frame_write    <= 1'b0;
      frame_sent     <= 1'b0;
      frame_refused  <= 1'b0;
      since_accepted <= 6'(FRAME_SPACING);
    end else begin
      previous_valid <= input_valid;

      if (input_valid && position == 4'd0) begin
        frame_ours    <= chip_match;
        frame_spaced  <= since_accepted == 6'(FRAME_SPACING);
        frame_write   <= 1'b0;
        frame_sent    <= 1'b0;
        frame_refused <= 1'b0;
      end
      if (input_valid && position == 4'd1) begin
        frame_write <= input_data[7];
      end
      if (accept) begin
        frame_sent <= 1'b1;
      end
      if (refuse) begin
        frame_refused <= 1'b1;
      end

      // Distance from the first byte of the last accepted frame
      if (accept) begin
        since_accepted <= 6'(position) + 6'd1;
      end else if (since_accepted != 6'(FRAME_SPACING)) begin
        since_accepted <= since_accepted + 6'd1;
      end
    end
  end

  // Held request fields
  // These cross to the core without reset. They are loaded only while no
  // access is pending, so they stay still while the core may capture them.
  always_ff @(posedge ring_clk) begin
    if (load_fields) begin
      case (position)
        4'd1: begin
          ring_request_write <= input_data[7];
          ring_request_lane  <= input_data[2:0];
        end
        4'd2: ring_request_address <= input_data;
        4'd3: if (frame_write) ring_request_data[7:0]   <= input_data;
        4'd4: if (frame_write) ring_request_data[15:8]  <= input_data;
        4'd5: if (frame_write) ring_request_data[23:16] <= input_data;
        4'd6: if (frame_write) ring_request_data[31:24] <= input_data;
        default: ;
      endcase
    end
  end

  // Request, answer and event levels
  logic        acknowledge_reference;
  logic        answer;
  logic        answered;
  logic        answer_refused;
  logic [31:0] answer_data;
  logic        leaving_data;
  logic        leaving_done;

  assign answer = pending && (acknowledge_synced != acknowledge_reference);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request_level <= 1'b0;
      ring_framing_level <= 1'b0;
      ring_refused_level <= 1'b0;
      pending            <= 1'b0;
      answered           <= 1'b0;
      answer_refused     <= 1'b0;
    end else begin
      if (accept) begin
        ring_request_level <= !ring_request_level;
        pending            <= 1'b1;
        answered           <= 1'b0;
      end else if (core_window) begin
        pending <= 1'b0;
      end else if (answer) begin
        pending        <= 1'b0;
        answered       <= 1'b1;
        answer_refused <= core_acknowledge_refused;
      end

      // A refusal made while the core is in reset sets no status bit
      if (refuse && !core_window) begin
        ring_refused_level <= !ring_refused_level;
      end

      // Short frame, or the ninth byte of a long one
      if (frame_ours && ((frame_end && position < 4'd7)
                         || (input_valid && position == 4'd8))) begin
        ring_framing_level <= !ring_framing_level;
      end
    end
  end

  // The confirmation level keeps its value through a ring reset, so that a
  // status byte that leaves marked done just before the bridge is in reset is
  // still confirmed, and only a confirmation ever changes it then. A core
  // reset, which clears every returned bit in the core, sets its start value.
  always_ff @(posedge ring_clk) begin
    if (core_reset_seen) begin
      ring_confirm_level <= 1'b0;
    end else if (leaving_done && !ring_reset) begin
      ring_confirm_level <= !ring_confirm_level;
    end
  end

  // After any reset the present acknowledge level is the starting point, and
  // an acknowledge that arrives with nothing pending is only taken as such.
  always_ff @(posedge ring_clk) begin
    if (ring_reset || !pending || answer || core_window) begin
      acknowledge_reference <= acknowledge_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      answer_data <= core_read_data;
    end else if (leaving_data && answered) begin
      answer_data <= {8'd0, answer_data[31:8]};
    end
  end

  // Forwarding delay line
  logic [LAST-1:1] delay_valid;
  logic [7:0]      delay_data [1:LAST-1];
  logic [1:0]      delay_mark [1:LAST-1];
  logic [1:0]    entry_mark;

  always_comb begin
    entry_mark = MARK_NONE;
    if (input_valid && frame_ours) begin
      if (position >= 4'd3 && position <= 4'd6 && !frame_write && frame_sent) begin
        entry_mark = MARK_DATA;
      end else if (position == 4'd7) begin
        entry_mark = (frame_refused || refuse) ? MARK_REFUSED : MARK_STATUS;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LAST-2:1], input_valid};
    end
  end

  always_ff @(posedge ring_clk) begin
    delay_data[1] <= input_data;
    delay_mark[1] <= entry_mark;
    for (int stage = 2; stage < LAST; stage++) begin
      delay_data[stage] <= delay_data[stage - 1];
      delay_mark[stage] <= delay_mark[stage - 1];
    end
  end

  // Outgoing byte
  logic [2:0] outcome;

  assign leaving_data = delay_valid[LAST-1] && delay_mark[LAST-1] == MARK_DATA;
  assign leaving_done = delay_valid[LAST-1] && delay_mark[LAST-1] == MARK_STATUS
                        && answered && !answer_refused;

  always_comb begin
    outcome = '0;
    if (delay_mark[LAST-1] == MARK_REFUSED || (answered && answer_refused)) begin
      outcome[OUTCOME_REFUSED] = 1'b1;
    end else if (answered) begin
      outcome[OUTCOME_DONE] = 1'b1;
    end else begin
      outcome[OUTCOME_LATE] = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= delay_valid[LAST-1];
    end
  end

  always_ff @(posedge ring_clk) begin
    case (delay_mark[LAST-1])
      MARK_DATA: begin
        if (answered && !answer_refused) begin
          ring_out_data <= answer_data[7:0];
        end else begin
          ring_out_data <= delay_data[LAST-1];
        end
      end
      MARK_STATUS, MARK_REFUSED: ring_out_data <= {delay_data[LAST-1][7:3], outcome};
      default: ring_out_data <= delay_data[LAST-1];
    endcase
  end

endmodule
