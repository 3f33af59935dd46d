Testbench of rmap_eta_flag: hooks in tb/rmap_tb.sv and the revision's runs in tb/rmap_tb_eta_flag.svh
--- a/tb/rmap_tb.sv
+++ b/tb/rmap_tb.sv
@@ -573,4 +573,5 @@
     rx_outcome[frame] = outcome;
     rx_done[frame] = 1'b1;
+    revision_frame(frame);
   endfunction
 
@@ -724,5 +725,5 @@
     if (outcome != DONE)
       fail($sformatf("read of register %h lane %0d %s is %s", register, lane, what, outcome_name(outcome)));
-    else if (data !== want)
+    else if (data !== revision_want(register, want, data))
       fail($sformatf("read of register %h lane %0d %s gives %h, want %h", register, lane, what, data, want));
   endtask
@@ -1728,4 +1729,6 @@
   endtask
 
+  `include "rmap_tb_eta_flag.svh"
+
   // ---------------------------------------------------------------------------
   // Main sequence
@@ -1797,6 +1800,7 @@
       end
       "run_change": run_run_change();
-      default: fail({"unknown test ", test_name});
+      default: run_revision(test_name);
     endcase
+    run_revision_then();
 
     traffic_on = 1'b0;
--- /dev/null
+++ b/tb/rmap_tb_eta_flag.svh
@@ -0,0 +1,570 @@
+// Runs of the rmap_eta_flag revision and the scoreboard of STATUS.ETA_RANGE,
+// included by the testbench
+
+  localparam logic [7:0] CURV_MAX_REGISTER = 8'h03;
+  localparam logic [7:0] TYPE_MASK_LO_REGISTER = 8'h04;
+  localparam logic [7:0] TYPE_MASK_HI_REGISTER = 8'h05;
+  localparam logic [31:0] ETA_RANGE = 32'h4;
+  localparam int EDGE_HISTORY = 1024;
+
+  // ---------------------------------------------------------------------------
+  // Edge times, to find c1 of a STATUS read
+
+  longint core_edges_seen = 0;
+  longint ring_edges_seen = 0;
+  realtime core_edge_time [EDGE_HISTORY];
+  realtime ring_edge_time [EDGE_HISTORY];
+
+  always @(posedge core_clk) begin
+    core_edges_seen++;
+    core_edge_time[int'(core_edges_seen % EDGE_HISTORY)] = $realtime;
+  end
+
+  always @(posedge ring_clk) begin
+    ring_edges_seen++;
+    ring_edge_time[int'(ring_edges_seen % EDGE_HISTORY)] = $realtime;
+  end
+
+  // the first core edge after a ring edge that has passed (c1)
+  function automatic longint core_edge_after(longint ring_number);
+    realtime ring_time = ring_edge_time[int'(ring_number % EDGE_HISTORY)];
+    longint edge_number = core_edges_seen;
+    while (edge_number > core_edges_seen - EDGE_HISTORY + 2 &&
+           core_edge_time[int'((edge_number - 1) % EDGE_HISTORY)] > ring_time)
+      edge_number--;
+    return edge_number;
+  endfunction
+
+  // the same for a ring edge still to come, from the measured core period
+  function automatic longint predicted_core_edge_after(longint ring_number);
+    realtime ring_time;
+    realtime core_time;
+    real period;
+    ring_time = ring_edge_time[int'(ring_edges_seen % EDGE_HISTORY)] +
+                real'(ring_number - ring_edges_seen) * ring_period;
+    core_time = core_edge_time[int'(core_edges_seen % EDGE_HISTORY)];
+    period = (core_time - core_edge_time[int'((core_edges_seen - 512) % EDGE_HISTORY)]) / 512.0;
+    return core_edges_seen + longint'($floor((ring_time - core_time) / period)) + 1;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Cuts as the chip holds them, from the writes that left marked done
+
+  logic [7:0] cut_eta_base = '0;
+  logic [7:0] cut_curv_max = '0;
+  logic [63:0] cut_type_mask = '0;
+  bit cuts_known = 1'b1;
+
+  function automatic bit cut_register(logic [7:0] register);
+    return register == ETA_BASE || register == CURV_MAX_REGISTER || register == TYPE_MASK_LO_REGISTER ||
+           register == TYPE_MASK_HI_REGISTER;
+  endfunction
+
+  function automatic bit object_counts(logic [31:0] word);
+    int curvature = int'(signed'(word[13:6]));
+    int eta = int'(word[31:24]);
+    if (!cut_type_mask[word[5:0]])
+      return 1'b0;
+    if ((curvature < 0 ? -curvature : curvature) > int'(cut_curv_max))
+      return 1'b0;
+    return eta < int'(cut_eta_base) || eta > int'(cut_eta_base) + 127;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // ETA_RANGE events, by the core edge that sets the bit. An event is sure
+  // unless the bench cannot tell whether its crossing ran with RUN at 1.
+
+  longint eta_event_edge [$];
+  bit eta_event_sure [$];
+  longint eta_reset_edge = -1000;
+  longint eta_core_release = -1000;
+  longint eta_ring_release = -1000;
+  bit eta_in_reset = 1'b1;
+  bit eta_second_beat = 1'b0;
+  bit eta_crossing_taken = 1'b0;
+  bit eta_crossing_possible = 1'b0;
+  bit eta_crossing_sure = 1'b0;
+  bit eta_ring_was_reset = 1'b0;
+
+  function automatic void eta_beat(longint set_edge);
+    bit found = 1'b0;
+    if (!eta_crossing_taken || !eta_crossing_possible)
+      return;
+    for (int lane = 0; lane < LANES; lane++)
+      if (obj_valid[lane] === 1'b1 && object_counts(obj_data[32*lane +: 32]))
+        found = 1'b1;
+    if (found) begin
+      eta_event_edge.push_back(set_edge);
+      eta_event_sure.push_back(eta_crossing_sure);
+    end
+  endfunction
+
+  // The hub ports as the core samples them, edge by edge. A core reset
+  // clears the bit and the cuts, and ends the crossings in flight.
+  function automatic void eta_watch();
+    longint edge_number = core_edge;
+    if (!core_rst_n) begin
+      if (!eta_in_reset)
+        eta_reset_edge = edge_number;
+      eta_in_reset = 1'b1;
+      eta_event_edge.delete();
+      eta_event_sure.delete();
+      cut_eta_base = '0;
+      cut_curv_max = '0;
+      cut_type_mask = '0;
+      cuts_known = 1'b1;
+      eta_second_beat = 1'b0;
+      return;
+    end
+    if (eta_in_reset) begin
+      eta_in_reset = 1'b0;
+      eta_core_release = edge_number + 3;
+    end
+    if (eta_second_beat) begin
+      eta_second_beat = 1'b0;
+      eta_beat(edge_number + 2);
+    end else if (obj_start === 1'b1) begin
+      eta_second_beat = 1'b1;
+      eta_crossing_taken = core_normal_from <= edge_number;
+      eta_crossing_possible = run_value != 0 || (run_changing && run_target != 0);
+      eta_crossing_sure = !run_changing && cuts_known;
+      eta_beat(edge_number + 2);
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    #2;
+    eta_watch();
+  end
+
+  // the core edge at which the bridge has left its reset
+  always @(posedge ring_clk) begin
+    #2;
+    if (ring_reset_active)
+      eta_ring_was_reset = 1'b1;
+    else if (eta_ring_was_reset) begin
+      eta_ring_was_reset = 1'b0;
+      eta_ring_release = core_edges_seen;
+    end
+  end
+
+  // A STATUS read that left marked done. Events up to c4 must be in it and
+  // are cleared, events at c5 and c6 may be, and later ones stay. The control
+  // station may take a read later in the windows after a reset.
+  function automatic void eta_read(int frame);
+    longint first;
+    longint sure_edge;
+    longint late_edge;
+    longint window_end;
+    bit value;
+    bit must = 1'b0;
+    bit may = 1'b0;
+    longint kept_edge [$];
+    bit kept_sure [$];
+
+    first = core_edge_after(tx_start[frame] + 3);
+    if (eta_reset_edge >= first - 40)
+      return;
+    sure_edge = first + 3;
+    late_edge = first + 5;
+    window_end = eta_core_release + 16;
+    if (eta_ring_release + 28 > window_end)
+      window_end = eta_ring_release + 28;
+    if (window_end + 6 > late_edge)
+      late_edge = window_end + 6;
+
+    may = !cuts_known;
+    foreach (eta_event_edge[index]) begin
+      if (eta_event_edge[index] <= sure_edge && eta_event_sure[index])
+        must = 1'b1;
+      if (eta_event_edge[index] <= late_edge)
+        may = 1'b1;
+    end
+    value = rx_data[frame][2];
+    if (value && !may)
+      fail($sformatf("STATUS read with c1 at core edge %0d returns ETA_RANGE, but no object that counts came before it",
+                     first));
+    if (!value && must)
+      fail($sformatf("STATUS read with c1 at core edge %0d misses ETA_RANGE, set at core edge %0d or earlier", first,
+                     sure_edge));
+
+    foreach (eta_event_edge[index]) begin
+      if (eta_event_edge[index] <= sure_edge)
+        continue;
+      kept_edge.push_back(eta_event_edge[index]);
+      kept_sure.push_back(eta_event_sure[index] && !(value && eta_event_edge[index] <= late_edge));
+    end
+    eta_event_edge = kept_edge;
+    eta_event_sure = kept_sure;
+  endfunction
+
+  // Every frame to this chip once it has left: writes of the cuts, and STATUS
+  // reads for the scoreboard. A write cut by a core or ring reset may or may
+  // not have been performed, so the cuts are then unknown.
+  function automatic void revision_frame(int frame);
+    logic [31:0] data;
+    if (!tx_own[frame] || tx_length[frame] < 8)
+      return;
+    for (int index = 0; index < 4; index++)
+      data[8*index +: 8] = tx_byte[frame][3 + index];
+    if (tx_byte[frame][1][7]) begin
+      if (!cut_register(tx_byte[frame][2]))
+        return;
+      if (core_fall_ring_edge >= tx_start[frame] - 2 && core_fall_ring_edge > 0) begin
+        if (rx_outcome[frame] == DONE)
+          cuts_known = 1'b0;
+        return;
+      end
+      if (rx_outcome[frame] == NO_STATUS)
+        cuts_known = 1'b0;
+      if (rx_outcome[frame] != DONE)
+        return;
+      case (tx_byte[frame][2])
+        ETA_BASE: cut_eta_base = data[7:0];
+        CURV_MAX_REGISTER: cut_curv_max = data[7:0];
+        TYPE_MASK_LO_REGISTER: cut_type_mask[31:0] = data;
+        TYPE_MASK_HI_REGISTER: cut_type_mask[63:32] = data;
+        default: ;
+      endcase
+    end else if (tx_byte[frame][2] == STATUS && rx_outcome[frame] == DONE) begin
+      eta_read(frame);
+    end
+  endfunction
+
+  // check_read judges the other STATUS bits, the scoreboard this one
+  function automatic logic [31:0] revision_want(logic [7:0] register, logic [31:0] want, logic [31:0] data);
+    if (register != STATUS)
+      return want;
+    return (want & ~ETA_RANGE) | (data & ETA_RANGE);
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Crossings of the directed runs: objects outside the table in every
+  // crossing, none that counts, and one outside object in slot i % LANES of
+  // beat i / LANES
+
+  int outside_first = 0;
+  int outside_count = 0;
+  int inside_first = 0;
+  int inside_count = 0;
+  int single_first = 0;
+
+  task automatic load_crossing_set(string name, int first, output int count);
+    int position = 1;
+    load_case(name);
+    count = 0;
+    while (stream[position][31:24] == 8'h03 && first + count < MAX_CROSSINGS) begin
+      position = take_crossing(position, first + count);
+      count++;
+    end
+    if (count == 0)
+      fail({"no crossings in case ", name});
+  endtask
+
+  task automatic setup_eta_traffic();
+    int count;
+    play_case("traffic_tables");
+    play_case("traffic_config");
+    load_crossing_set("eta_flag_outside", 0, outside_count);
+    inside_first = outside_count;
+    load_crossing_set("eta_flag_inside", inside_first, inside_count);
+    single_first = inside_first + inside_count;
+    load_crossing_set("eta_flag_single", single_first, count);
+    if (count != 2 * LANES)
+      fail($sformatf("eta_flag_single holds %0d crossings, not %0d", count, 2 * LANES));
+    crossings_loaded = outside_count + inside_count;
+  endtask
+
+  function automatic int outside_crossing();
+    return outside_first + int'(random_below(outside_count));
+  endfunction
+
+  function automatic int single_crossing(int lane, int beat);
+    return single_first + beat * LANES + lane;
+  endfunction
+
+  task automatic eta_bit(bit want, string what);
+    logic [31:0] value;
+    read_value(STATUS, int'(random_below(8)), value);
+    if (value[2] !== want)
+      fail($sformatf("ETA_RANGE reads %b %s, want %b", value[2], what, want));
+  endtask
+
+  // The fourth ring edge after the rise samples the idle cycle that the
+  // bridge waits for, so a frame can start at the fifth. The rise's edge is
+  // noted by another process, which runs before the next ring edge.
+  task automatic wait_ring_reset_end(output longint start);
+    @(posedge ring_clk);
+    #2;
+    start = ring_rise_edge + 4;
+  endtask
+
+  // return when the next hub cycle is sampled at core edge target
+  task automatic hub_until(longint target);
+    hub_idle(1);
+    while (core_edge + 2 < target)
+      hub_idle(1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Runs
+
+  // The set edge of one object swept from c3 to c9 of a STATUS read, each
+  // read followed by a second, events in the clearing of a read, a short
+  // status read, an event while the ring and the hub are idle, and sustained
+  // traffic outside the table.
+  task automatic run_eta_status();
+    int frame;
+    int lane;
+    int beat;
+    int offset;
+    int hits [10];
+    longint start;
+    longint target;
+    longint set_edge;
+    logic [31:0] value;
+    bit first_value;
+
+    setup_eta_traffic();
+    clear_status();
+    hub_idle(200);
+    eta_bit(1'b0, "while idle with nothing sent");
+
+    for (int index = 0; index < 10; index++)
+      hits[index] = 0;
+    for (int trial = 0; trial < 28; trial++) begin
+      offset = 3 + trial % 7;
+      lane = int'(random_below(LANES));
+      beat = int'(random_below(2));
+      ring_quiet();
+      start = free_slot();
+      frame = ring_post(8'(random_below(8)), STATUS, random32(), 8, 1'b0, start);
+      target = predicted_core_edge_after(start + 3) + offset - 1 - 2 - beat;
+      hub_until(target);
+      set_edge = core_edge + 4 + beat;
+      send_crossing(single_crossing(lane, beat), 0, traffic_bx++);
+      ring_wait(frame);
+      if (!placed(frame, start) || rx_outcome[frame] != DONE) begin
+        fail($sformatf("STATUS read of the sweep is %s", outcome_name(rx_outcome[frame])));
+        continue;
+      end
+      offset = int'(set_edge - core_edge_after(start + 3)) + 1;
+      first_value = rx_data[frame][2];
+      read_value(STATUS, int'(random_below(8)), value);
+      if (offset >= 0 && offset < 10)
+        hits[offset]++;
+      if (offset <= 4 && (first_value !== 1'b1 || value[2] !== 1'b0))
+        fail($sformatf("ETA_RANGE set at c%0d: the reads return %b then %b, want 1 then 0", offset, first_value,
+                       value[2]));
+      if (offset >= 7 && (first_value !== 1'b0 || value[2] !== 1'b1))
+        fail($sformatf("ETA_RANGE set at c%0d: the reads return %b then %b, want 0 then 1", offset, first_value,
+                       value[2]));
+      if ((offset == 5 || offset == 6) && first_value === value[2])
+        fail($sformatf("ETA_RANGE set at c%0d: the reads return %b then %b, want exactly one 1", offset, first_value,
+                       value[2]));
+      $display("ETA_RANGE set at c%0d: reads %b then %b", offset, first_value, value[2]);
+    end
+    for (int index = 3; index <= 9; index++)
+      if (hits[index] == 0)
+        fail($sformatf("the sweep never set ETA_RANGE at c%0d", index));
+
+    // an event around the clearing of a read that returned the bit: the status
+    // byte leaves at ring edge 23 of the frame, and the clear follows
+    for (int trial = 0; trial < 14; trial++) begin
+      lane = int'(random_below(LANES));
+      beat = int'(random_below(2));
+      ring_quiet();
+      start = free_slot();
+      frame = ring_post(8'(random_below(8)), STATUS, random32(), 8, 1'b0, start);
+      send_crossing(single_crossing(int'(random_below(LANES)), 0), 0, traffic_bx++);
+      target = predicted_core_edge_after(start + 7 + FORWARD) - 4 + trial - 2 - beat;
+      hub_until(target);
+      send_crossing(single_crossing(lane, beat), 0, traffic_bx++);
+      ring_wait(frame);
+      if (rx_outcome[frame] != DONE || rx_data[frame][2] !== 1'b1)
+        fail($sformatf("STATUS read before an event in its clearing is %s with %h", outcome_name(rx_outcome[frame]),
+                       rx_data[frame]));
+      eta_bit(1'b1, $sformatf("after an event %0d core cycles from the status byte of the read before", trial - 4));
+      eta_bit(1'b0, "after it was read");
+    end
+
+    // A three-byte status read returns the bit and clears nothing, also when a
+    // completed write follows it (finding E1).
+    send_crossing(single_crossing(int'(random_below(LANES)), int'(random_below(2))), 0, traffic_bx++);
+    hub_idle(12);
+    frame = ring_post(8'(random_below(8)), STATUS, random32(), 3);
+    ring_wait(frame);
+    write_register(CONTROL, 32'h0000_0001 | (ALL_LANES << 8));
+    read_value(STATUS, int'(random_below(8)), value);
+    if (value !== (ETA_RANGE | FRAMING))
+      fail($sformatf("STATUS after a three-byte status read and a write is %h, want %h", value, ETA_RANGE | FRAMING));
+    eta_bit(1'b0, "after it was read");
+
+    // an event while the ring and the hub are idle
+    send_crossing(single_crossing(int'(random_below(LANES)), int'(random_below(2))), 0, traffic_bx++);
+    hub_idle(2000);
+    eta_bit(1'b1, "after an event and a quiet ring and hub");
+    eta_bit(1'b0, "after it was read");
+
+    // sustained traffic outside the table: every read returns the bit
+    crossings_loaded = outside_count;
+    traffic_max_gap = 1;
+    traffic_on = 1'b1;
+    repeat (20)
+      @(posedge ring_clk);
+    for (int count = 0; count < 12; count++)
+      eta_bit(1'b1, "under sustained traffic outside the table");
+    traffic_stop();
+    eta_bit(1'b1, "after the traffic stopped");
+    eta_bit(1'b0, "after it was read");
+  endtask
+
+  // With the bit set: a core reset alone clears it, a ring reset alone keeps
+  // it, and a STATUS read cut short by a ring reset clears nothing, also when
+  // a completed write follows it (finding E1).
+  task automatic run_eta_resets();
+    int frame;
+    int count;
+    longint start;
+
+    setup_eta_traffic();
+
+    // a core reset alone in mid-traffic
+    for (int trial = 0; trial < 2; trial++) begin
+      ring_quiet();
+      fork
+        begin
+          core_until(core_edge + 16 + random_below(16));
+          core_reset_fall();
+        end
+        for (int index = 0; index < 24; index++)
+          send_crossing(outside_crossing(), 0, traffic_bx++);
+      join
+      count = 4 + int'(random_below(12));
+      for (int index = 0; index < count; index++)
+        send_crossing(outside_crossing(), 0, traffic_bx++);
+      core_reset_rise();
+
+      // the crossing at the fourth edge after the rise is the first one taken,
+      // and with RUN at 0 it sets nothing
+      hub_idle(2);
+      for (int index = 0; index < 6; index++)
+        send_crossing(outside_crossing(), 0, traffic_bx++);
+
+      start = core_rise_ring_edge + 6;
+      if (start < core_fall_ring_edge + 12)
+        start = core_fall_ring_edge + 12;
+      if (start < own_last_start + SPACING)
+        start = own_last_start + SPACING;
+      if (start < ring_edge + 2)
+        start = ring_edge + 2;
+      frame = ring_post(8'(random_below(8)), STATUS, random32(), 8, 1'b0, start);
+      ring_wait(frame);
+      if (placed(frame, start) && (rx_outcome[frame] != DONE || rx_data[frame] !== 0))
+        fail($sformatf("first STATUS read after a core reset is %s with %h", outcome_name(rx_outcome[frame]),
+                       rx_data[frame]));
+      for (int index = 0; index < 8; index++)
+        send_crossing(outside_crossing(), int'(random_below(3)), traffic_bx++);
+      hub_idle(12);
+      eta_bit(1'b0, "while RUN is 0 after a core reset");
+
+      play_case("traffic_config");
+      send_crossing(outside_crossing(), 0, traffic_bx++);
+      hub_idle(12);
+      eta_bit(1'b1, "once RUN is set again after a core reset");
+      eta_bit(1'b0, "after it was read");
+      requests_quiet();
+    end
+
+    // a ring reset alone in mid-traffic, and a read in the first cycle after it
+    traffic_max_gap = 2;
+    traffic_on = 1'b1;
+    for (int trial = 0; trial < 3; trial++) begin
+      ring_quiet();
+      repeat (30 + random_below(30))
+        @(posedge ring_clk);
+      ring_reset_pulse(4 + int'(random_below(8)));
+      wait_ring_reset_end(start);
+      frame = ring_post(8'(random_below(8)), STATUS, random32(), 8, 1'b0, start);
+      ring_wait(frame);
+      if (placed(frame, start) && rx_outcome[frame] != DONE)
+        fail($sformatf("first STATUS read after a ring reset is %s", outcome_name(rx_outcome[frame])));
+    end
+    traffic_stop();
+
+    // the bit survives a ring reset
+    clear_status();
+    send_crossing(single_crossing(int'(random_below(LANES)), int'(random_below(2))), 0, traffic_bx++);
+    hub_idle(12);
+    ring_quiet();
+    ring_reset_pulse(4 + int'(random_below(8)));
+    wait_ring_reset_end(start);
+    frame = ring_post(8'(random_below(8)), STATUS, random32(), 8, 1'b0, start);
+    ring_wait(frame);
+    if (placed(frame, start) && (rx_outcome[frame] != DONE || rx_data[frame][2] !== 1'b1))
+      fail($sformatf("first STATUS read after a ring reset is %s with %h, want ETA_RANGE",
+                     outcome_name(rx_outcome[frame]), rx_data[frame]));
+    eta_bit(1'b0, "after it was read");
+
+    // an object during a ring reset sets the bit
+    ring_quiet();
+    ring_reset_fall();
+    repeat (3)
+      @(negedge ring_clk);
+    send_crossing(single_crossing(int'(random_below(LANES)), int'(random_below(2))), 0, traffic_bx++);
+    repeat (2)
+      @(negedge ring_clk);
+    ring_reset_rise();
+    ring_ready();
+    eta_bit(1'b1, "after an object during a ring reset");
+    eta_bit(1'b0, "after it was read");
+
+    // a STATUS read cut short by a ring reset clears nothing
+    for (int trial = 0; trial < 8; trial++) begin
+      send_crossing(single_crossing(int'(random_below(LANES)), int'(random_below(2))), 0, traffic_bx++);
+      hub_idle(12);
+      ring_quiet();
+      start = free_slot();
+      frame = ring_post(8'(random_below(8)), STATUS, random32(), 8, 1'b0, start);
+      ring_until(start + 4 + 2 * trial);
+      ring_reset_pulse(4 + int'(random_below(4)));
+      ring_wait(frame);
+      ring_ready();
+      if (rx_outcome[frame] != NO_STATUS)
+        fail($sformatf("a STATUS read cut by a ring reset at byte %0d left %s", 4 + 2 * trial,
+                       outcome_name(rx_outcome[frame])));
+      if (trial % 2 == 1)
+        write_register(CONTROL, 32'h0000_0001 | (ALL_LANES << 8));
+      eta_bit(1'b1, $sformatf("after a read cut by a ring reset at byte %0d%s", 4 + 2 * trial,
+                              trial % 2 == 1 ? " and a completed write" : ""));
+      eta_bit(1'b0, "after it was read");
+    end
+  endtask
+
+  task automatic run_revision(string name);
+    case (name)
+      "eta_range": play_case("eta_flag_range");
+      "eta_rejected": play_case("eta_flag_rejected");
+      "eta_status": run_eta_status();
+      "eta_resets": run_eta_resets();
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
