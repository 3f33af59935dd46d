diff -ruN a/rtl/rmap.sv b/rtl/rmap.sv
--- a/rtl/rmap.sv
+++ b/rtl/rmap.sv
@@ -73,6 +73,7 @@
   logic [31:0] core_read_data;
   logic        run;
   logic        pipeline_drained;
+  logic        eta_range_event;
 
   rmap_ring_bridge u_ring_bridge (
     .ring_clk                 (ring_clk),
@@ -128,7 +129,8 @@
     .station_out_lane_mask    (link_lane_mask[0]),
     .station_out_data         (link_data[0]),
     .run                      (run),
-    .pipeline_drained         (pipeline_drained)
+    .pipeline_drained         (pipeline_drained),
+    .eta_range_event          (eta_range_event)
   );
 
   // Input stage
@@ -172,7 +174,8 @@
     .lookup_curvature      (lookup_curvature),
     .lookup_phi            (lookup_phi),
     .crossing_start        (crossing_start),
-    .crossing_bx           (crossing_bx)
+    .crossing_bx           (crossing_bx),
+    .eta_range_event       (eta_range_event)
   );
 
   // Lanes
diff -ruN a/rtl/rmap_control_station.sv b/rtl/rmap_control_station.sv
--- a/rtl/rmap_control_station.sv
+++ b/rtl/rmap_control_station.sv
@@ -42,7 +42,9 @@
   output logic [31:0]      station_out_data,
 
   output logic             run,
-  input  logic             pipeline_drained
+  input  logic             pipeline_drained,
+
+  input  logic             eta_range_event
 );
 
   // Core cycles after a core reset is first asserted during which request
@@ -217,14 +219,15 @@
   assign acknowledge = (refuse || completing) && !access_abandoned && !ring_window;
 
   // Status
-  logic [1:0] status;
-  logic [1:0] status_returned;
-  logic [1:0] status_set;
-  logic [1:0] status_cleared;
-
-  assign status_set[STATUS_FRAMING] = framing_event;
-  assign status_set[STATUS_REFUSED] = refused_event || refuse;
-  assign status_cleared             = confirm_event ? status_returned : '0;
+  logic [2:0] status;
+  logic [2:0] status_returned;
+  logic [2:0] status_set;
+  logic [2:0] status_cleared;
+
+  assign status_set[STATUS_FRAMING]   = framing_event;
+  assign status_set[STATUS_REFUSED]   = refused_event || refuse;
+  assign status_set[STATUS_ETA_RANGE] = eta_range_event;
+  assign status_cleared                = confirm_event ? status_returned : '0;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
@@ -279,7 +282,7 @@
     if (access_write) begin
       launch_data = access_data;
     end else if (is_status) begin
-      launch_data = {30'd0, status};
+      launch_data = {29'd0, status};
     end else if (is_control) begin
       launch_data = control_value;
     end else begin
diff -ruN a/rtl/rmap_input_stage.sv b/rtl/rmap_input_stage.sv
--- a/rtl/rmap_input_stage.sv
+++ b/rtl/rmap_input_stage.sv
@@ -1,8 +1,10 @@
 // Input stage. We register the hub ports at edge 0 together with the beat
 // markers and the RUN value of the crossing. The type cut, the curvature cut
 // and the eta index follow combinationally and go straight to the lanes, which
-// register them at edge 1 up to 2 mm away, so this logic is kept shallow. The
-// station holds ETA_BASE, CURV_MAX and TYPE_MASK on its own gated clock.
+// register them at edge 1 up to 2 mm away, so this logic is kept shallow. An
+// accepted object whose eta lies outside the eta table raises the range event
+// at edge 1. The station holds ETA_BASE, CURV_MAX and TYPE_MASK on its own
+// gated clock.
 module rmap_input_stage
   import rmap_pkg::*;
 #(
@@ -41,7 +43,9 @@
   output logic [10*LANES-1:0]   lookup_phi,
 
   output logic                  crossing_start,
-  output logic [11:0]           crossing_bx
+  output logic [11:0]           crossing_bx,
+
+  output logic                  eta_range_event
 );
 
   // Station registers
@@ -156,6 +160,8 @@
   assign crossing_bx    = bx;
 
   // Cuts and eta index
+  logic [LANES-1:0] eta_outside;
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
     logic [7:0] eta;
     logic [9:0] phi;
@@ -181,6 +187,10 @@
 
     assign eta_offset = {1'b0, eta} - {1'b0, eta_base};
 
+    // Below the table the nine-bit offset is negative, and above it the
+    // offset is 128 or more, the two cases that the index clamps.
+    assign eta_outside[lane] = lookup_valid[lane] && (eta_offset[8] || eta_offset[7]);
+
     always_comb begin
       if (eta_offset[8]) begin
         eta_index = 7'd0;
@@ -196,6 +206,17 @@
     assign lookup_phi[10*lane +: 10]     = phi;
   end
 
+  // Eta range event
+  // Registered here, beside the cuts, so that the long wire to the status bit
+  // in the control station gets a cycle of its own.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      eta_range_event <= 1'b0;
+    end else begin
+      eta_range_event <= |eta_outside;
+    end
+  end
+
   // Drain counter
   logic [3:0] drain_count;
   logic [3:0] drain_count_next;
diff -ruN a/rtl/rmap_pkg.sv b/rtl/rmap_pkg.sv
--- a/rtl/rmap_pkg.sv
+++ b/rtl/rmap_pkg.sv
@@ -28,8 +28,9 @@
   localparam int CONTROL_LANE_MASK = 8;
 
   // STATUS fields
-  localparam int STATUS_FRAMING = 0;
-  localparam int STATUS_REFUSED = 1;
+  localparam int STATUS_FRAMING   = 0;
+  localparam int STATUS_REFUSED   = 1;
+  localparam int STATUS_ETA_RANGE = 2;
 
   // TABLE_ADDR fields
   localparam int TABLE_ADDR_WORD      = 0;
