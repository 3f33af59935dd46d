Testbench of rmap_layer_mask: hooks in tb/rmap_tb.sv and the revision's runs and LAYER_MASK scoreboard in tb/rmap_tb_layer_mask.svh
--- a/tb/rmap_tb.sv
+++ b/tb/rmap_tb.sv
@@ -196,6 +196,7 @@
     serial = int'(crossing_serial);
     crossing_serial++;
     serial_label[serial] = crossing_label;
+    layer_mask_crossing(serial, first_edge);
     if (!core_rst_n || core_normal_from > first_edge)
       return;
     expected = run_value != 0 ? mask : '0;
@@ -274,7 +275,9 @@
         fail($sformatf("req_first is %b at edge %0d, bx %0d", req_first, edge_number, expect_bx[edge_number]));
       if (req_bx !== expect_bx[edge_number])
         fail($sformatf("req_bx is %0d, want %0d at edge %0d", req_bx, expect_bx[edge_number], edge_number));
-      if (expect_either[edge_number])
+      if (layer_mask_expect(edge_number))
+        layer_mask_check(edge_number);
+      else if (expect_either[edge_number])
         check_either(edge_number, expect_crossing[edge_number], expect_first[edge_number]);
       else if (req_data !== expect_data[edge_number])
         fail($sformatf("request of bx %0d (case crossing %0d) beat %0d differs from the model:%s",
@@ -572,6 +575,7 @@
     end
     rx_outcome[frame] = outcome;
     rx_done[frame] = 1'b1;
+    revision_frame(frame);
   endfunction
 
   task automatic ring_sample();
@@ -846,9 +850,9 @@
           if (outcome != header[2:0])
             fail($sformatf("read of register %h lane %0d is %s, want %s", header[15:8], header[18:16],
                            outcome_name(outcome), outcome_name(header[2:0])));
-          else if (outcome == DONE && data !== stream[position + 1])
+          else if (outcome == DONE && data !== revision_want(header[15:8], stream[position + 1], data))
             fail($sformatf("read of register %h lane %0d gives %h, the model %h", header[15:8],
-                           header[18:16], data, stream[position + 1]));
+                           header[18:16], data, revision_want(header[15:8], stream[position + 1], data)));
           position += 2;
         end
         8'h03: begin
@@ -1727,6 +1731,8 @@
     requests_quiet();
   endtask
 
+  `include "rmap_tb_layer_mask.svh"
+
   // ---------------------------------------------------------------------------
   // Main sequence
 
@@ -1796,8 +1802,9 @@
         ring_reset_against_take();
       end
       "run_change": run_run_change();
-      default: fail({"unknown test ", test_name});
+      default: run_revision(test_name);
     endcase
+    run_revision_then();
 
     traffic_on = 1'b0;
     ring_quiet();
--- /dev/null
+++ b/tb/rmap_tb_layer_mask.svh
@@ -0,0 +1,797 @@
+// Runs of the rmap_layer_mask revision and the bench's model of LAYER_MASK,
+// included by the testbench
+
+  localparam logic [7:0] LAYER_MASK = 8'h09;
+  localparam int POOL_LIMIT = 32;
+
+  // request bits of the layers set in a mask value, both beats
+  function automatic logic [511:0] layer_bits(logic [7:0] layers);
+    logic [511:0] bits = '0;
+    for (int layer = 0; layer < 8; layer++)
+      if (layers[layer])
+        bits[64*layer +: 64] = '1;
+    return bits;
+  endfunction
+
+  function automatic logic [255:0] beat_bits(logic [7:0] layers, bit first);
+    logic [511:0] bits = layer_bits(layers);
+    return first ? bits[255:0] : bits[511:256];
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Changes of LAYER_MASK as the bench knows them. A write is placed by c0,
+  // the last core edge at or before the ring edge that sends it, and a
+  // crossing sampled at c-1 to c2 may see the old value, the new one, or the
+  // old for its first beat's objects and the new for its second beat's. An
+  // event starts at the first edge of its window, c-1 for a write. A core
+  // reset clears the mask from the edge that first samples it low.
+
+  longint mask_event_edge [$];
+  longint mask_event_end [$];
+  longint mask_event_left [$];
+  logic [7:0] mask_event_old [$];
+  logic [7:0] mask_event_new [$];
+  int mask_event_frame [$];
+  int mask_event_level [$];
+  bit mask_tracking = 1'b1;
+
+  function automatic logic [7:0] mask_known();
+    if (mask_event_new.size() == 0)
+      return '0;
+    return mask_event_new[mask_event_new.size() - 1];
+  endfunction
+
+  // a change with no window, for a reset or a value learnt by a read
+  function automatic void mask_set(longint edge_number, logic [7:0] value);
+    mask_event_old.push_back(mask_known());
+    mask_event_new.push_back(value);
+    mask_event_edge.push_back(edge_number);
+    mask_event_end.push_back(edge_number - 1);
+    mask_event_left.push_back(edge_number);
+    mask_event_frame.push_back(-1);
+    mask_event_level.push_back(0);
+  endfunction
+
+  // Returns 1 when the crossing sampled at first_edge lies in the window of
+  // a write, with the event's index.
+  function automatic bit mask_for(longint first_edge, output logic [7:0] old_value, output logic [7:0] new_value,
+                                  output int index);
+    old_value = '0;
+    new_value = '0;
+    index = -1;
+    for (int event_index = mask_event_edge.size() - 1; event_index >= 0; event_index--) begin
+      if (mask_event_edge[event_index] > first_edge)
+        continue;
+      old_value = mask_event_old[event_index];
+      new_value = mask_event_new[event_index];
+      index = event_index;
+      return first_edge <= mask_event_end[event_index] && first_edge <= mask_event_left[event_index];
+    end
+    return 1'b0;
+  endfunction
+
+  // core edges by time, to place c0
+  longint mask_core_count = 0;
+  realtime mask_core_time = 0.0;
+
+  always @(posedge core_clk) begin
+    mask_core_count++;
+    mask_core_time = $realtime;
+  end
+
+  // A write is sent at ring edge 8 of its frame. After a reset the control
+  // station may take it later, so its window then lasts until the frame has
+  // left.
+  int mask_watch = 0;
+
+  always @(posedge ring_clk) begin
+    realtime send_time;
+    longint c0;
+    int frame;
+    send_time = $realtime;
+    #0.05;
+    c0 = mask_core_time <= send_time ? mask_core_count : mask_core_count - 1;
+    while (mask_watch < frames_posted && tx_start[mask_watch] >= 0 && tx_start[mask_watch] + 8 <= ring_edge) begin
+      frame = mask_watch;
+      mask_watch++;
+      if (tx_start[frame] + 8 != ring_edge || !tx_own[frame] || tx_length[frame] < 8 || !tx_byte[frame][1][7] ||
+          tx_byte[frame][2] != LAYER_MASK || !mask_tracking)
+        continue;
+      if (ring_last_reset_edge >= tx_start[frame])
+        continue;
+      mask_event_old.push_back(mask_known());
+      mask_event_new.push_back(tx_byte[frame][3]);
+      mask_event_edge.push_back(c0 - 1);
+      if (tx_start[frame] < ring_rise_edge + 40 || tx_start[frame] < core_rise_ring_edge + 40)
+        mask_event_end.push_back(NEVER);
+      else
+        mask_event_end.push_back(c0 + 2);
+      mask_event_left.push_back(NEVER);
+      mask_event_frame.push_back(frame);
+      mask_event_level.push_back(0);
+    end
+  end
+
+  bit mask_in_reset = 1'b0;
+
+  always @(posedge core_clk) begin
+    #1.5;
+    if (!core_rst_n && !mask_in_reset)
+      mask_set(core_edge, 8'h00);
+    mask_in_reset = !core_rst_n;
+  end
+
+  // Every crossing after the write's frame has left marked done takes the
+  // new value. A write that did not leave done changed nothing.
+  function automatic void revision_frame(int frame);
+    for (int index = mask_event_frame.size() - 1; index >= 0; index--) begin
+      if (mask_event_frame[index] != frame)
+        continue;
+      mask_event_left[index] = core_edge;
+      if (rx_outcome[frame] != DONE)
+        mask_event_new[index] = mask_event_old[index];
+      return;
+    end
+  endfunction
+
+  // the base registers case writes 0x09 with every bit set
+  function automatic logic [31:0] revision_want(logic [7:0] register, logic [31:0] want, logic [31:0] data);
+    if (register != LAYER_MASK)
+      return want;
+    return {24'd0, mask_known()};
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Crossings and their beats
+
+  longint mask_first [int];
+  bit mask_split [int];
+  logic [511:0] mask_beat0 [int];
+  logic [511:0] mask_beat1 [int];
+  int mask_run [int];
+  logic [2:0] mask_fits [int];
+
+  // beats of the crossing that the hub takes next
+  bit pending_split = 1'b0;
+  logic [511:0] pending_beat0 = '0;
+  logic [511:0] pending_beat1 = '0;
+
+  // what the checks met, for the runs' own coverage
+  int masked_alone [8];
+  int masked_bits_seen = 0;
+  int window_outcome [3];
+  int window_offset_outcome [8][3];
+  int window_undecided = 0;
+  longint last_run_edge = -1;
+
+  function automatic void layer_mask_crossing(int serial, longint first_edge);
+    mask_first[serial] = first_edge;
+    mask_split[serial] = pending_split;
+    mask_beat0[serial] = pending_beat0;
+    mask_beat1[serial] = pending_beat1;
+    mask_run[serial] = run_changing ? 2 : run_value != 0 ? 1 : 0;
+    mask_fits[serial] = 3'b111;
+    pending_split = 1'b0;
+  endfunction
+
+  // Clears the masked layers from the beat's expected data. Returns 1 when
+  // the crossing lies in a write's window, which layer_mask_check judges.
+  function automatic bit layer_mask_expect(longint edge_number);
+    int serial = expect_crossing[edge_number];
+    bit first = expect_first[edge_number];
+    logic [7:0] old_value;
+    logic [7:0] new_value;
+    int index;
+    logic [255:0] unmasked;
+    if (!mask_first.exists(serial))
+      return 1'b0;
+    if (mask_for(mask_first[serial], old_value, new_value, index))
+      return 1'b1;
+    unmasked = expect_data[edge_number];
+    expect_data[edge_number] = unmasked & ~beat_bits(new_value, first);
+    if ((unmasked & beat_bits(new_value, first)) != '0) begin
+      masked_bits_seen++;
+      for (int layer = 0; layer < 8; layer++)
+        if (new_value == 8'(1 << layer) && unmasked[64*(layer % 4) +: 64] != '0 && (layer < 4) == first)
+          masked_alone[layer]++;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic string outcome_word(int choice);
+    return choice == 0 ? "old" : choice == 1 ? "mixed" : "new";
+  endfunction
+
+  // A beat in the window of a write: the old value, the mixed one (old for
+  // the first beat's objects, new for the second's) or the new value, the
+  // same for both beats. Across the window no crossing takes an earlier
+  // choice than one before it, and at most one is mixed.
+  function automatic void layer_mask_check(longint edge_number);
+    int serial = expect_crossing[edge_number];
+    bit first = expect_first[edge_number];
+    logic [7:0] old_value;
+    logic [7:0] new_value;
+    int index;
+    int offset;
+    int level;
+    int choice;
+    logic [255:0] union_mask;
+    logic [255:0] objects0;
+    logic [255:0] objects1;
+    logic [255:0] candidate [3];
+    logic [255:0] changed;
+    logic [2:0] fits;
+    void'(mask_for(mask_first[serial], old_value, new_value, index));
+    offset = int'(mask_first[serial] - mask_event_edge[index]) - 1;
+    changed = beat_bits(old_value ^ new_value, first);
+    if (mask_split[serial]) begin
+      objects0 = first ? mask_beat0[serial][255:0] : mask_beat0[serial][511:256];
+      objects1 = first ? mask_beat1[serial][255:0] : mask_beat1[serial][511:256];
+      union_mask = objects0 | objects1;
+      candidate[1] = (objects0 & ~beat_bits(old_value, first)) | (objects1 & ~beat_bits(new_value, first));
+    end else begin
+      union_mask = expect_data[edge_number];
+      candidate[1] = 'x;
+    end
+    if (mask_run[serial] == 0)
+      union_mask = '0;
+    candidate[0] = union_mask & ~beat_bits(old_value, first);
+    candidate[2] = union_mask & ~beat_bits(new_value, first);
+    fits[0] = req_data === candidate[0];
+    fits[2] = req_data === candidate[2];
+    if (mask_split[serial] || mask_run[serial] == 0)
+      fits[1] = req_data === (mask_run[serial] == 0 ? '0 : candidate[1]);
+    else
+      // without the beats, a mixed beat keeps the unchanged layers and a part of each changed one
+      fits[1] = (req_data & ~changed) === candidate[0] && (req_data & changed & ~union_mask) === '0;
+    if (mask_run[serial] == 2 && req_data === '0)
+      return;
+    if (fits == 3'b000) begin
+      fail($sformatf("bx %0d sampled at c%0d of a LAYER_MASK write from %h to %h, beat %0d, is neither old, mixed nor new:%s",
+                     expect_bx[edge_number], offset, old_value, new_value, first ? 1 : 2,
+                     layer_difference(req_data, candidate[2], first)));
+      return;
+    end
+    mask_fits[serial] &= fits;
+    if (mask_fits[serial] == 3'b000) begin
+      fail($sformatf("bx %0d sampled at c%0d of a LAYER_MASK write took one value for one beat and another for the other",
+                     expect_bx[edge_number], offset));
+      return;
+    end
+    if (first)
+      return;
+
+    // the crossing is whole: the lowest choice that keeps the order
+    level = mask_event_level[index];
+    choice = -1;
+    for (int option = level; option < 3; option++)
+      if (mask_fits[serial][option] && !(level == 1 && option == 1)) begin
+        choice = option;
+        break;
+      end
+    if (choice < 0) begin
+      fail($sformatf("bx %0d sampled at c%0d of a LAYER_MASK write can only be %s after a crossing before it was %s",
+                     expect_bx[edge_number], offset, mask_fits[serial][0] ? "old" : "mixed", outcome_word(level)));
+      return;
+    end
+    mask_event_level[index] = choice;
+    if (mask_fits[serial] == 3'b001 || mask_fits[serial] == 3'b010 || mask_fits[serial] == 3'b100) begin
+      window_outcome[choice]++;
+      if (offset >= -1 && offset < 7)
+        window_offset_outcome[offset + 1][choice]++;
+    end else begin
+      window_undecided++;
+    end
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Crossings built from single objects, so that each beat's mask is known
+
+  logic [31:0] pool_word [LANES][POOL_LIMIT];
+  logic [511:0] pool_mask [LANES][POOL_LIMIT];
+  int pool_count [LANES];
+  int fill_percent = 100;
+
+  task automatic load_pool();
+    int position = 1;
+    int lane;
+    load_case("layer_mask_objects");
+    for (int index = 0; index < LANES; index++)
+      pool_count[index] = 0;
+    while (stream[position][31:24] == 8'h03) begin
+      position = take_crossing(position, 0);
+      lane = -1;
+      for (int index = 0; index < LANES; index++)
+        if (crossing_valid0[0][index])
+          lane = index;
+      if (lane < 0 || ones(crossing_valid0[0]) != 1 || crossing_valid1[0] != '0) begin
+        fail("layer_mask_objects holds a crossing that is not one object in the first beat");
+        continue;
+      end
+      if (pool_count[lane] < POOL_LIMIT) begin
+        pool_word[lane][pool_count[lane]] = crossing_data0[0][32*lane +: 32];
+        pool_mask[lane][pool_count[lane]] = crossing_mask[0];
+        pool_count[lane]++;
+      end
+    end
+    for (int index = 0; index < LANES; index++)
+      if (pool_count[index] == 0)
+        fail($sformatf("layer_mask_objects holds no object for lane %0d", index));
+  endtask
+
+  task automatic send_built_crossing(int gap);
+    logic [LANES-1:0] valid [2];
+    logic [32*LANES-1:0] data [2];
+    logic [511:0] mask [2];
+    int pick;
+    for (int beat = 0; beat < 2; beat++) begin
+      valid[beat] = '0;
+      mask[beat] = '0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        data[beat][32*lane +: 32] = random32();
+        if (random_below(100) < fill_percent) begin
+          pick = int'(random_below(pool_count[lane]));
+          valid[beat][lane] = 1'b1;
+          data[beat][32*lane +: 32] = pool_word[lane][pick];
+          mask[beat] |= pool_mask[lane][pick];
+        end
+      end
+    end
+    hub_idle(gap);
+    pending_split = 1'b1;
+    pending_beat0 = mask[0];
+    pending_beat1 = mask[1];
+    crossing_label = int'(traffic_bx);
+    hub_crossing(traffic_bx++, valid[0], valid[1], data[0], data[1], mask[0] | mask[1]);
+  endtask
+
+  bit built_traffic_on = 1'b0;
+  bit built_traffic_busy = 1'b0;
+
+  initial begin
+    forever begin
+      if (built_traffic_on) begin
+        built_traffic_busy = 1'b1;
+        send_built_crossing(random_below(3) == 0 ? 1 : 0);
+      end else begin
+        built_traffic_busy = 1'b0;
+        @(negedge core_clk);
+      end
+    end
+  end
+
+  task automatic built_traffic_stop();
+    built_traffic_on = 1'b0;
+    while (built_traffic_busy)
+      @(negedge core_clk);
+    traffic_on = 1'b0;
+    hub_idle(12);
+    requests_quiet();
+  endtask
+
+  // The base traffic process stays idle with nothing loaded, and play_case
+  // leaves the hub to traffic while traffic_on is set.
+  task automatic setup_layer_traffic();
+    crossings_loaded = 0;
+    fill_percent = 100;
+    play_case("traffic_tables");
+    play_case("traffic_config");
+    load_pool();
+  endtask
+
+  task automatic write_layer_mask(logic [7:0] value, string what);
+    logic [2:0] outcome;
+    ring_write(LAYER_MASK, {8'(random32()), 16'(random32()), value}, DONE, outcome);
+    check_read(LAYER_MASK, int'(random_below(8)), {24'd0, value}, what);
+  endtask
+
+  // a value that differs from old in both beats' layers
+  function automatic logic [7:0] other_mask(logic [7:0] old_value);
+    logic [7:0] value;
+    do
+      value = 8'(random32());
+    while (((value ^ old_value) & 8'h0f) == 0 || ((value ^ old_value) & 8'hf0) == 0);
+    return value;
+  endfunction
+
+  // A frame placed where the bridge surely sees the core out of reset, but
+  // no earlier, so that it is the first access after the reset.
+  function automatic longint first_frame_after_core_reset();
+    longint start = core_rise_ring_edge + 6;
+    if (start < core_fall_ring_edge + 12)
+      start = core_fall_ring_edge + 12;
+    if (start < own_last_start + SPACING)
+      start = own_last_start + SPACING;
+    if (start < ring_edge + 2)
+      start = ring_edge + 2;
+    return start;
+  endfunction
+
+  // The fourth ring edge after the rise samples the idle cycle that the
+  // bridge waits for, so a frame can start at the fifth.
+  task automatic wait_ring_reset_end(output longint start);
+    @(posedge ring_clk);
+    #2;
+    start = ring_rise_edge + 4;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Runs
+
+  // Each layer masked alone and in patterns under traffic, then every layer
+  // masked with back-to-back crossings, whose requests keep their rate and
+  // latency.
+  task automatic run_layer_single();
+    int order [8];
+    int swap;
+    int other;
+    longint span;
+    logic [7:0] patterns [6] = '{8'h24, 8'h81, 8'h0f, 8'hf0, 8'h5a, 8'h00};
+
+    setup_layer_traffic();
+    for (int layer = 0; layer < 8; layer++) begin
+      order[layer] = layer;
+      masked_alone[layer] = 0;
+    end
+    for (int layer = 7; layer > 0; layer--) begin
+      other = int'(random_below(layer + 1));
+      swap = order[layer];
+      order[layer] = order[other];
+      order[other] = swap;
+    end
+
+    fill_percent = 60;
+    built_traffic_on = 1'b1;
+    for (int step = 0; step < 8; step++) begin
+      write_layer_mask(8'(1 << order[step]), $sformatf("with layer %0d masked alone", order[step]));
+      repeat (40)
+        @(posedge ring_clk);
+    end
+    foreach (patterns[index]) begin
+      write_layer_mask(patterns[index], "in a pattern");
+      repeat (20)
+        @(posedge ring_clk);
+    end
+    built_traffic_stop();
+    for (int layer = 0; layer < 8; layer++) begin
+      if (masked_alone[layer] == 0)
+        fail($sformatf("no request beat had bits of layer %0d to clear while it was masked alone", layer));
+      $display("layer %0d masked alone: %0d beats with its bits cleared", layer, masked_alone[layer]);
+    end
+
+    // every layer masked, with the sustained window's counters
+    write_layer_mask(8'hff, "with every layer masked");
+    fill_percent = 100;
+    masked_bits_seen = 0;
+    window_requests = 0;
+    window_first_request = -1;
+    window_last_request = -1;
+    latency_max = 0;
+    latency_min = 1000;
+    window_open = 1'b1;
+    for (int index = 0; index < 64; index++)
+      send_built_crossing(0);
+    window_open = 1'b0;
+    hub_idle(12);
+    requests_quiet();
+    span = window_last_request - window_first_request;
+    $display("every layer masked: %0d requests, %0.3f cycles per request, latency %0d to %0d cycles",
+             window_requests, real'(span) / real'(window_requests - 1), latency_min, latency_max);
+    if (window_requests != 64 || span != 2 * 63)
+      fail($sformatf("every layer masked: %0d requests over %0d cycles, want 64 over 126", window_requests, span));
+    if (latency_min != 8 || latency_max != 8)
+      fail($sformatf("every layer masked: latency %0d to %0d cycles, want 8", latency_min, latency_max));
+    if (masked_bits_seen < 64)
+      fail($sformatf("every layer masked: only %0d beats had bits to clear", masked_bits_seen));
+
+    write_layer_mask(8'h00, "after every layer was masked");
+    for (int index = 0; index < 16; index++)
+      send_built_crossing(int'(random_below(2)));
+    hub_idle(12);
+    requests_quiet();
+  endtask
+
+  // LAYER_MASK written again and again while RUN is 1 and crossings flow:
+  // every write done, STATUS.REFUSED never set, the window of each write
+  // judged crossing by crossing.
+  task automatic run_layer_change();
+    logic [2:0] outcome;
+    logic [7:0] value;
+    int rows = 0;
+
+    setup_layer_traffic();
+    for (int choice = 0; choice < 3; choice++) begin
+      window_outcome[choice] = 0;
+      for (int offset = 0; offset < 8; offset++)
+        window_offset_outcome[offset][choice] = 0;
+    end
+    window_undecided = 0;
+    clear_status();
+    fill_percent = 75;
+    built_traffic_on = 1'b1;
+    for (int trial = 0; trial < 32; trial++) begin
+      repeat (random_below(24))
+        @(posedge ring_clk);
+      value = trial % 8 == 7 ? ~mask_known() : other_mask(mask_known());
+      ring_write(LAYER_MASK, {24'(random32()), value}, DONE, outcome);
+      if (trial % 4 == 3) begin
+        check_read(LAYER_MASK, int'(random_below(8)), {24'd0, value}, "while running");
+        check_read(STATUS, int'(random_below(8)), 0, "after LAYER_MASK writes while running");
+        check_read(CONTROL, 0, 32'h0000_0001 | (ALL_LANES << 8), "after LAYER_MASK writes while running");
+      end
+    end
+    built_traffic_stop();
+
+    for (int offset = -1; offset < 3; offset++)
+      $display("crossings sampled at c%0d of a LAYER_MASK write: %0d old, %0d mixed, %0d new", offset,
+               window_offset_outcome[offset + 1][0], window_offset_outcome[offset + 1][1],
+               window_offset_outcome[offset + 1][2]);
+    $display("crossings in a window with no choice shown: %0d", window_undecided);
+    if (window_outcome[0] == 0 || window_outcome[2] == 0)
+      fail($sformatf("the writes' windows showed %0d old and %0d new crossings, want both", window_outcome[0],
+                     window_outcome[2]));
+  endtask
+
+  // The register on the ring: reset value, unused bits, every lane field,
+  // its neighbours' addresses, and accesses while RUN is 1.
+  task automatic run_layer_registers();
+    logic [2:0] outcome;
+    logic [7:0] register;
+
+    for (int lane = 0; lane < 8; lane++)
+      check_read(LAYER_MASK, lane, 0, "after a core reset");
+    write_register(LAYER_MASK, 32'hffff_ffff);
+    for (int lane = 0; lane < 8; lane++)
+      check_read(LAYER_MASK, lane, 32'h0000_00ff, "after a write of every bit");
+    write_register(LAYER_MASK, 32'ha5a5_a500);
+    check_read(LAYER_MASK, 0, 0, "after a write of the unused bits alone");
+    write_layer_mask(8'h3c, "with RUN at 0");
+
+    // addresses beside it leave it alone, and the control station decodes all eight bits
+    for (int index = 0; index < 4; index++) begin
+      register = index == 0 ? 8'h08 : index == 1 ? 8'h0a : index == 2 ? 8'h89 : 8'h49;
+      write_register(register, 32'h0000_00c3);
+      check_read(register, 0, 0, "beside LAYER_MASK");
+    end
+    write_register(STATUS, 32'hffff_ffff);
+    check_read(LAYER_MASK, 0, 32'h0000_003c, "after writes to the addresses beside it");
+
+    // CONTROL and LAYER_MASK apart
+    write_register(CONTROL, 32'h0000_0501);
+    check_read(LAYER_MASK, 0, 32'h0000_003c, "after a CONTROL write");
+    clear_status();
+    write_layer_mask(8'hc3, "written while RUN is 1");
+    check_read(CONTROL, 0, 32'h0000_0501, "after a LAYER_MASK write");
+    check_read(STATUS, 0, 0, "after a LAYER_MASK write while RUN is 1");
+
+    // beside a refused write, while running
+    ring_write(ETA_BASE, 32'h0000_0001, REFUSED, outcome);
+    ring_write(8'h89, 32'h0000_0011, REFUSED, outcome);
+    write_layer_mask(8'h99, "after refused writes while RUN is 1");
+    check_read(STATUS, 0, REFUSED_BIT, "after refused writes and a LAYER_MASK write");
+    check_read(STATUS, 0, 0, "after it was read");
+    write_register(CONTROL, ALL_LANES << 8);
+    check_read(LAYER_MASK, int'(random_below(8)), 32'h0000_0099, "after RUN was cleared");
+  endtask
+
+  // A core reset alone in mid-traffic with the mask set: nothing in flight
+  // gets a request, the mask reads 0 in the first frame after it, and the
+  // first crossing with RUN = 1 is not masked unless LAYER_MASK was written
+  // again before RUN was set. The last trial writes it in the first frame.
+  task automatic run_layer_core_reset();
+    int frame;
+    int count;
+    int seen;
+    longint start;
+    logic [7:0] value;
+    bit configured;
+
+    setup_layer_traffic();
+    value = other_mask(8'h00);
+    write_layer_mask(value, "before a core reset");
+    for (int trial = 0; trial < 3; trial++) begin
+      ring_quiet();
+      fill_percent = 75;
+      fork
+        begin
+          core_until(core_edge + 20 + random_below(20));
+          core_reset_fall();
+        end
+        for (int index = 0; index < 30; index++)
+          send_built_crossing(0);
+      join
+      count = 4 + int'(random_below(12));
+      for (int index = 0; index < count; index++)
+        send_built_crossing(0);
+      core_reset_rise();
+
+      // the crossing at the fourth edge after the rise is the first one taken,
+      // and with RUN at 0 its request is empty
+      if (trial % 2 == 0)
+        send_built_crossing(0);
+      else
+        hub_idle(2);
+      for (int index = 0; index < 6; index++)
+        send_built_crossing(0);
+
+      start = first_frame_after_core_reset();
+      if (trial < 2) begin
+        frame = ring_post(8'(random_below(8)), LAYER_MASK, random32(), 8, 1'b0, start);
+        ring_wait(frame);
+        if (placed(frame, start) && (rx_outcome[frame] != DONE || rx_data[frame] !== 0))
+          fail($sformatf("first read of LAYER_MASK after a core reset is %s with %h", outcome_name(rx_outcome[frame]),
+                         rx_data[frame]));
+      end else begin
+        value = other_mask(value);
+        frame = ring_post(write_command(), LAYER_MASK, {24'(random32()), value}, 8, 1'b0, start);
+        ring_wait(frame);
+        if (placed(frame, start) && rx_outcome[frame] != DONE)
+          fail($sformatf("a LAYER_MASK write in the first frame after a core reset is %s",
+                         outcome_name(rx_outcome[frame])));
+        check_read(LAYER_MASK, int'(random_below(8)), {24'd0, value}, "written in the first frame after a core reset");
+      end
+      for (int index = 0; index < 8; index++)
+        send_built_crossing(int'(random_below(3)));
+      hub_idle(12);
+      requests_quiet();
+
+      // restored before RUN is set, except in the first trial
+      if (trial == 1) begin
+        value = other_mask(value);
+        write_layer_mask(value, "written again after a core reset");
+      end
+      if (trial == 0)
+        check_read(LAYER_MASK, int'(random_below(8)), 0, "before RUN is set again after a core reset");
+      seen = masked_bits_seen;
+      configured = 1'b0;
+      traffic_on = 1'b1;
+      fork
+        begin
+          play_case("traffic_config");
+          configured = 1'b1;
+        end
+        begin
+          while (!configured)
+            send_built_crossing(int'(random_below(3)));
+          for (int index = 0; index < 16; index++)
+            send_built_crossing(0);
+        end
+      join
+      traffic_on = 1'b0;
+      hub_idle(12);
+      requests_quiet();
+      if (trial == 0)
+        write_layer_mask(value, "once the unmasked crossings were checked");
+      else if (masked_bits_seen == seen)
+        fail("no crossing with RUN = 1 after the core reset had bits of a masked layer");
+    end
+  endtask
+
+  // A ring reset alone in mid-traffic keeps the mask, with a read or a write
+  // in the first frame after it, and a write cut by a ring reset before or
+  // after the core takes it.
+  task automatic run_layer_ring_reset();
+    int frame;
+    int core_edges;
+    int counted;
+    bit coincident;
+    longint start;
+    realtime send_time;
+    logic [7:0] value;
+    logic [7:0] old_value;
+    logic [7:0] new_value;
+    logic [31:0] data;
+
+    setup_layer_traffic();
+    value = other_mask(8'h00);
+    write_layer_mask(value, "before a ring reset");
+    fill_percent = 75;
+    built_traffic_on = 1'b1;
+    for (int trial = 0; trial < 4; trial++) begin
+      ring_quiet();
+      repeat (30 + random_below(30))
+        @(posedge ring_clk);
+      ring_reset_pulse(4 + int'(random_below(8)));
+      wait_ring_reset_end(start);
+      if (trial % 2 == 0) begin
+        frame = ring_post(8'(random_below(8)), LAYER_MASK, random32(), 8, 1'b0, start);
+        ring_wait(frame);
+        if (placed(frame, start) && (rx_outcome[frame] != DONE || rx_data[frame] !== {24'd0, value}))
+          fail($sformatf("first read of LAYER_MASK after a ring reset is %s with %h, want %h",
+                         outcome_name(rx_outcome[frame]), rx_data[frame], value));
+      end else begin
+        value = other_mask(value);
+        frame = ring_post(write_command(), LAYER_MASK, {24'(random32()), value}, 8, 1'b0, start);
+        ring_wait(frame);
+        if (placed(frame, start) && rx_outcome[frame] != DONE)
+          fail($sformatf("a LAYER_MASK write in the first frame after a ring reset is %s",
+                         outcome_name(rx_outcome[frame])));
+        check_read(LAYER_MASK, int'(random_below(8)), {24'd0, value}, "written in the first frame after a ring reset");
+      end
+    end
+    built_traffic_stop();
+
+    // Writes cut by a ring reset in the middle of the core cycle after the
+    // k-th core edge that follows the send edge: for k of 2 or less nothing
+    // is written, for 3 or more the write is performed.
+    mask_tracking = 1'b0;
+    old_value = value;
+    for (int trial = 0; trial < 10; trial++) begin
+      core_edges = 1 + trial % 5;
+      new_value = other_mask(old_value);
+      ring_quiet();
+      start = free_slot();
+      frame = ring_post(write_command(), LAYER_MASK, {24'd0, new_value}, 8, 1'b0, start);
+      ring_until(start + 7);
+      @(posedge ring_clk);
+      send_time = $realtime;
+      coincident = 1'b0;
+      counted = 0;
+      while (counted < core_edges) begin
+        @(posedge core_clk);
+        if ($realtime > send_time)
+          counted++;
+        else
+          coincident = 1'b1;
+      end
+      @(negedge core_clk);
+      #1.0;
+      ring_rst_n = 1'b0;
+      repeat (3 + random_below(4))
+        @(negedge ring_clk);
+      ring_reset_rise();
+      ring_wait(frame);
+      ring_ready();
+      read_value(LAYER_MASK, int'(random_below(8)), data);
+      if (placed(frame, start) && rx_outcome[frame] != NO_STATUS)
+        fail($sformatf("LAYER_MASK write cut by a ring reset after core edge %0d of its send left %s", core_edges,
+                       outcome_name(rx_outcome[frame])));
+      if (data !== {24'd0, old_value} && data !== {24'd0, new_value})
+        fail($sformatf("LAYER_MASK is %h after a ring reset in its write, neither %h nor %h", data, old_value,
+                       new_value));
+      else if (!coincident && core_edges <= 2 && data !== {24'd0, old_value})
+        fail($sformatf("ring reset after core edge %0d of a LAYER_MASK write's send did not end it", core_edges));
+      else if (!coincident && core_edges >= 3 && data !== {24'd0, new_value})
+        fail($sformatf("ring reset after core edge %0d of a LAYER_MASK write's send stopped it", core_edges));
+      $display("ring reset after core edge %0d of a LAYER_MASK write's send: %s%s", core_edges,
+               data === {24'd0, new_value} ? "new" : "old", coincident ? "; a core edge fell at the send edge" : "");
+
+      // the requests follow the value that the read found
+      mask_set(core_edge + 1, data[7:0]);
+      for (int index = 0; index < 8; index++)
+        send_built_crossing(int'(random_below(2)));
+      hub_idle(12);
+      requests_quiet();
+      old_value = data[7:0];
+    end
+    mask_tracking = 1'b1;
+  endtask
+
+  task automatic run_revision(string name);
+    case (name)
+      "layer_single": run_layer_single();
+      "layer_change": run_layer_change();
+      "layer_registers": run_layer_registers();
+      "layer_core_reset": run_layer_core_reset();
+      "layer_ring_reset": run_layer_ring_reset();
+      default: fail({"unknown test ", name});
+    endcase
+  endtask
+
+  // Sign-off takes at most twelve runs, so a revision run follows a base run
+  // in the same simulation, after a core reset, when +then names it.
+  task automatic run_revision_then();
+    string name;
+    if (!$value$plusargs("then=%s", name))
+      return;
+    traffic_on = 1'b0;
+    other_traffic_on = 1'b0;
+    ring_quiet();
+    hub_idle(12);
+    requests_quiet();
+    core_reset_pulse(16);
+    hub_idle(24);
+    ring_quiet();
+    $display("then %s", name);
+    run_revision(name);
+  endtask
