diff -ruN a/rtl/rmap.sv b/rtl/rmap.sv
--- a/rtl/rmap.sv
+++ b/rtl/rmap.sv
@@ -73,6 +73,7 @@
   logic [31:0] core_read_data;
   logic        run;
   logic        pipeline_drained;
+  logic [7:0]  layer_mask;
 
   rmap_ring_bridge u_ring_bridge (
     .ring_clk                 (ring_clk),
@@ -128,7 +129,8 @@
     .station_out_lane_mask    (link_lane_mask[0]),
     .station_out_data         (link_data[0]),
     .run                      (run),
-    .pipeline_drained         (pipeline_drained)
+    .pipeline_drained         (pipeline_drained),
+    .layer_mask               (layer_mask)
   );
 
   // Input stage
@@ -217,6 +219,7 @@
       .station_out_lane      (link_lane[lane + 2]),
       .station_out_lane_mask (link_lane_mask[lane + 2]),
       .station_out_data      (link_data[lane + 2]),
+      .layer_mask            (layer_mask),
       .lane_request          (lane_request[256*lane +: 256])
     );
   end
diff -ruN a/rtl/rmap_control_station.sv b/rtl/rmap_control_station.sv
--- a/rtl/rmap_control_station.sv
+++ b/rtl/rmap_control_station.sv
@@ -42,7 +42,8 @@
   output logic [31:0]      station_out_data,
 
   output logic             run,
-  input  logic             pipeline_drained
+  input  logic             pipeline_drained,
+  output logic [7:0]       layer_mask
 );
 
   // Core cycles after a core reset is first asserted during which request
@@ -196,6 +197,7 @@
   logic [LANES-1:0] control_lane_mask;
   logic        is_control;
   logic        is_status;
+  logic        is_layer_mask;
   logic        needs_stop;
   logic        deciding;
   logic        refuse;
@@ -205,6 +207,7 @@
 
   assign is_control  = access_address == ADDRESS_CONTROL;
   assign is_status   = access_address == ADDRESS_STATUS;
+  assign is_layer_mask = access_address == ADDRESS_LAYER_MASK;
   assign needs_stop  = access_write ? !is_control : access_address == ADDRESS_TABLE_DATA;
   assign deciding    = state == STATE_DECIDE;
   assign refuse      = deciding && needs_stop && (control_run || !pipeline_drained);
@@ -256,15 +259,32 @@
   );
 
   // Held request capture
+  // A LAYER_MASK write is performed as it is taken and then goes round the
+  // stations as a read of its address, so that it is never refused for RUN
+  // and leaves every station's write path as it is.
+  logic mask_write;
+
+  assign mask_write = ring_request_write && ring_request_address == ADDRESS_LAYER_MASK;
+
   always_ff @(posedge station_clock) begin
     if (take) begin
-      access_write   <= ring_request_write;
+      access_write   <= ring_request_write && !mask_write;
       access_address <= ring_request_address;
       access_lane    <= ring_request_lane;
       access_data    <= ring_request_data;
     end
   end
 
+  // Layer mask
+  // It sits on the ungated leaf with an enable, as a spare flip-flop does.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      layer_mask <= '0;
+    end else if (take && mask_write) begin
+      layer_mask <= ring_request_data[7:0];
+    end
+  end
+
   // Sequencing
   logic [31:0] control_value;
   logic [31:0] launch_data;
@@ -282,6 +302,8 @@
       launch_data = {30'd0, status};
     end else if (is_control) begin
       launch_data = control_value;
+    end else if (is_layer_mask) begin
+      launch_data = {24'd0, layer_mask};
     end else begin
       launch_data = '0;
     end
diff -ruN a/rtl/rmap_lane.sv b/rtl/rmap_lane.sv
--- a/rtl/rmap_lane.sv
+++ b/rtl/rmap_lane.sv
@@ -40,6 +40,7 @@
   output logic [LANES-1:0]      station_out_lane_mask,
   output logic [31:0]           station_out_data,
 
+  input  logic [7:0]            layer_mask,
   output logic [255:0]          lane_request
 );
 
@@ -308,7 +309,7 @@
       .z             (nominal_z[8*layer +: 8]),
       .bend          (curvature_data[4*layer +: 4]),
       .phi           (beat_phi[3]),
-      .window_valid  (beat_valid[4]),
+      .window_valid  (beat_valid[4] && !layer_mask[layer]),
       .window_second (beat_second[4]),
       .beam_half     (beam_half),
       .bin_width     (bin_width[8*layer +: 8]),
diff -ruN a/rtl/rmap_pkg.sv b/rtl/rmap_pkg.sv
--- a/rtl/rmap_pkg.sv
+++ b/rtl/rmap_pkg.sv
@@ -4,6 +4,7 @@
   // control station
   localparam logic [7:0] ADDRESS_CONTROL      = 8'h00;
   localparam logic [7:0] ADDRESS_STATUS       = 8'h01;
+  localparam logic [7:0] ADDRESS_LAYER_MASK   = 8'h09;
 
   // input station
   localparam logic [7:0] ADDRESS_ETA_BASE     = 8'h02;
