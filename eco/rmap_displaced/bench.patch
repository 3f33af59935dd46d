Testbench of rmap_displaced: hooks in tb/rmap_tb.sv and the revision's runs in tb/rmap_tb_displaced.svh
--- a/tb/rmap_tb.sv
+++ b/tb/rmap_tb.sv
@@ -775,5 +775,5 @@
 
   task automatic load_case(string name);
-    string path = {"tests/cases/", name, ".hex"};
+    string path = {"tests/cases/", revision_case(name), ".hex"};
     for (int index = 0; index < STREAM_WORDS; index++)
       stream[index] = '0;
@@ -1728,4 +1728,6 @@
   endtask
 
+  `include "rmap_tb_displaced.svh"
+
   // ---------------------------------------------------------------------------
   // Main sequence
@@ -1797,6 +1799,7 @@
       end
       "run_change": run_run_change();
-      default: fail({"unknown test ", test_name});
+      default: run_revision(test_name);
     endcase
+    run_revision_then();
 
     traffic_on = 1'b0;
--- /dev/null
+++ b/tb/rmap_tb_displaced.svh
@@ -0,0 +1,242 @@
+// Runs of the rmap_displaced revision, included by the testbench
+
+  localparam logic [7:0] DV_CONTROL = 8'h08;
+  localparam logic [7:0] BEAM_HALF_DV = 8'h13;
+
+  // The registers case writes every register, these two included, so this
+  // revision reads its own copy of it.
+  function automatic string revision_case(string name);
+    if (name == "registers")
+      return "displaced_base_registers";
+    return name;
+  endfunction
+
+  task automatic setup_displaced_traffic();
+    play_case("traffic_tables");
+    play_case("displaced_traffic_config");
+    load_crossings("displaced_traffic_objects");
+  endtask
+
+  // register values that later reads must find again
+  logic [31:0] kept_dv_control;
+  logic [31:0] kept_beam_half_dv [LANES];
+
+  task automatic keep_displaced();
+    read_value(DV_CONTROL, int'(random_below(8)), kept_dv_control);
+    for (int lane = 0; lane < LANES; lane++)
+      read_value(BEAM_HALF_DV, lane, kept_beam_half_dv[lane]);
+    if (kept_dv_control[0] !== 1'b1)
+      fail($sformatf("DV_CONTROL reads %h after the directed configuration enabled it", kept_dv_control));
+  endtask
+
+  task automatic check_displaced(string what);
+    check_read(DV_CONTROL, int'(random_below(8)), kept_dv_control, what);
+    for (int lane = 0; lane < LANES; lane++)
+      check_read(BEAM_HALF_DV, lane, kept_beam_half_dv[lane], what);
+  endtask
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
+  // bridge waits for, so a frame can start at the fifth. The rise's edge is
+  // noted by another process, which runs before the next ring edge.
+  task automatic wait_ring_reset_end(output longint start);
+    @(posedge ring_clk);
+    #2;
+    start = ring_rise_edge + 4;
+  endtask
+
+  // Writes of both registers against traffic: refused while RUN is 1 and
+  // taken at the minimum spacing after RUN is cleared. The pipeline drains
+  // within 10 core cycles, far inside the spacing, so the refusal for a
+  // pipeline that has not drained cannot be reached from the ports.
+  task automatic displaced_against_traffic();
+    logic [2:0] outcome;
+
+    setup_displaced_traffic();
+    keep_displaced();
+    traffic_max_gap = 2;
+    traffic_on = 1'b1;
+    repeat (100)
+      @(posedge ring_clk);
+
+    clear_status();
+    ring_write(DV_CONTROL, 32'h0000_0000, REFUSED, outcome);
+    ring_write(BEAM_HALF_DV, 32'h0000_00ff, REFUSED, outcome);
+    check_displaced("after writes refused while running");
+    check_read(STATUS, 0, REFUSED_BIT, "after writes refused while running");
+    check_read(STATUS, 0, 0, "after it was read");
+    repeat (100)
+      @(posedge ring_clk);
+
+    ring_write(CONTROL, ALL_LANES << 8, DONE, outcome);
+    ring_write(BEAM_HALF_DV, 32'h0000_0011, DONE, outcome);
+    ring_write(DV_CONTROL, 32'h0000_0000, DONE, outcome);
+    for (int lane = 0; lane < LANES; lane++)
+      check_read(BEAM_HALF_DV, lane, 32'h0000_0011, "written at the spacing after RUN was cleared");
+    check_read(DV_CONTROL, 0, 0, "written at the spacing after RUN was cleared");
+    check_read(STATUS, 0, 0, "after writes while stopped");
+
+    // the configuration back, and the requests follow the model again
+    play_case("displaced_traffic_config");
+    repeat (200)
+      @(posedge ring_clk);
+    traffic_stop();
+  endtask
+
+  // Resets with both registers set: a core reset alone clears them, a ring
+  // reset alone keeps them, and a broadcast write of BEAM_HALF_DV cut by a
+  // ring reset leaves every lane with the same value.
+  task automatic run_displaced_resets();
+    int frame;
+    longint start;
+    int count;
+    logic [31:0] lane_value [LANES];
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+
+    setup_displaced_traffic();
+    keep_displaced();
+
+    // a core reset alone in mid-traffic
+    for (int trial = 0; trial < 2; trial++) begin
+      ring_quiet();
+      fork
+        begin
+          core_until(core_edge + 20 + random_below(20));
+          core_reset_fall();
+        end
+        for (int index = 0; index < 30; index++)
+          send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
+      join
+      count = 4 + int'(random_below(12));
+      for (int index = 0; index < count; index++)
+        send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
+      core_reset_rise();
+
+      // the crossing at the fourth edge after the rise is the first one taken,
+      // and with RUN at 0 its request is empty
+      hub_idle(2);
+      for (int index = 0; index < 6; index++)
+        send_crossing(int'(random_below(crossings_loaded)), 0, traffic_bx++);
+
+      start = first_frame_after_core_reset();
+      frame = ring_post(8'(random_below(8)), DV_CONTROL, random32(), 8, 1'b0, start);
+      ring_wait(frame);
+      if (placed(frame, start) && (rx_outcome[frame] != DONE || rx_data[frame] !== 0))
+        fail($sformatf("first read of DV_CONTROL after a core reset is %s with %h", outcome_name(rx_outcome[frame]),
+                       rx_data[frame]));
+      for (int lane = 0; lane < LANES; lane++)
+        check_read(BEAM_HALF_DV, lane, 0, "after a core reset");
+      hub_idle(12);
+      requests_quiet();
+
+      // the tables survive, so the configuration alone brings the widening back
+      play_case("displaced_traffic_config");
+      check_displaced("configured again after a core reset");
+      for (int index = 0; index < 40; index++)
+        send_crossing(int'(random_below(crossings_loaded)), int'(random_below(2)), traffic_bx++);
+      hub_idle(12);
+      requests_quiet();
+    end
+
+    // a ring reset alone in mid-traffic, and a frame in the first cycle after it
+    traffic_max_gap = 2;
+    traffic_on = 1'b1;
+    for (int trial = 0; trial < 4; trial++) begin
+      ring_quiet();
+      repeat (30 + random_below(40))
+        @(posedge ring_clk);
+      ring_reset_pulse(4 + int'(random_below(8)));
+      wait_ring_reset_end(start);
+      frame = ring_post(8'(random_below(8)), DV_CONTROL, random32(), 8, 1'b0, start);
+      ring_wait(frame);
+      if (placed(frame, start) && (rx_outcome[frame] != DONE || rx_data[frame] !== kept_dv_control))
+        fail($sformatf("first read of DV_CONTROL after a ring reset is %s with %h, want %h",
+                       outcome_name(rx_outcome[frame]), rx_data[frame], kept_dv_control));
+      check_displaced("after a ring reset in mid-traffic");
+    end
+    traffic_stop();
+
+    // broadcast writes: all lanes agree whatever the phase of the reset
+    write_register(CONTROL, ALL_LANES << 8);
+    old_value = 32'h0000_0040;
+    write_register(BEAM_HALF_DV, old_value);
+    for (int trial = 0; trial < 20; trial++) begin
+      new_value = 32'(8'(old_value + 1 + random_below(200)));
+      ring_quiet();
+      start = free_slot();
+      frame = ring_post(write_command(), BEAM_HALF_DV, new_value, 8, 1'b0, start);
+      ring_until(start + 3 + trial / 2);
+      ring_reset_pulse(4 + int'(random_below(4)));
+      ring_wait(frame);
+      ring_ready();
+      for (int lane = 0; lane < LANES; lane++)
+        read_value(BEAM_HALF_DV, lane, lane_value[lane]);
+      for (int lane = 1; lane < LANES; lane++)
+        if (lane_value[lane] !== lane_value[0])
+          fail($sformatf("BEAM_HALF_DV differs between lanes after a ring reset in its write (trial %0d): %h %h",
+                         trial, lane_value[0], lane_value[lane]));
+      if (lane_value[0] !== old_value && lane_value[0] !== new_value)
+        fail($sformatf("BEAM_HALF_DV is %h after a ring reset in its write, neither %h nor %h", lane_value[0],
+                       old_value, new_value));
+      if (rx_outcome[frame] == DONE && lane_value[0] !== new_value)
+        fail("a broadcast write of BEAM_HALF_DV that left marked done was not performed");
+      if (rx_outcome[frame] != NO_STATUS && rx_outcome[frame] != DONE)
+        fail($sformatf("a broadcast write of BEAM_HALF_DV cut by a ring reset is %s", outcome_name(rx_outcome[frame])));
+      $display("ring reset %0d cycles into a broadcast write: %s, BEAM_HALF_DV %s in every lane", 3 + trial / 2,
+               outcome_name(rx_outcome[frame]), lane_value[0] === new_value ? "new" : "old");
+      old_value = lane_value[0];
+    end
+    check_read(DV_CONTROL, 0, kept_dv_control, "after ring resets in writes of BEAM_HALF_DV");
+
+    // the configuration comes back whole and the requests follow the model
+    play_case("displaced_traffic_config");
+    for (int index = 0; index < 40; index++)
+      send_crossing(int'(random_below(crossings_loaded)), int'(random_below(2)), traffic_bx++);
+    hub_idle(12);
+    requests_quiet();
+  endtask
+
+  task automatic run_revision(string name);
+    case (name)
+      "displaced": play_case("displaced_objects");
+      "displaced_limits": play_case("displaced_limits");
+      "displaced_off": play_case("displaced_off");
+      "displaced_registers": begin
+        play_case("displaced_registers");
+        displaced_against_traffic();
+      end
+      "displaced_resets": run_displaced_resets();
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
