// Self-checking top-level testbench of rmap
`timescale 1ns/1ps

module rmap_tb;

  localparam int LANES = 4;
  localparam int CHAINS = 2 * LANES + 3;
  localparam int FORWARD = 16;
  localparam int SPACING = 32;
  localparam int STREAM_WORDS = 1 << 16;
  localparam int MAX_CROSSINGS = 512;
  localparam int MAX_FRAMES = 4096;
  localparam int FRAME_LIMIT = 24;
  localparam int HISTORY = 256;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // registers, from the Tatoosh-RMAP interface
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ETA_BASE = 8'h02;
  localparam logic [7:0] TABLE_ADDR = 8'h06;
  localparam logic [7:0] TABLE_DATA = 8'h07;
  localparam logic [7:0] BEAM_HALF = 8'h10;
  localparam logic [31:0] FRAMING = 32'h1;
  localparam logic [31:0] REFUSED_BIT = 32'h2;
  localparam logic [31:0] ALL_LANES = (1 << LANES) - 1;

  // outcomes in a frame's status byte
  localparam logic [2:0] NO_STATUS = 3'b000;
  localparam logic [2:0] DONE = 3'b001;
  localparam logic [2:0] REFUSED = 3'b010;
  localparam logic [2:0] LATE = 3'b100;

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 12.475;
  real ring_period = 50.0;
  real ring_phase = 0.0;
  real timeout_us = 4000.0;
  int unsigned random_state = 32'h2545_f491;
  int errors = 0;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic obj_start = 1'b0;
  logic [11:0] obj_bx = '0;
  logic [LANES-1:0] obj_valid = '0;
  logic [32*LANES-1:0] obj_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic [5:0] ring_id = '0;
  logic req_valid;
  logic req_first;
  logic [11:0] req_bx;
  logic [255:0] req_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [CHAINS-1:0] scan_out;

  rmap dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .obj_start     (obj_start),
    .obj_bx        (obj_bx),
    .obj_valid     (obj_valid),
    .obj_data      (obj_data),
    .req_valid     (req_valid),
    .req_first     (req_first),
    .req_bx        (req_bx),
    .req_data      (req_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_id       (ring_id),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // random numbers of our own, so every simulator draws the same
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 10000) / 10000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int ones(logic [LANES-1:0] value);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += int'(value[lane]);
    return count;
  endfunction

  // edge counts, read after the edge
  longint core_edge = 0;
  longint ring_edge = 0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  // ---------------------------------------------------------------------------
  // Request scoreboard

  // what the bench knows of RUN
  int run_value = 0;
  bit run_changing = 1'b0;
  int run_target = 0;
  int change_window = 0;

  // core reset as the interface times it
  bit core_rst_sampled = 1'b0;
  longint core_normal_from = NEVER;
  longint core_fall_edge = -1;
  bit request_check_on = 1'b0;

  // expected beats by the edge that launches them
  bit expect_first [longint];
  logic [11:0] expect_bx [longint];
  logic [255:0] expect_data [longint];
  bit expect_either [longint];
  int expect_crossing [longint];

  // crossings whose RUN value may be the old or the new one
  int either_choice [int];
  bit either_new_is_model [int];
  int either_window [int];
  bit window_new_seen [int];

  longint crossing_serial = 0;

  // which crossing of its case each serial number sent, for messages
  int crossing_label = 0;
  int serial_label [int];

  // sustained window
  bit window_open = 1'b0;
  longint window_first_edge [int];
  int window_objects [int];
  int window_requests = 0;
  longint window_objects_sum = 0;
  longint window_first_request = -1;
  longint window_last_request = -1;
  int window_last_objects = 0;
  int latency_max = 0;
  int latency_min = 1000;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  function automatic void purge_requests(longint from_edge);
    longint keys [$];
    foreach (expect_first[edge_number])
      if (edge_number >= from_edge)
        keys.push_back(edge_number);
    foreach (keys[index]) begin
      expect_first.delete(keys[index]);
      expect_bx.delete(keys[index]);
      expect_data.delete(keys[index]);
      expect_either.delete(keys[index]);
      expect_crossing.delete(keys[index]);
    end
  endfunction

  // A crossing is registered when its first beat is driven. It gets a request
  // only if the core works normally at that edge; a reset that comes later
  // removes what it ends.
  function automatic void register_crossing(longint first_edge, logic [11:0] bx, logic [511:0] mask,
                                            logic [LANES-1:0] valid0, logic [LANES-1:0] valid1);
    int serial;
    logic [511:0] expected;
    serial = int'(crossing_serial);
    crossing_serial++;
    serial_label[serial] = crossing_label;
    if (!core_rst_n || core_normal_from > first_edge)
      return;
    expected = run_value != 0 ? mask : '0;
    for (int beat = 0; beat < 2; beat++) begin
      longint edge_number = first_edge + 7 + beat;
      expect_first[edge_number] = beat == 0;
      expect_bx[edge_number] = bx;
      expect_data[edge_number] = beat == 0 ? mask[255:0] : mask[511:256];
      expect_either[edge_number] = run_changing;
      expect_crossing[edge_number] = serial;
      if (!run_changing)
        expect_data[edge_number] = beat == 0 ? expected[255:0] : expected[511:256];
    end
    if (run_changing) begin
      either_choice[serial] = 0;
      either_new_is_model[serial] = run_target != 0;
      either_window[serial] = change_window;
    end
    if (window_open) begin
      window_first_edge[serial] = first_edge;
      window_objects[serial] = ones(valid0) + ones(valid1);
    end
  endfunction

  function automatic string layer_difference(logic [255:0] got, logic [255:0] want, bit first);
    string text = "";
    for (int layer = 0; layer < 4; layer++)
      if (got[64*layer +: 64] !== want[64*layer +: 64])
        text = {text, $sformatf(" layer %0d got %h want %h", first ? layer : layer + 4,
                                got[64*layer +: 64], want[64*layer +: 64])};
    return text;
  endfunction

  function automatic void check_either(longint edge_number, int serial, bit first);
    bit model_fits;
    bit zero_fits;
    int choice;
    model_fits = req_data === expect_data[edge_number];
    zero_fits = req_data === '0;
    if (!model_fits && !zero_fits) begin
      fail($sformatf("bx %0d (case crossing %0d) beat %0d during a RUN change is neither the request nor empty:%s",
                     expect_bx[edge_number], serial_label[serial], first ? 1 : 2,
                     layer_difference(req_data, expect_data[edge_number], first)));
      return;
    end
    if (model_fits && zero_fits)
      return;
    choice = model_fits ? 1 : 2;
    if (either_choice[serial] != 0 && either_choice[serial] != choice) begin
      fail($sformatf("bx %0d was processed half under one RUN value and half under the other",
                     expect_bx[edge_number]));
      return;
    end
    either_choice[serial] = choice;
    if ((choice == 1) == either_new_is_model[serial])
      window_new_seen[either_window[serial]] = 1'b1;
    else if (window_new_seen.exists(either_window[serial]) && window_new_seen[either_window[serial]])
      fail($sformatf("bx %0d took the old RUN value after a crossing before it took the new one",
                     expect_bx[edge_number]));
  endfunction

  function automatic void check_request(longint edge_number);
    if (!expect_first.exists(edge_number)) begin
      if (req_valid !== 1'b0)
        fail($sformatf("request beat at edge %0d (bx %0d, first %b) that no crossing asked for",
                       edge_number, req_bx, req_first));
      else if (req_data !== '0 || req_bx !== '0)
        fail($sformatf("req_data or req_bx not zero while req_valid is 0 at edge %0d", edge_number));
      return;
    end
    if (req_valid !== 1'b1) begin
      fail($sformatf("missing request beat %0d of bx %0d at edge %0d", expect_first[edge_number] ? 1 : 2,
                     expect_bx[edge_number], edge_number));
    end else begin
      if (req_first !== expect_first[edge_number])
        fail($sformatf("req_first is %b at edge %0d, bx %0d", req_first, edge_number, expect_bx[edge_number]));
      if (req_bx !== expect_bx[edge_number])
        fail($sformatf("req_bx is %0d, want %0d at edge %0d", req_bx, expect_bx[edge_number], edge_number));
      if (expect_either[edge_number])
        check_either(edge_number, expect_crossing[edge_number], expect_first[edge_number]);
      else if (req_data !== expect_data[edge_number])
        fail($sformatf("request of bx %0d (case crossing %0d) beat %0d differs from the model:%s",
                       expect_bx[edge_number], serial_label[expect_crossing[edge_number]],
                       expect_first[edge_number] ? 1 : 2,
                       layer_difference(req_data, expect_data[edge_number], expect_first[edge_number])));
      window_count(edge_number, expect_crossing[edge_number], expect_first[edge_number]);
    end
    expect_first.delete(edge_number);
    expect_bx.delete(edge_number);
    expect_data.delete(edge_number);
    expect_either.delete(edge_number);
    expect_crossing.delete(edge_number);
  endfunction

  function automatic void window_count(longint edge_number, int serial, bit first);
    int latency;
    if (!window_first_edge.exists(serial))
      return;
    if (first) begin
      if (window_first_request < 0) begin
        window_first_request = edge_number;
        window_start_ns = $realtime;
      end else
        window_objects_sum += window_last_objects;
      window_last_request = edge_number;
      window_last_objects = window_objects[serial];
      window_requests++;
    end else begin
      latency = int'(edge_number - window_first_edge[serial]);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      window_end_ns = $realtime;
    end
  endfunction

  task automatic core_sample();
    longint edge_number = core_edge;
    if (!core_rst_n) begin
      if (core_rst_sampled) begin
        // in reset from the third edge after the fall
        core_fall_edge = edge_number;
        purge_requests(edge_number + 2);
        run_value = 0;
        run_changing = 1'b0;
      end
      core_normal_from = NEVER;
    end else if (!core_rst_sampled) begin
      core_normal_from = edge_number + 3;
    end
    core_rst_sampled = core_rst_n;
    if (request_check_on)
      check_request(edge_number);
  endtask

  always @(posedge core_clk) begin
    #1;
    core_sample();
  end

  // ---------------------------------------------------------------------------
  // Hub driver

  // The hub process drives every falling edge: what a task has put up for
  // the cycle, or an idle cycle with random data.
  bit hub_pending = 1'b0;
  logic next_start = 1'b0;
  logic [11:0] next_bx = '0;
  logic [LANES-1:0] next_valid = '0;
  logic [32*LANES-1:0] next_data = '0;
  bit next_first = 1'b0;
  logic [511:0] next_mask = '0;
  logic [LANES-1:0] next_valid1 = '0;
  event hub_taken;

  always @(negedge core_clk) begin
    if (hub_pending) begin
      obj_start = next_start;
      obj_bx = next_bx;
      obj_valid = next_valid;
      obj_data = next_data;
      if (next_first)
        register_crossing(core_edge + 1, next_bx, next_mask, next_valid, next_valid1);
      hub_pending = 1'b0;
      ->hub_taken;
    end else begin
      obj_start = 1'b0;
      obj_bx = 12'(random32());
      obj_valid = LANES'(random32());
      for (int lane = 0; lane < LANES; lane++)
        obj_data[32*lane +: 32] = random32();
    end
  end

  task automatic hub_cycle(logic start, logic [11:0] bx, logic [LANES-1:0] valid, logic [32*LANES-1:0] data,
                           bit first = 1'b0, logic [511:0] mask = '0, logic [LANES-1:0] valid1 = '0);
    if (hub_pending)
      fail("two processes drive the hub ports in one cycle");
    next_start = start;
    next_bx = bx;
    next_valid = valid;
    next_data = data;
    next_first = first;
    next_mask = mask;
    next_valid1 = valid1;
    hub_pending = 1'b1;
    @(hub_taken);
  endtask

  task automatic hub_idle(int cycles = 1);
    logic [32*LANES-1:0] junk;
    repeat (cycles) begin
      for (int lane = 0; lane < LANES; lane++)
        junk[32*lane +: 32] = random32();
      hub_cycle(1'b0, 12'(random32()), LANES'(random32()), junk);
    end
  endtask

  // obj_start and obj_bx are not read in the second beat
  task automatic hub_crossing(logic [11:0] bx, logic [LANES-1:0] valid0, logic [LANES-1:0] valid1,
                              logic [32*LANES-1:0] data0, logic [32*LANES-1:0] data1, logic [511:0] mask);
    hub_cycle(1'b1, bx, valid0, data0, 1'b1, mask, valid1);
    hub_cycle(random_below(4) == 0, 12'(random32()), valid1, data1);
  endtask

  // ---------------------------------------------------------------------------
  // Ring driver

  logic [7:0] tx_byte [MAX_FRAMES][FRAME_LIMIT];
  int tx_length [MAX_FRAMES];
  longint tx_not_before [MAX_FRAMES];
  bit tx_spaced [MAX_FRAMES];
  bit tx_own [MAX_FRAMES];
  longint tx_start [MAX_FRAMES];
  int tx_queue [$];
  int frames_posted = 0;
  int tx_current = -1;
  int tx_position = 0;
  int tx_idle = 1;
  longint own_last_start = -1000;
  int ring_tag = -1;
  int ring_tag_index = 0;

  task automatic ring_drive();
    int frame;
    if (tx_current < 0 && tx_queue.size() > 0 && tx_idle >= 1) begin
      frame = tx_queue[0];
      if (ring_edge + 1 >= tx_not_before[frame] &&
          (!tx_spaced[frame] || ring_edge + 1 >= own_last_start + SPACING + tx_not_before[frame])) begin
        void'(tx_queue.pop_front());
        tx_start[frame] = ring_edge + 1;
        if (tx_own[frame])
          own_last_start = ring_edge + 1;
        tx_current = frame;
        tx_position = 0;
      end
    end
    if (tx_current >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = tx_byte[tx_current][tx_position];
      ring_tag = tx_current;
      ring_tag_index = tx_position;
      tx_position++;
      if (tx_position == tx_length[tx_current])
        tx_current = -1;
      tx_idle = 0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random32());
      ring_tag = -1;
      tx_idle++;
    end
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      ring_drive();
    end
  end

  // spaced frames wait SPACING ring cycles plus not_before after the last own frame,
  // the others start at ring edge not_before
  function automatic int ring_post(logic [7:0] command, logic [7:0] register, logic [31:0] data,
                                   int length = 8, bit spaced = 1'b1, longint not_before = 0,
                                   logic [7:0] chip = 8'hff);
    int frame = frames_posted;
    frames_posted++;
    if (frame >= MAX_FRAMES) begin
      fail("too many ring frames in one run");
      return 0;
    end
    tx_byte[frame][0] = chip == 8'hff ? {2'b00, ring_id} : chip;
    tx_byte[frame][1] = command;
    tx_byte[frame][2] = register;
    for (int index = 0; index < 4; index++)
      tx_byte[frame][3 + index] = data[8*index +: 8];
    for (int index = 7; index < FRAME_LIMIT; index++)
      tx_byte[frame][index] = 8'(random32());
    tx_length[frame] = length;
    tx_spaced[frame] = spaced;
    tx_not_before[frame] = not_before;
    tx_own[frame] = tx_byte[frame][0] == {2'b00, ring_id};
    tx_start[frame] = -1;
    rx_done[frame] = 1'b0;
    rx_outcome[frame] = NO_STATUS;
    for (int index = 0; index < FRAME_LIMIT; index++)
      rx_seen[frame][index] = 1'b0;
    tx_queue.push_back(frame);
    return frame;
  endfunction

  // frames to other chips, and to this one's address with bits [7:6] set,
  // each shaped as a write of RUN = 1
  bit other_traffic_on = 1'b0;

  task automatic post_other();
    logic [7:0] chip;
    int length;
    int frame;
    do
      chip = {2'b00, 6'(random_below(64))};
    while (chip[5:0] == ring_id);
    if (random_below(4) == 0)
      chip = {2'(1 + random_below(3)), ring_id};
    length = random_below(3) == 0 ? 1 + random_below(FRAME_LIMIT) : 8;
    frame = ring_post(8'h80, CONTROL, 32'h0000_0001, length, 1'b0, 0, chip);
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      if (other_traffic_on && tx_queue.size() == 0 && tx_current < 0 && random_below(24) == 0)
        post_other();
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitor

  logic in_valid_history [HISTORY];
  int in_frame_history [HISTORY];
  int in_index_history [HISTORY];
  bit in_forward_history [HISTORY];
  logic [7:0] rx_byte [MAX_FRAMES][FRAME_LIMIT];
  bit rx_seen [MAX_FRAMES][FRAME_LIMIT];
  bit rx_done [MAX_FRAMES];
  logic [2:0] rx_outcome [MAX_FRAMES];
  logic [31:0] rx_data [MAX_FRAMES];
  logic [3:0] rx_data_seen [MAX_FRAMES];

  bit ring_reset_active = 1'b0;
  bit ring_seek_idle = 1'b0;
  longint ring_last_reset_edge = -1000;
  longint ring_fall_edge = 1;
  longint ring_rise_edge = -1000;
  bit ring_check_on = 1'b0;
  bit ring_previous_valid = 1'b0;

  function automatic void finish_frame(int frame);
    bit own;
    bit is_read;
    bit status_out;
    logic [2:0] outcome;
    logic [7:0] sent;
    logic [7:0] seen;
    own = tx_own[frame];
    is_read = !tx_byte[frame][1][7];
    status_out = own && tx_length[frame] >= 8 && rx_seen[frame][7];
    outcome = status_out ? rx_byte[frame][7][2:0] : NO_STATUS;
    rx_data[frame] = '0;
    rx_data_seen[frame] = '0;
    for (int index = 0; index < tx_length[frame] && index < FRAME_LIMIT; index++) begin
      if (!rx_seen[frame][index])
        continue;
      sent = tx_byte[frame][index];
      seen = rx_byte[frame][index];
      if (index >= 3 && index <= 6) begin
        rx_data[frame][8*(index-3) +: 8] = seen;
        rx_data_seen[frame][index-3] = 1'b1;
      end
      if (own && index == 7 && index < tx_length[frame]) begin
        if (seen[7:3] !== sent[7:3])
          fail($sformatf("status byte bits [7:3] of frame %0d changed from %h to %h", frame, sent, seen));
        if (seen[2:0] !== DONE && seen[2:0] !== REFUSED && seen[2:0] !== LATE)
          fail($sformatf("status byte of frame %0d carries outcome %b", frame, seen[2:0]));
      end else if (own && index >= 3 && index <= 6 && is_read && (!status_out || outcome == DONE)) begin
        // read data of a read that is done
      end else if (seen !== sent) begin
        fail($sformatf("byte %0d of frame %0d (chip %h) changed from %h to %h on the way", index, frame,
                       tx_byte[frame][0], sent, seen));
      end
    end
    rx_outcome[frame] = outcome;
    rx_done[frame] = 1'b1;
  endfunction

  task automatic ring_sample();
    longint edge_number = ring_edge;
    int slot = int'(edge_number % HISTORY);
    int past;
    bit expected;
    int frame;

    // the bridge's reset as the specification times it, in reset from the
    // third edge after the fall and working again from the fourth after the rise
    if (edge_number >= ring_fall_edge + 2 && (!ring_rst_n || edge_number < ring_rise_edge + 3)) begin
      ring_reset_active = 1'b1;
      ring_check_on = 1'b1;
    end else if (ring_reset_active) begin
      ring_reset_active = 1'b0;
      ring_seek_idle = 1'b1;
    end
    if (ring_reset_active)
      ring_last_reset_edge = edge_number;

    // input side
    in_valid_history[slot] = ring_in_valid;
    in_frame_history[slot] = ring_in_valid ? ring_tag : -1;
    in_index_history[slot] = ring_tag_index;
    in_forward_history[slot] = 1'b0;
    if (!ring_reset_active) begin
      if (ring_seek_idle) begin
        if (!ring_in_valid)
          ring_seek_idle = 1'b0;
      end else begin
        in_forward_history[slot] = 1'b1;
      end
    end

    // output side: the byte sampled FORWARD edges ago
    if (edge_number < FORWARD + 1)
      return;
    past = int'((edge_number - (FORWARD - 1)) % HISTORY);
    expected = in_valid_history[past] && in_forward_history[past] &&
               ring_last_reset_edge < edge_number - (FORWARD - 1);
    frame = in_frame_history[past];
    if (ring_check_on) begin
      if (expected && ring_out_valid !== 1'b1)
        fail($sformatf("byte %0d of frame %0d was not forwarded", in_index_history[past], frame));
      else if (!expected && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid at ring edge %0d with nothing to forward", edge_number));
    end
    if (expected && frame >= 0 && ring_out_valid === 1'b1 && in_index_history[past] < FRAME_LIMIT) begin
      rx_byte[frame][in_index_history[past]] = ring_out_data;
      rx_seen[frame][in_index_history[past]] = 1'b1;
    end

    // a frame is judged once its last byte has had its turn
    if (!in_valid_history[past]) begin
      frame = in_frame_history[int'((edge_number - FORWARD) % HISTORY)];
      if (frame >= 0 && in_valid_history[int'((edge_number - FORWARD) % HISTORY)] && !rx_done[frame])
        finish_frame(frame);
    end
  endtask

  always @(posedge ring_clk) begin
    #1;
    ring_sample();
  end

  // First ring edge after the last fall and rise of ring_rst_n. The reset is
  // low from time zero, and a pulse between two edges counts as well.
  always @(negedge ring_rst_n)
    ring_fall_edge = ring_edge + 1;

  always @(posedge ring_rst_n)
    ring_rise_edge = ring_edge + 1;

  // ---------------------------------------------------------------------------
  // Ring accesses

  function automatic logic [7:0] write_command();
    return 8'h80 | 8'(random_below(128));
  endfunction

  task automatic ring_wait(int frame);
    int guard = 0;
    while (!rx_done[frame]) begin
      @(posedge ring_clk);
      #2;
      guard++;
      if (guard > 2000) begin
        fail($sformatf("frame %0d never left the chip", frame));
        rx_done[frame] = 1'b1;
        rx_outcome[frame] = NO_STATUS;
      end
    end
  endtask

  function automatic string outcome_name(logic [2:0] outcome);
    case (outcome)
      DONE: return "done";
      REFUSED: return "refused";
      LATE: return "late";
      NO_STATUS: return "no status byte";
      default: return $sformatf("%b", outcome);
    endcase
  endfunction

  // CONTROL writes move the bench's RUN from the frame's start until it is done
  task automatic ring_write(logic [7:0] register, logic [31:0] data, logic [2:0] want = DONE,
                            output logic [2:0] outcome);
    int frame;
    bit change;
    frame = ring_post(write_command(), register, data);
    change = register == CONTROL && int'(data[0]) != run_value;
    if (change) begin
      while (tx_start[frame] < 0)
        @(posedge ring_clk);
      run_changing = 1'b1;
      run_target = int'(data[0]);
      change_window++;
    end
    ring_wait(frame);
    outcome = rx_outcome[frame];
    if (register == CONTROL) begin
      run_changing = 1'b0;
      if (outcome == DONE)
        run_value = int'(data[0]);
    end
    if (want != NO_STATUS && outcome != want)
      fail($sformatf("write of register %h with %h is %s, want %s", register, data, outcome_name(outcome),
                     outcome_name(want)));
  endtask

  task automatic write_register(logic [7:0] register, logic [31:0] data);
    logic [2:0] outcome;
    ring_write(register, data, DONE, outcome);
  endtask

  task automatic ring_read(logic [7:0] register, int lane, logic [7:0] noise, output logic [2:0] outcome,
                           output logic [31:0] data);
    int frame;
    frame = ring_post({1'b0, noise[3:0], 3'(lane)}, register, random32());
    ring_wait(frame);
    outcome = rx_outcome[frame];
    data = rx_data[frame];
  endtask

  task automatic check_read(logic [7:0] register, int lane, logic [31:0] want, string what = "");
    logic [2:0] outcome;
    logic [31:0] data;
    ring_read(register, lane, 8'(random_below(16)), outcome, data);
    if (outcome != DONE)
      fail($sformatf("read of register %h lane %0d %s is %s", register, lane, what, outcome_name(outcome)));
    else if (data !== want)
      fail($sformatf("read of register %h lane %0d %s gives %h, want %h", register, lane, what, data, want));
  endtask

  task automatic read_value(logic [7:0] register, int lane, output logic [31:0] data);
    logic [2:0] outcome;
    ring_read(register, lane, 8'h00, outcome, data);
    if (outcome != DONE)
      fail($sformatf("read of register %h lane %0d is %s", register, lane, outcome_name(outcome)));
  endtask

  task automatic ring_quiet();
    int guard = 0;
    while ((tx_queue.size() > 0 || tx_current >= 0) && guard < 4000) begin
      @(posedge ring_clk);
      guard++;
    end
    repeat (FORWARD + 4)
      @(posedge ring_clk);
  endtask

  // return at the falling edge after rising edge number target
  task automatic ring_until(longint target);
    do
      @(negedge ring_clk);
    while (ring_edge < target);
  endtask

  task automatic core_until(longint target);
    do
      @(negedge core_clk);
    while (core_edge < target);
  endtask

  task automatic requests_quiet();
    int guard = 0;
    while (expect_first.size() > 0 && guard < 100) begin
      @(posedge core_clk);
      guard++;
    end
    #2;
    if (expect_first.size() > 0)
      fail($sformatf("%0d request beats never came", expect_first.size()));
  endtask

  // ---------------------------------------------------------------------------
  // Cases written by the model

  logic [31:0] stream [STREAM_WORDS];

  task automatic load_case(string name);
    string path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < STREAM_WORDS; index++)
      stream[index] = '0;
    $readmemh(path, stream);
    if (stream[0] !== 32'h524d_4150)
      fail({"case file ", path, " is missing or not a case"});
  endtask

  // crossings kept for the directed runs
  logic [11:0] crossing_bx [MAX_CROSSINGS];
  logic [LANES-1:0] crossing_valid0 [MAX_CROSSINGS];
  logic [LANES-1:0] crossing_valid1 [MAX_CROSSINGS];
  logic [32*LANES-1:0] crossing_data0 [MAX_CROSSINGS];
  logic [32*LANES-1:0] crossing_data1 [MAX_CROSSINGS];
  logic [511:0] crossing_mask [MAX_CROSSINGS];
  int crossing_gap [MAX_CROSSINGS];
  int crossings_loaded = 0;

  function automatic int take_crossing(int position, int slot);
    logic [31:0] header = stream[position];
    crossing_bx[slot] = header[11:0];
    crossing_valid0[slot] = header[12 +: LANES];
    crossing_valid1[slot] = header[16 +: LANES];
    crossing_gap[slot] = int'(stream[position + 1]);
    for (int lane = 0; lane < LANES; lane++) begin
      crossing_data0[slot][32*lane +: 32] = stream[position + 2 + lane];
      crossing_data1[slot][32*lane +: 32] = stream[position + 2 + LANES + lane];
    end
    for (int word = 0; word < 16; word++)
      crossing_mask[slot][32*word +: 32] = stream[position + 2 + 2 * LANES + word];
    return position + 2 + 2 * LANES + 16;
  endfunction

  task automatic send_crossing(int slot, int gap, logic [11:0] bx);
    hub_idle(gap);
    crossing_label = slot;
    hub_crossing(bx, crossing_valid0[slot], crossing_valid1[slot], crossing_data0[slot], crossing_data1[slot],
                 crossing_mask[slot]);
  endtask

  task automatic load_crossings(string name);
    int position = 1;
    load_case(name);
    crossings_loaded = 0;
    while (stream[position][31:24] == 8'h03 && crossings_loaded < MAX_CROSSINGS) begin
      position = take_crossing(position, crossings_loaded);
      crossings_loaded++;
    end
    if (crossings_loaded == 0)
      fail({"no crossings in case ", name});
  endtask

  task automatic play_case(string name);
    int position = 1;
    logic [31:0] header;
    logic [2:0] outcome;
    logic [31:0] data;
    bit running = 1'b1;
    int crossings_played = 0;
    load_case(name);
    while (running && errors < 40) begin
      header = stream[position];
      case (header[31:24])
        8'h01: begin
          ring_write(header[15:8], stream[position + 1], header[2:0], outcome);
          position += 2;
        end
        8'h02: begin
          ring_read(header[15:8], int'(header[18:16]), {1'b0, header[22:16]} >> 3, outcome, data);
          if (outcome != header[2:0])
            fail($sformatf("read of register %h lane %0d is %s, want %s", header[15:8], header[18:16],
                           outcome_name(outcome), outcome_name(header[2:0])));
          else if (outcome == DONE && data !== stream[position + 1])
            fail($sformatf("read of register %h lane %0d gives %h, the model %h", header[15:8],
                           header[18:16], data, stream[position + 1]));
          position += 2;
        end
        8'h03: begin
          position = take_crossing(position, 0);
          hub_idle(crossing_gap[0]);
          crossing_label = crossings_played;
          crossings_played++;
          hub_crossing(crossing_bx[0], crossing_valid0[0], crossing_valid1[0], crossing_data0[0],
                       crossing_data1[0], crossing_mask[0]);
        end
        8'h04: begin
          hub_idle(int'(header[23:0]));
          position += 1;
        end
        8'h05: begin
          window_open = header[0];
          position += 1;
        end
        8'h0f: running = 1'b0;
        default: begin
          fail($sformatf("case %s has an unknown record %h at word %0d", name, header, position));
          running = 1'b0;
        end
      endcase
    end
    if (!traffic_on) begin
      hub_idle(12);
      requests_quiet();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Background traffic for the directed runs

  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_max_gap = 2;
  logic [11:0] traffic_bx = '0;

  initial begin
    forever begin
      if (traffic_on && crossings_loaded > 0) begin
        traffic_busy = 1'b1;
        send_crossing(int'(random_below(crossings_loaded)), random_below(2) == 0 ? 0 :
                      int'(random_below(traffic_max_gap + 1)), traffic_bx);
        traffic_bx++;
      end else begin
        traffic_busy = 1'b0;
        @(negedge core_clk);
      end
    end
  end

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (traffic_busy)
      @(negedge core_clk);
    hub_idle(12);
    requests_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  longint core_fall_ring_edge = 0;
  longint core_rise_ring_edge = 0;
  longint core_fall_core_edge = 0;
  longint core_rise_core_edge = 0;

  // Resets change between a falling edge and the next rising one, so the
  // first rising edge after a change is never in doubt.
  task automatic core_reset_fall();
    @(negedge core_clk);
    #(random_real(0.5, 4.0));
    core_rst_n = 1'b0;
    core_fall_ring_edge = ring_edge + 1;
    core_fall_core_edge = core_edge + 1;
  endtask

  task automatic core_reset_rise();
    @(negedge core_clk);
    #(random_real(0.5, 4.0));
    core_rst_n = 1'b1;
    core_rise_ring_edge = ring_edge + 1;
    core_rise_core_edge = core_edge + 1;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_fall();
    repeat (low_cycles)
      @(negedge core_clk);
    core_reset_rise();
  endtask

  task automatic ring_reset_fall();
    @(negedge ring_clk);
    #(random_real(1.0, 20.0));
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_rise();
    @(negedge ring_clk);
    #(random_real(1.0, 20.0));
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int low_cycles);
    ring_reset_fall();
    repeat (low_cycles)
      @(negedge ring_clk);
    ring_reset_rise();
  endtask

  // the bridge waits for an idle input cycle after its reset
  task automatic ring_ready();
    int guard = 0;
    @(posedge ring_clk);
    #2;
    while ((ring_reset_active || ring_seek_idle) && guard < 1000) begin
      @(posedge ring_clk);
      #2;
      guard++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic setup_traffic();
    play_case("traffic_tables");
    play_case("traffic_config");
    load_crossings("traffic_objects");
  endtask

  task automatic read_status(output logic [31:0] value);
    read_value(STATUS, int'(random_below(8)), value);
  endtask

  task automatic clear_status();
    logic [31:0] value;
    read_status(value);
  endtask

  task automatic run_workload();
    longint span;
    play_case("workload");
    if (window_requests < 2) begin
      fail("the sustained window returned fewer than two requests");
      return;
    end
    span = window_last_request - window_first_request;
    $display("FIGURE cycles_per_request %0.3f", real'(span) / real'(window_requests - 1));
    $display("FIGURE objects_per_cycle %0.3f", real'(window_objects_sum) / real'(span));
    $display("FIGURE slots %0d", LANES);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE requests %0d", window_requests);
    $display("FIGURE traffic_start_ns %0.1f", window_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", window_end_ns);
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  // the first ring edge at which a placed frame can start after the ones before it
  function automatic longint free_slot();
    return ring_edge + 40;
  endfunction

  function automatic bit placed(int frame, longint start);
    if (tx_start[frame] != start)
      fail($sformatf("frame %0d started at ring edge %0d, not at %0d", frame, tx_start[frame], start));
    return tx_start[frame] == start;
  endfunction

  // sets STATUS.REFUSED with a frame 10 cycles after an accepted one
  task automatic provoke_refusal();
    int first;
    int second;
    longint start;
    ring_quiet();
    start = free_slot();
    first = ring_post(8'h00, CONTROL, random32(), 8, 1'b0, start);
    second = ring_post(write_command(), ETA_BASE, 32'h1, 8, 1'b0, start + 10);
    ring_wait(first);
    ring_wait(second);
    if (placed(second, start + 10) && rx_outcome[second] != REFUSED)
      fail($sformatf("frame 10 cycles after the last is %s, want refused", outcome_name(rx_outcome[second])));
  endtask

  // Frames closer than the spacing, short and long frames, sticky bits set
  // while the ring is idle and in the cycle of a status read's clear.
  task automatic run_ring_errors();
    int first;
    int second;
    int third;
    logic [31:0] value;
    longint start;

    check_read(STATUS, 0, 0, "after reset");

    // spacing: refused at +9, taken at +32 although a refused frame came between
    ring_quiet();
    start = free_slot();
    first = ring_post(8'h00, CONTROL, random32(), 8, 1'b0, start);
    second = ring_post(write_command(), ETA_BASE, 32'h22, 8, 1'b0, start + 9);
    third = ring_post(write_command(), ETA_BASE, 32'h33, 8, 1'b0, start + SPACING);
    ring_wait(first);
    ring_wait(second);
    ring_wait(third);
    if (placed(second, start + 9) && rx_outcome[second] != REFUSED)
      fail($sformatf("frame 9 cycles after the last is %s, want refused", outcome_name(rx_outcome[second])));
    if (placed(third, start + SPACING) && rx_outcome[third] != DONE)
      fail($sformatf("frame 32 cycles after the last accepted is %s", outcome_name(rx_outcome[third])));
    check_read(ETA_BASE, 0, 32'h33, "after the spacing check");
    check_read(STATUS, 1, REFUSED_BIT, "after a refusal for spacing");
    check_read(STATUS, 2, 0, "after it was read");

    // spacing: refused at +31
    ring_quiet();
    start = free_slot();
    first = ring_post(8'h02, CONTROL, random32(), 8, 1'b0, start);
    second = ring_post(write_command(), ETA_BASE, 32'h44, 8, 1'b0, start + SPACING - 1);
    ring_wait(first);
    ring_wait(second);
    if (placed(second, start + SPACING - 1) && rx_outcome[second] != REFUSED)
      fail($sformatf("frame 31 cycles after the last is %s, want refused", outcome_name(rx_outcome[second])));
    check_read(ETA_BASE, 0, 32'h33, "after a refused write");

    // an event while the ring is idle is kept
    hub_idle(2000);
    check_read(STATUS, 3, REFUSED_BIT, "after a refusal and a quiet ring");

    // short frames: a write is not performed, a read fills the bytes that exist
    first = ring_post(write_command(), ETA_BASE, 32'h55, 5);
    ring_wait(first);
    if (rx_outcome[first] != NO_STATUS)
      fail("a five-byte frame left with a status byte");
    hub_idle(2000);
    check_read(STATUS, 0, FRAMING, "after a short write and a quiet ring");
    check_read(ETA_BASE, 0, 32'h33, "after a short write");
    first = ring_post(8'h00, ETA_BASE, 32'hdead_beef, 5);
    ring_wait(first);
    if (rx_data_seen[first] != 4'b0011 || rx_data[first][15:0] !== 16'h0033)
      fail($sformatf("a five-byte read carried %h in data bytes %b", rx_data[first], rx_data_seen[first]));
    write_register(TABLE_ADDR, 32'h0000_0040);
    first = ring_post(8'h00, TABLE_DATA, 32'h0, 3);
    ring_wait(first);
    check_read(TABLE_ADDR, 0, 32'h0000_0041, "after a three-byte table read");
    for (int length = 1; length <= 2; length++) begin
      first = ring_post(write_command(), ETA_BASE, 32'h66, length);
      ring_wait(first);
    end
    check_read(STATUS, 0, FRAMING, "after short frames");
    check_read(STATUS, 0, 0, "after it was read");
    check_read(ETA_BASE, 0, 32'h33, "after short writes");

    // long frames: the access stands and the bytes after the eighth pass,
    // also where they look like the start of a frame to this chip
    first = ring_post(write_command(), ETA_BASE, 32'h88, FRAME_LIMIT);
    for (int index = 16; index < FRAME_LIMIT; index++)
      tx_byte[first][index] = index == 16 ? {2'b00, ring_id} : index == 17 ? 8'h80 : 8'h00;
    ring_wait(first);
    if (rx_outcome[first] != DONE)
      fail($sformatf("a %0d-byte write is %s", FRAME_LIMIT, outcome_name(rx_outcome[first])));
    check_read(ETA_BASE, 0, 32'h88, "after a long write");
    check_read(CONTROL, 0, ALL_LANES << 8, "after a long write with a frame start in its tail");
    first = ring_post(write_command(), ETA_BASE, 32'h77, 10);
    ring_wait(first);
    if (rx_outcome[first] != DONE)
      fail($sformatf("a ten-byte write is %s", outcome_name(rx_outcome[first])));
    check_read(ETA_BASE, 0, 32'h77, "after a ten-byte write");
    first = ring_post(8'h01, ETA_BASE, random32(), 12);
    ring_wait(first);
    if (rx_outcome[first] != DONE || rx_data[first] !== 32'h77)
      fail($sformatf("a twelve-byte read is %s with %h", outcome_name(rx_outcome[first]), rx_data[first]));
    check_read(STATUS, 0, FRAMING, "after long frames");
    check_read(STATUS, 0, 0, "after it was read");

    // a status read cut short returns the bits and clears nothing
    provoke_refusal();
    first = ring_post(8'h00, STATUS, 32'hffff_ffff, 5);
    ring_wait(first);
    if (rx_data[first][15:0] !== 16'h0002)
      fail($sformatf("a short status read carried %h", rx_data[first][15:0]));
    check_read(STATUS, 0, REFUSED_BIT | FRAMING, "after a short status read");

    // an event near the clearing of a status read: a refusal for spacing, or
    // a two-byte frame, from 9 to 24 cycles after the read's first byte
    for (int offset = 0; offset < 16; offset++) begin
      provoke_refusal();
      ring_quiet();
      start = free_slot();
      first = ring_post(8'h00, STATUS, random32(), 8, 1'b0, start);
      second = ring_post(write_command(), ETA_BASE, 32'h2, offset % 2 == 0 ? 8 : 2, 1'b0, start + 9 + offset);
      ring_wait(first);
      ring_wait(second);
      void'(placed(second, start + 9 + offset));
      if (rx_outcome[first] != DONE || rx_data[first] !== REFUSED_BIT)
        fail($sformatf("status read before an event is %s with %h", outcome_name(rx_outcome[first]),
                       rx_data[first]));
      read_status(value);
      if (offset % 2 == 0 && value !== REFUSED_BIT)
        fail($sformatf("status after a refusal %0d cycles after its read is %h, want %h", 9 + offset, value,
                       REFUSED_BIT));
      // a two-byte frame that is also too close may or may not count as refused
      if (offset % 2 == 1 && value !== FRAMING && value !== (FRAMING | REFUSED_BIT))
        fail($sformatf("status after a short frame %0d cycles after its read is %h, want FRAMING", 9 + offset,
                       value));
      clear_status();
    end
    status_read_short_then_write();
    check_read(STATUS, 0, 0, "at the end");
  endtask

  // Core resets in mid-traffic, in each phase of a ring write, just before a
  // frame's send point and in the cycle of a table write.
  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] lane_value [LANES];
    logic [2:0] outcome;
    logic [31:0] written;
    logic [31:0] cleared;
    int frame;
    int offset;
    longint start;
    longint last_first;
    longint fall_edge;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int low_cycles;
    int count;
    bit ended_before;
    bit came_after;
    bit refused_sure;
    longint send_edge;
    longint reset_edge;
    string access_name;

    setup_traffic();

    // mid-traffic, cutting one crossing's request between its two beats or
    // before the first
    for (int trial = 0; trial < 4; trial++) begin
      count = 20 + int'(random_below(20));
      for (int index = 0; index < count; index++)
        send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
      // the last first beat was sampled at this edge, so its request beats come at +7 and +8
      last_first = core_edge;
      fall_edge = last_first + 5 + trial % 2;
      fork
        begin
          core_until(fall_edge - 2);
          core_reset_fall();
        end
        for (int index = 0; index < 6; index++)
          send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
      join
      if (core_fall_core_edge != fall_edge)
        fail($sformatf("core reset fell before edge %0d, not %0d", core_fall_core_edge, fall_edge));
      low_cycles = 4 + int'(random_below(12));
      for (int index = 0; index < low_cycles; index++)
        send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
      core_reset_rise();
      // the crossing at the second edge after the rise is not taken, the one
      // at the fourth is the first that gets a request
      if (trial % 2 == 0)
        send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
      else
        hub_idle(2);
      for (int index = 0; index < 10; index++)
        send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
      hub_idle(12);
      requests_quiet();
      ring_quiet();
      check_read(CONTROL, 0, ALL_LANES << 8, "after a core reset");
      check_read(STATUS, 0, 0, "after a core reset");
      check_read(ETA_BASE, 0, 0, "after a core reset");
      check_read(BEAM_HALF, 3, 0, "after a core reset");
      check_read(TABLE_ADDR, 0, ALL_LANES << 16, "after a core reset");
      // the tables survive, so the configuration alone brings the requests back
      play_case("traffic_config");
      for (int index = 0; index < 24; index++)
        send_crossing(int'(random_below(crossings_loaded)), int'(random_below(2)), traffic_bx++);
      hub_idle(12);
      requests_quiet();
    end

    // a write of RUN = 1 with a core reset in each phase of its frame
    cleared = ALL_LANES << 8;
    written = 32'h0000_0501;
    write_register(CONTROL, cleared);
    for (int trial = 0; trial < 22; trial++) begin
      offset = -14 + 2 * trial;
      low_cycles = 5 + int'(random_below(36));
      ring_quiet();
      start = free_slot();
      frame = ring_post(write_command(), CONTROL, written, 8, 1'b0, start);
      fork
        begin
          ring_until(start + offset - 1);
          core_reset_pulse(low_cycles);
        end
        ring_wait(frame);
      join
      void'(placed(frame, start));
      outcome = rx_outcome[frame];
      // the bridge sees either edge of the core's reset within 4 ring cycles
      ended_before = core_rise_ring_edge + 6 <= start;
      came_after = core_fall_ring_edge >= start + 8 + FORWARD + 1;
      refused_sure = core_fall_ring_edge + 4 <= start && core_rise_ring_edge >= start + 8;
      repeat (SPACING + 10)
        @(posedge ring_clk);
      read_value(CONTROL, 0, value);
      if (ended_before && (outcome != DONE || value !== written))
        fail($sformatf("write after a core reset is %s and CONTROL is %h", outcome_name(outcome), value));
      if (refused_sure && outcome != REFUSED)
        fail($sformatf("write during a core reset is %s, want refused", outcome_name(outcome)));
      if (came_after && (outcome != DONE || value !== cleared))
        fail($sformatf("write before a core reset is %s and CONTROL is %h", outcome_name(outcome), value));
      if (outcome == NO_STATUS)
        fail("write near a core reset left without a status byte");
      if (!ended_before && outcome != DONE && value !== cleared)
        fail($sformatf("CONTROL is %h after a %s write cut by a core reset at ring offset %0d", value,
                       outcome_name(outcome), offset));
      if (!ended_before && outcome == DONE && value !== cleared && value !== written)
        fail($sformatf("CONTROL is %h after a write and a core reset at ring offset %0d", value, offset));
      $display("core reset at ring offset %0d for %0d cycles: write %s, CONTROL %h", offset, low_cycles,
               outcome_name(outcome), value);
      // nothing is replayed later, and a refusal during the reset sets no bit
      hub_idle(400);
      check_read(CONTROL, 0, value, "long after a core reset");
      check_read(STATUS, 0, 0, "after a write near a core reset");
      write_register(CONTROL, cleared);
    end

    // A core reset of five to seven core cycles, so that only the bridge's own
    // hold keeps the reset in view. A frame whose access is sent 4 to 6 ring
    // edges after the first edge that follows the fall must be refused, since
    // the bridge sees the reset within 4 ring cycles and holds it for 7.
    for (int trial = 0; trial < 6; trial++) begin
      ring_quiet();
      start = free_slot();
      if (trial % 2 == 1) begin
        frame = ring_post(8'(random_below(8)), CONTROL, random32(), 8, 1'b0, start);
        send_edge = start + 3;
        access_name = "read";
      end else begin
        frame = ring_post(write_command(), CONTROL, 32'h0000_0500, 8, 1'b0, start);
        send_edge = start + 8;
        access_name = "write";
      end
      reset_edge = send_edge - 4 - trial / 2;
      ring_until(reset_edge - 1);
      core_reset_pulse(4 + int'(random_below(3)));
      ring_wait(frame);
      if (core_fall_ring_edge != reset_edge)
        fail($sformatf("core reset fell before ring edge %0d, not %0d", core_fall_ring_edge, reset_edge));
      if (placed(frame, start) && rx_outcome[frame] != REFUSED)
        fail($sformatf("%s sent %0d ring edges after a short core reset fell is %s, want refused", access_name,
                       send_edge - reset_edge, outcome_name(rx_outcome[frame])));
      repeat (SPACING)
        @(posedge ring_clk);
      check_read(CONTROL, 0, ALL_LANES << 8, "after a frame refused in a short core reset");
      check_read(STATUS, 0, 0, "after a frame refused in a short core reset");
    end

    // a table write with a core reset in each core cycle around the write
    write_register(TABLE_ADDR, 32'h0000_0077 | (ALL_LANES << 16));
    old_word = 32'h0bad_0000;
    write_register(TABLE_DATA, old_word);
    for (int trial = 0; trial < 24; trial++) begin
      new_word = {8'(trial), 24'(random32())};
      write_register(TABLE_ADDR, 32'h0000_0077 | (ALL_LANES << 16));
      ring_quiet();
      start = free_slot();
      frame = ring_post(write_command(), TABLE_DATA, new_word, 8, 1'b0, start);
      fork
        begin
          ring_until(start + 8);
          repeat (trial)
            @(negedge core_clk);
          core_reset_pulse(4 + int'(random_below(8)));
        end
        ring_wait(frame);
      join
      outcome = rx_outcome[frame];
      repeat (SPACING)
        @(posedge ring_clk);
      check_read(STATUS, 0, 0, "after a table write near a core reset");
      for (int lane = 0; lane < LANES; lane++) begin
        write_register(TABLE_ADDR, 32'h0000_0077);
        read_value(TABLE_DATA, lane, lane_value[lane]);
      end
      for (int lane = 1; lane < LANES; lane++)
        if (lane_value[lane] !== lane_value[0])
          fail($sformatf("table word differs between lanes after a core reset in its write (trial %0d): %h %h",
                         trial, lane_value[0], lane_value[lane]));
      if (lane_value[0] !== old_word && lane_value[0] !== new_word)
        fail($sformatf("table word is %h after a core reset in its write, neither %h nor %h", lane_value[0],
                       old_word, new_word));
      else if (outcome == DONE && lane_value[0] !== new_word)
        fail($sformatf("table write left marked done but the word is %h", lane_value[0]));
      else if (outcome == REFUSED && lane_value[0] !== old_word)
        fail($sformatf("table write left marked refused but the word is %h", lane_value[0]));
      $display("core reset %0d cycles after the table write's last byte: %s, word %s", trial,
               outcome_name(outcome), lane_value[0] === new_word ? "new" : "old");
      old_word = lane_value[0];
    end

    // Core resets of one, two and three edges clear every register, the
    // table loader's TABLE_ADDR among them. A pulse between two core edges
    // gives one edge in reset, and one that spans one or two edges gives two
    // or three.
    for (int trial = 0; trial < 6; trial++) begin
      write_register(CONTROL, 32'h0000_0500);
      write_register(ETA_BASE, 32'h0000_0055);
      write_register(TABLE_ADDR, 32'h0005_01ab);
      ring_quiet();
      if (trial % 3 == 0) begin
        @(negedge core_clk);
        #(random_real(0.5, 1.5));
        core_rst_n = 1'b0;
        #(random_real(1.0, core_period / 2.0 - 2.0));
        core_rst_n = 1'b1;
      end else begin
        core_reset_pulse(trial % 3 - 1);
      end
      repeat (SPACING)
        @(posedge ring_clk);
      check_read(CONTROL, 0, ALL_LANES << 8, $sformatf("after a core reset of %0d edges", trial % 3 + 1));
      check_read(ETA_BASE, 0, 0, $sformatf("after a core reset of %0d edges", trial % 3 + 1));
      check_read(TABLE_ADDR, 0, ALL_LANES << 16, $sformatf("after a core reset of %0d edges", trial % 3 + 1));
    end
  endtask

  // Ring resets in mid-traffic, mid-frame, in each phase of a broadcast write
  // and between two core edges.
  task automatic run_ring_reset();
    int frame;
    int decoy;
    longint start;
    logic [31:0] lane_value [LANES];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] control_value;
    logic [31:0] eta_base_value;
    logic [31:0] word;
    logic [31:0] marker;

    setup_traffic();
    read_value(CONTROL, 0, control_value);
    read_value(ETA_BASE, 0, eta_base_value);
    traffic_max_gap = 3;
    traffic_on = 1'b1;

    // in mid-traffic, with other chips' frames passing
    other_traffic_on = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      repeat (20 + random_below(40))
        @(posedge ring_clk);
      ring_reset_pulse(4 + int'(random_below(8)));
      ring_ready();
      check_read(CONTROL, int'(random_below(8)), control_value, "after a ring reset");
    end
    other_traffic_on = 1'b0;

    // released in the middle of a frame whose payload from byte 5 on looks like
    // a write of CONTROL to this chip; nothing may be decoded before the idle
    // cycle, and a frame right after that idle cycle is handled
    for (int trial = 0; trial < 4; trial++) begin
      ring_quiet();
      ring_reset_fall();
      start = free_slot();
      decoy = ring_post(8'h80, CONTROL, {8'h80, 2'b00, ring_id, 8'h55, 8'h33}, FRAME_LIMIT, 1'b0, start,
                        {2'b00, ring_id ^ 6'h01});
      for (int index = 7; index < 11; index++)
        tx_byte[decoy][index] = 8'h00;
      frame = ring_post(8'h00, CONTROL, random32(), 8, 1'b0, start + FRAME_LIMIT + 1);
      ring_until(start - 4 + trial);
      ring_reset_rise();
      ring_wait(decoy);
      ring_wait(frame);
      if (placed(frame, start + FRAME_LIMIT + 1) && (rx_outcome[frame] != DONE || rx_data[frame] !== control_value))
        fail($sformatf("first frame after a ring reset is %s with %h", outcome_name(rx_outcome[frame]),
                       rx_data[frame]));
    end

    // released while the ring is idle: a frame whose first byte comes before
    // the first normal edge is ignored, one after an idle cycle there is handled
    for (int trial = 0; trial < 5; trial++) begin
      ring_quiet();
      ring_reset_fall();
      repeat (6)
        @(negedge ring_clk);
      ring_reset_rise();
      start = ring_edge + 2 + trial;
      frame = ring_post(8'h00, ETA_BASE, random32(), 8, 1'b0, start);
      ring_wait(frame);
      if (placed(frame, start) && trial < 3 && rx_outcome[frame] != NO_STATUS)
        fail($sformatf("frame %0d ring edges after a ring reset rose was handled", 1 + trial));
      if (trial >= 3 && (rx_outcome[frame] != DONE || rx_data[frame] !== eta_base_value))
        fail($sformatf("frame %0d ring edges after a ring reset rose is %s with %h", 1 + trial,
                       outcome_name(rx_outcome[frame]), rx_data[frame]));
    end

    // a ring reset while a frame leaves: bytes launched before the third edge
    // after the fall still go out
    for (int trial = 0; trial < 3; trial++) begin
      ring_quiet();
      start = free_slot();
      frame = ring_post(8'h80, CONTROL, random32(), FRAME_LIMIT, 1'b0, start, {2'b00, ring_id ^ 6'h02});
      ring_until(start + 17 + 3 * trial);
      ring_reset_pulse(4 + trial);
      ring_wait(frame);
      ring_ready();
    end

    // a status read cut off before its status byte clears nothing
    provoke_refusal();
    ring_quiet();
    start = free_slot();
    frame = ring_post(8'h00, STATUS, random32(), 8, 1'b0, start);
    ring_until(start + 9);
    ring_reset_pulse(5);
    ring_wait(frame);
    ring_ready();
    if (rx_outcome[frame] != NO_STATUS)
      fail("a status read cut off by a ring reset left with its status byte");
    check_read(STATUS, 0, REFUSED_BIT, "after a status read cut off by a ring reset");
    status_read_cut_then_write();

    // broadcast writes: all lanes agree whatever the phase of the reset
    write_register(CONTROL, ALL_LANES << 8);
    old_value = 32'h0000_0040;
    write_register(BEAM_HALF, old_value);
    for (int trial = 0; trial < 16; trial++) begin
      new_value = 32'(8'(old_value + 1 + random_below(200)));
      ring_quiet();
      start = free_slot();
      frame = ring_post(write_command(), BEAM_HALF, new_value, 8, 1'b0, start);
      ring_until(start + 3 + trial / 2);
      ring_reset_pulse(4 + int'(random_below(4)));
      ring_wait(frame);
      ring_ready();
      for (int lane = 0; lane < LANES; lane++)
        read_value(BEAM_HALF, lane, lane_value[lane]);
      for (int lane = 1; lane < LANES; lane++)
        if (lane_value[lane] !== lane_value[0])
          fail($sformatf("BEAM_HALF differs between lanes after a ring reset in its write (trial %0d): %h %h",
                         trial, lane_value[0], lane_value[lane]));
      if (lane_value[0] !== old_value && lane_value[0] !== new_value)
        fail($sformatf("BEAM_HALF is %h after a ring reset in its write, neither %h nor %h", lane_value[0],
                       old_value, new_value));
      if (rx_outcome[frame] == DONE && lane_value[0] !== new_value)
        fail("a broadcast write that left marked done was not performed");
      if (rx_outcome[frame] != NO_STATUS && rx_outcome[frame] != DONE)
        fail($sformatf("a broadcast write cut by a ring reset is %s", outcome_name(rx_outcome[frame])));
      $display("ring reset %0d cycles into a broadcast write: %s, BEAM_HALF %s in every lane", 3 + trial / 2,
               outcome_name(rx_outcome[frame]), lane_value[0] === new_value ? "new" : "old");
      old_value = lane_value[0];
    end

    // the configuration comes back whole and the requests follow the model
    play_case("traffic_config");
    repeat (200)
      @(posedge ring_clk);
    traffic_stop();

    // A ring reset between two core edges, after five accesses and one
    // refusal, so that the bridge drops its request and refused levels. The
    // core must catch the reset, must not repeat the last table write, which
    // would step TABLE_ADDR.WORD again, and must set no status bit.
    write_register(CONTROL, ALL_LANES << 8);
    for (int trial = 0; trial < 2; trial++) begin
      word = 32'(8'h40 + 8'h20 * trial + 8'(random_below(16))) | (ALL_LANES << 16);
      marker = random32();
      write_register(TABLE_ADDR, word + 2);
      write_register(TABLE_DATA, marker);
      ring_quiet();
      ring_reset_pulse(4);
      ring_ready();
      provoke_refusal();
      clear_status();
      write_register(TABLE_ADDR, word);
      write_register(TABLE_DATA, random32());
      write_register(TABLE_DATA, random32());
      ring_quiet();

      // Far below the minimum width of a reset, because the synchronizers
      // must catch a pulse of any length.
      @(negedge ring_clk);
      @(negedge core_clk);
      #(random_real(0.5, 1.5));
      ring_rst_n = 1'b0;
      #(random_real(1.0, core_period / 2.0 - 2.0));
      ring_rst_n = 1'b1;
      ring_ready();

      repeat (SPACING)
        @(posedge ring_clk);
      check_read(TABLE_ADDR, 0, word + 2, "after a short ring reset");
      check_read(STATUS, 0, 0, "after a short ring reset");
      write_register(TABLE_ADDR, word + 2);
      check_read(TABLE_DATA, int'(random_below(LANES)), marker, "after a short ring reset");
    end

    status_read_done_then_ring_reset();
  endtask

  // A status read whose status byte leaves marked done, with a ring reset
  // falling up to 25 ns before or 30 ns after the ring edge that launches
  // that byte (edge 22 of the frame). The bridge works normally until the
  // third edge after the fall, so the byte still leaves marked done, and the
  // bits that it returned must then be cleared.
  task automatic status_read_done_then_ring_reset();
    int frame;
    longint start;
    int delivered = 0;
    string when;

    for (int trial = 0; trial < 8; trial++) begin
      clear_status();
      provoke_refusal();
      ring_quiet();
      start = free_slot();
      frame = ring_post(8'h00, STATUS, random32(), 8, 1'b0, start);
      ring_until(start + 21);
      if (trial % 2 == 0) begin
        @(posedge ring_clk);
        #(random_real(1.0, 30.0));
        when = "after";
      end else begin
        #(random_real(1.0, 20.0));
        when = "before";
      end
      ring_rst_n = 1'b0;
      repeat (2)
        @(negedge ring_clk);
      ring_reset_rise();
      ring_wait(frame);
      ring_ready();
      repeat (SPACING)
        @(posedge ring_clk);
      if (!placed(frame, start))
        continue;
      if (rx_outcome[frame] == DONE && (rx_data[frame] & REFUSED_BIT) != 0) begin
        delivered++;
        check_read(STATUS, 0, 0, {"after a status read that left marked done, with a ring reset just ", when,
                                  " the launch of its status byte"});
      end else begin
        check_read(STATUS, 0, REFUSED_BIT, "after a status read cut off by a ring reset");
      end
    end
    if (delivered == 0)
      fail("no status read left marked done next to its ring reset");
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset against the core's take of a write

  // A broadcast write of BEAM_HALF, with the ring reset falling in the middle
  // of the core cycle after the k-th core edge that follows the write's send
  // edge. For k of 2 or less the write must end with nothing written, and for
  // k of 3 or more it must complete. The bound comes from the request level's
  // fourth synchronizer stage, so a lost stage moves it one edge earlier.
  task automatic ring_reset_against_take();
    int frame;
    int core_edges;
    int counted;
    bit coincident;
    string note;
    longint start;
    realtime send_time;
    logic [31:0] lane_value [LANES];
    logic [31:0] old_value;
    logic [31:0] new_value;

    write_register(CONTROL, ALL_LANES << 8);
    old_value = 32'h0000_0011;
    write_register(BEAM_HALF, old_value);
    for (int trial = 0; trial < 10; trial++) begin
      core_edges = 1 + trial % 5;
      new_value = 32'(8'(old_value + 1 + random_below(200)));
      ring_quiet();
      start = free_slot();
      frame = ring_post(write_command(), BEAM_HALF, new_value, 8, 1'b0, start);

      // the status byte is registered at ring edge 8 of the frame
      ring_until(start + 7);
      @(posedge ring_clk);
      send_time = $realtime;
      coincident = 1'b0;
      counted = 0;
      while (counted < core_edges) begin
        @(posedge core_clk);
        if ($realtime > send_time)
          counted++;
        else
          coincident = 1'b1;
      end
      @(negedge core_clk);
      #1.0;
      ring_rst_n = 1'b0;
      repeat (3 + random_below(4))
        @(negedge ring_clk);
      ring_reset_rise();
      ring_wait(frame);
      ring_ready();

      if (!placed(frame, start))
        continue;
      if (rx_outcome[frame] != NO_STATUS)
        fail($sformatf("write cut by a ring reset after core edge %0d of its send left %s", core_edges,
                       outcome_name(rx_outcome[frame])));
      for (int lane = 0; lane < LANES; lane++)
        read_value(BEAM_HALF, lane, lane_value[lane]);
      for (int lane = 1; lane < LANES; lane++)
        if (lane_value[lane] !== lane_value[0])
          fail($sformatf("BEAM_HALF differs between lanes after a ring reset after core edge %0d of the send: %h %h",
                         core_edges, lane_value[0], lane_value[lane]));

      // A core edge at the very time of the send edge may or may not sample
      // the new request level, so such a trial only checks that lanes agree.
      if (!coincident && core_edges <= 2 && lane_value[0] !== old_value)
        fail($sformatf("ring reset after core edge %0d of a write's send did not end it: BEAM_HALF %h, want %h",
                       core_edges, lane_value[0], old_value));
      if (!coincident && core_edges >= 3 && lane_value[0] !== new_value)
        fail($sformatf("ring reset after core edge %0d of a write's send stopped it: BEAM_HALF %h, want %h",
                       core_edges, lane_value[0], new_value));
      note = "";
      if (coincident)
        note = "; a core edge fell at the send edge";
      $display("ring reset after core edge %0d of a write's send: BEAM_HALF %s%s", core_edges,
               lane_value[0] === new_value ? "new" : "old", note);
      old_value = lane_value[0];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status bits after a status read that was never delivered

  // A status read that the core has taken is cut off by a ring reset before
  // its status byte leaves, and the next frame is a CONTROL write that
  // completes. That write's confirmation must clear nothing, so the next
  // status read still returns every bit. The reset falls after ring edge 6 or
  // 17 of the read's frame, well clear of the take near edge 4 and of the
  // status byte at edge 23.
  task automatic status_read_cut_then_write();
    int frame;
    longint start;
    logic [31:0] control_now;
    logic [31:0] want;

    ring_quiet();
    read_value(CONTROL, 0, control_now);
    for (int trial = 0; trial < 2; trial++) begin
      clear_status();
      provoke_refusal();
      want = REFUSED_BIT;
      if (trial == 1) begin
        frame = ring_post(write_command(), ETA_BASE, random32(), 2);
        ring_wait(frame);
        want |= FRAMING;
      end

      ring_quiet();
      start = free_slot();
      frame = ring_post(8'h00, STATUS, random32(), 8, 1'b0, start);
      ring_until(start + (trial == 0 ? 5 : 16));
      ring_reset_pulse(5);
      ring_wait(frame);
      ring_ready();
      if (placed(frame, start) && rx_outcome[frame] != NO_STATUS)
        fail($sformatf("a status read cut off by a ring reset left %s", outcome_name(rx_outcome[frame])));

      // the late reset lets the first data byte out, which shows that the read was taken
      if (trial == 1 && (!rx_data_seen[frame][0] || (rx_data[frame] & (FRAMING | REFUSED_BIT)) !== want))
        fail($sformatf("a status read cut off late carried %h in data bytes %b, want %h", rx_data[frame],
                       rx_data_seen[frame], want));

      write_register(CONTROL, control_now);
      check_read(STATUS, int'(random_below(8)), want, "after a cut-off status read and a CONTROL write");
      check_read(STATUS, int'(random_below(8)), 0, "after the bits were delivered");
    end
  endtask

  // The same with the status read in a three-byte frame, which the core
  // performs but which has no status byte. The frame sets FRAMING itself.
  task automatic status_read_short_then_write();
    int frame;
    logic [31:0] control_now;

    ring_quiet();
    read_value(CONTROL, 0, control_now);
    clear_status();
    provoke_refusal();

    frame = ring_post(8'h00, STATUS, random32(), 3);
    ring_wait(frame);
    if (rx_outcome[frame] != NO_STATUS)
      fail($sformatf("a three-byte status read left %s", outcome_name(rx_outcome[frame])));

    write_register(CONTROL, control_now);
    check_read(STATUS, int'(random_below(8)), REFUSED_BIT | FRAMING,
               "after a three-byte status read and a CONTROL write");
    check_read(STATUS, int'(random_below(8)), 0, "after the bits were delivered");
  endtask

  // RUN changes with crossings in flight, refused accesses while running.
  task automatic run_run_change();
    logic [2:0] outcome;
    logic [31:0] value;
    setup_traffic();
    traffic_max_gap = 1;
    traffic_on = 1'b1;
    for (int trial = 0; trial < 32; trial++) begin
      repeat (random_below(4) == 0 ? 200 + random_below(200) : random_below(30))
        @(posedge ring_clk);
      ring_write(CONTROL, (ALL_LANES << 8) | 32'(trial % 2), DONE, outcome);
    end
    write_register(CONTROL, 32'h0000_0001 | (ALL_LANES << 8));

    // the whole configuration written again while crossings flow, RUN 0 then 1
    for (int trial = 0; trial < 4; trial++)
      play_case("traffic_config");

    // while running, configuration and table accesses are refused and change nothing
    clear_status();
    ring_write(ETA_BASE, 32'h0000_00ff, REFUSED, outcome);
    ring_write(BEAM_HALF, 32'h0000_00ff, REFUSED, outcome);
    ring_write(TABLE_ADDR, 32'h0000_0010, REFUSED, outcome);
    ring_write(TABLE_DATA, 32'h0000_0000, REFUSED, outcome);
    ring_read(TABLE_DATA, 0, 8'h00, outcome, value);
    if (outcome != REFUSED)
      fail($sformatf("table read while running is %s", outcome_name(outcome)));
    check_read(STATUS, 0, REFUSED_BIT, "after refused accesses");
    check_read(STATUS, 0, 0, "after it was read");

    // LANE_MASK alone changes nothing of the requests
    write_register(CONTROL, 32'h0000_0501);
    write_register(CONTROL, 32'h0000_0001 | (ALL_LANES << 8));
    repeat (100)
      @(posedge ring_clk);
    traffic_stop();

    // RUN cleared right after a crossing, then set again with nothing in flight
    write_register(CONTROL, ALL_LANES << 8);
    send_crossing(0, 0, traffic_bx++);
    write_register(CONTROL, 32'h0000_0001 | (ALL_LANES << 8));
    send_crossing(1, 0, traffic_bx++);
    hub_idle(12);
    requests_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    for (int index = 0; index < test_name.len(); index++)
      random_state = (random_state ^ 32'(test_name[index])) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 1;
    ring_id = 6'(random_below(48));
    ring_phase = 3.7 + 2.0 * real'(random_below(21));
    $display("test %s seed %0d core period %0.3f ns ring phase %0.1f ns ring_id %0d", test_name, seed,
             core_period, ring_phase, ring_id);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(timeout_us * 1000.0);
        $display("watchdog: run not finished after %0.0f us", timeout_us);
        $display("BENCH FAIL");
        $finish;
      end
      begin
        wait (errors >= 40);
        #100;
        $display("stopped after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets from time zero
    repeat (6)
      @(negedge ring_clk);
    core_reset_rise();
    ring_reset_rise();
    hub_idle(4);
    request_check_on = 1'b1;
    ring_ready();

    case (test_name)
      "workload": run_workload();
      "random": begin
        other_traffic_on = 1'b1;
        play_case($sformatf("random_%0d", seed));
        other_traffic_on = 1'b0;
      end
      "corners": play_case("corners");
      "sparse": play_case("sparse");
      "registers": begin
        other_traffic_on = 1'b1;
        play_case("registers");
        other_traffic_on = 1'b0;
      end
      "ring_errors": run_ring_errors();
      "core_reset": run_core_reset();
      "ring_reset": begin
        run_ring_reset();
        ring_reset_against_take();
      end
      "run_change": run_run_change();
      default: fail({"unknown test ", test_name});
    endcase

    traffic_on = 1'b0;
    ring_quiet();
    hub_idle(12);
    requests_quiet();
    @(negedge core_clk);
    #2;
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
