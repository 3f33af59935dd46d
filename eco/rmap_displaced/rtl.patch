diff -ruN a/rtl/rmap.sv b/rtl/rmap.sv
--- a/rtl/rmap.sv
+++ b/rtl/rmap.sv
@@ -138,6 +138,7 @@
   logic [7*LANES-1:0]    lookup_eta_index;
   logic [8*LANES-1:0]    lookup_curvature;
   logic [10*LANES-1:0]   lookup_phi;
+  logic [LANES-1:0]      lookup_displaced;
   logic                  crossing_start;
   logic [11:0]           crossing_bx;
 
@@ -171,6 +172,7 @@
     .lookup_eta_index      (lookup_eta_index),
     .lookup_curvature      (lookup_curvature),
     .lookup_phi            (lookup_phi),
+    .lookup_displaced      (lookup_displaced),
     .crossing_start        (crossing_start),
     .crossing_bx           (crossing_bx)
   );
@@ -199,6 +201,7 @@
       .lookup_eta_index      (lookup_eta_index[7*lane +: 7]),
       .lookup_curvature      (lookup_curvature[8*lane +: 8]),
       .lookup_phi            (lookup_phi[10*lane +: 10]),
+      .lookup_displaced      (lookup_displaced[lane]),
       .table_request         (table_request[lane]),
       .table_write           (table_write),
       .table_select          (table_select),
diff -ruN a/rtl/rmap_input_stage.sv b/rtl/rmap_input_stage.sv
--- a/rtl/rmap_input_stage.sv
+++ b/rtl/rmap_input_stage.sv
@@ -2,7 +2,8 @@
 // markers and the RUN value of the crossing. The type cut, the curvature cut
 // and the eta index follow combinationally and go straight to the lanes, which
 // register them at edge 1 up to 2 mm away, so this logic is kept shallow. The
-// station holds ETA_BASE, CURV_MAX and TYPE_MASK on its own gated clock.
+// station holds ETA_BASE, CURV_MAX, TYPE_MASK and DV_CONTROL on its own gated
+// clock.
 module rmap_input_stage
   import rmap_pkg::*;
 #(
@@ -39,6 +40,7 @@
   output logic [7*LANES-1:0]    lookup_eta_index,
   output logic [8*LANES-1:0]    lookup_curvature,
   output logic [10*LANES-1:0]   lookup_phi,
+  output logic [LANES-1:0]      lookup_displaced,
 
   output logic                  crossing_start,
   output logic [11:0]           crossing_bx
@@ -49,6 +51,8 @@
   logic [7:0]  eta_base;
   logic [7:0]  curvature_max;
   logic [63:0] type_mask;
+  logic        displaced_enable;
+  logic [5:0]  displaced_type;
   logic [31:0] read_value;
 
   rmap_clock_gate u_station_gate (
@@ -58,7 +62,6 @@
     .gated_clock (station_clock)
   );
 
-  // DV_CONTROL is not decoded, so it passes untouched and reads as 0.
   always_comb begin
     read_value = station_in_data;
     if (!station_in_write) begin
@@ -80,12 +83,29 @@
     end
   end
 
+  // DV_CONTROL read-back
+  // Its fields replace their bits after the select of the other registers,
+  // which stays as it was. The other bits of a read arrive as 0 from the
+  // control station.
+  logic        read_displaced;
+  logic [31:0] bus_value;
+
+  assign read_displaced = !station_in_write && station_in_address == ADDRESS_DV_CONTROL;
+
+  always_comb begin
+    bus_value = read_value;
+    if (read_displaced) begin
+      bus_value[DV_CONTROL_ENABLE]    = displaced_enable;
+      bus_value[DV_CONTROL_TYPE +: 6] = displaced_type;
+    end
+  end
+
   always_ff @(posedge station_clock) begin
     station_out_write     <= station_in_write;
     station_out_address   <= station_in_address;
     station_out_lane      <= station_in_lane;
     station_out_lane_mask <= station_in_lane_mask;
-    station_out_data      <= read_value;
+    station_out_data      <= bus_value;
   end
 
   always_ff @(posedge station_clock) begin
@@ -93,12 +113,18 @@
       eta_base      <= 8'd0;
       curvature_max <= 8'd0;
       type_mask     <= 64'd0;
+      displaced_enable <= 1'b0;
+      displaced_type   <= 6'd0;
     end else if (station_in_valid && station_in_write) begin
       case (station_in_address)
         ADDRESS_ETA_BASE:     eta_base          <= station_in_data[7:0];
         ADDRESS_CURV_MAX:     curvature_max     <= station_in_data[7:0];
         ADDRESS_TYPE_MASK_LO: type_mask[31:0]   <= station_in_data;
         ADDRESS_TYPE_MASK_HI: type_mask[63:32]  <= station_in_data;
+        ADDRESS_DV_CONTROL: begin
+          displaced_enable <= station_in_data[DV_CONTROL_ENABLE];
+          displaced_type   <= station_in_data[DV_CONTROL_TYPE +: 6];
+        end
         default:              ;
       endcase
     end
@@ -179,6 +205,8 @@
 
     assign lookup_valid[lane] = slot_live[lane] && type_pass && curvature_pass;
 
+    assign lookup_displaced[lane] = displaced_enable && (object_type == displaced_type);
+
     assign eta_offset = {1'b0, eta} - {1'b0, eta_base};
 
     always_comb begin
diff -ruN a/rtl/rmap_lane.sv b/rtl/rmap_lane.sv
--- a/rtl/rmap_lane.sv
+++ b/rtl/rmap_lane.sv
@@ -19,6 +19,7 @@
   input  logic [6:0]            lookup_eta_index,
   input  logic [7:0]            lookup_curvature,
   input  logic [9:0]            lookup_phi,
+  input  logic                  lookup_displaced,
 
   input  logic                  table_request,
   input  logic                  table_write,
@@ -45,6 +46,7 @@
 
   // Lane station
   logic [7:0]   beam_half;
+  logic [7:0]   beam_half_dv;
   logic [63:0]  bin_width;
   logic [63:0]  phi_tolerance;
   logic [511:0] ring_bound;
@@ -69,6 +71,7 @@
     .station_out_lane_mask (station_out_lane_mask),
     .station_out_data      (station_out_data),
     .beam_half             (beam_half),
+    .beam_half_dv          (beam_half_dv),
     .bin_width             (bin_width),
     .phi_tolerance         (phi_tolerance),
     .ring_bound            (ring_bound)
@@ -96,8 +99,9 @@
     .gated_clock (datapath_clock)
   );
 
-  // Beat markers and phi
+  // Beat markers, phi and displaced flags
   logic [9:0] beat_phi [1:3];
+  logic [2:1] beat_displaced;
 
   always_ff @(posedge datapath_clock) begin
     if (core_reset) begin
@@ -113,6 +117,7 @@
     beat_phi[1] <= lookup_phi;
     beat_phi[2] <= beat_phi[1];
     beat_phi[3] <= beat_phi[2];
+    beat_displaced <= {beat_displaced[1], lookup_displaced};
   end
 
   // SRAM clock enable
@@ -151,16 +156,18 @@
   // hold still in traffic. The reach gate opens while a station access passes
   // and in the cycle after it, which lets the reach follow a write one edge
   // later, and in reset and the cycle after it, because a reset of one cycle
-  // clears the station at the same edge. The write data gate opens for a
-  // table access. The two groups stand far apart, so each has a gate and a
-  // short leaf of its own.
+  // clears the station at the same edge. In this revision it also opens at
+  // every object's edge 3, where the reach takes the object's own
+  // half-length. The write data gate opens for a table access. The two
+  // groups stand far apart, so each has a gate and a short leaf of its own.
   logic config_clock;
   logic config_refresh;
   logic write_clock;
 
   rmap_clock_gate u_config_gate (
     .clock       (core_clk),
-    .enable      (core_reset || config_refresh || station_in_valid || station_out_valid),
+    .enable      (core_reset || config_refresh || station_in_valid || station_out_valid
+                  || beat_valid[2]),
     .test_enable (scan_mode),
     .gated_clock (config_clock)
   );
@@ -291,6 +298,13 @@
 
   assign table_read_data = read_select ? curvature_data : eta_data0;
 
+  // Half-length of the object at edge 2
+  // The layer units register their reach at edge 3, beside the table data of
+  // the same object, so the flag of edge 2 picks the half-length.
+  logic [7:0] half_length;
+
+  assign half_length = beat_displaced[2] ? beam_half_dv : beam_half;
+
   // Layer units, edges 4 and 5
   // Layer 4h + j takes byte j of the eta word read on port h.
   logic [63:0] nominal_z;
@@ -310,7 +324,7 @@
       .phi           (beat_phi[3]),
       .window_valid  (beat_valid[4]),
       .window_second (beat_second[4]),
-      .beam_half     (beam_half),
+      .beam_half     (half_length),
       .bin_width     (bin_width[8*layer +: 8]),
       .phi_tolerance (phi_tolerance[8*layer +: 8]),
       .ring_bound    (ring_bound[64*layer +: 64]),
diff -ruN a/rtl/rmap_lane_station.sv b/rtl/rmap_lane_station.sv
--- a/rtl/rmap_lane_station.sv
+++ b/rtl/rmap_lane_station.sv
@@ -23,6 +23,7 @@
   output logic [31:0]           station_out_data,
 
   output logic [7:0]            beam_half,
+  output logic [7:0]            beam_half_dv,
   output logic [63:0]           bin_width,
   output logic [63:0]           phi_tolerance,
   output logic [511:0]          ring_bound
@@ -49,7 +50,6 @@
   assign ring_bound_word   = station_in_address[3:0];
 
   // Read data
-  // BEAM_HALF_DV is not decoded, so it passes untouched and reads as 0.
   logic [31:0] read_value;
 
   always_comb begin
@@ -70,6 +70,16 @@
     end
   end
 
+  // BEAM_HALF_DV read-back
+  // It replaces the low byte after the select of the other registers, which
+  // stays as it was. The upper bytes of a read arrive as 0 from the control
+  // station.
+  logic        read_half_dv;
+  logic [31:0] bus_value;
+
+  assign read_half_dv = read_access && station_in_address == ADDRESS_BEAM_HALF_DV;
+  assign bus_value    = read_half_dv ? {read_value[31:8], beam_half_dv} : read_value;
+
   // Bus register
   always_ff @(posedge station_clock) begin
     if (core_reset) begin
@@ -84,18 +94,20 @@
     station_out_address   <= station_in_address;
     station_out_lane      <= station_in_lane;
     station_out_lane_mask <= station_in_lane_mask;
-    station_out_data      <= read_value;
+    station_out_data      <= bus_value;
   end
 
   // Projection registers
   always_ff @(posedge station_clock) begin
     if (core_reset) begin
       beam_half     <= 8'd0;
+      beam_half_dv  <= 8'd0;
       bin_width     <= 64'd0;
       phi_tolerance <= 64'd0;
     end else if (write_access) begin
       case (station_in_address)
         ADDRESS_BEAM_HALF:    beam_half            <= station_in_data[7:0];
+        ADDRESS_BEAM_HALF_DV: beam_half_dv         <= station_in_data[7:0];
         ADDRESS_BIN_WIDTH_LO: bin_width[31:0]      <= station_in_data;
         ADDRESS_BIN_WIDTH_HI: bin_width[63:32]     <= station_in_data;
         ADDRESS_PHI_TOL_LO:   phi_tolerance[31:0]  <= station_in_data;
diff -ruN a/rtl/rmap_pkg.sv b/rtl/rmap_pkg.sv
--- a/rtl/rmap_pkg.sv
+++ b/rtl/rmap_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [7:0] ADDRESS_CURV_MAX     = 8'h03;
   localparam logic [7:0] ADDRESS_TYPE_MASK_LO = 8'h04;
   localparam logic [7:0] ADDRESS_TYPE_MASK_HI = 8'h05;
+  localparam logic [7:0] ADDRESS_DV_CONTROL   = 8'h08;
 
   // table loader
   localparam logic [7:0] ADDRESS_TABLE_ADDR   = 8'h06;
@@ -19,6 +20,7 @@
   localparam logic [7:0] ADDRESS_BEAM_HALF    = 8'h10;
   localparam logic [7:0] ADDRESS_BIN_WIDTH_LO = 8'h11;
   localparam logic [7:0] ADDRESS_BIN_WIDTH_HI = 8'h12;
+  localparam logic [7:0] ADDRESS_BEAM_HALF_DV = 8'h13;
   localparam logic [7:0] ADDRESS_PHI_TOL_LO   = 8'h14;
   localparam logic [7:0] ADDRESS_PHI_TOL_HI   = 8'h15;
   localparam logic [7:0] ADDRESS_RING_BOUND   = 8'h20;
@@ -31,6 +33,10 @@
   localparam int STATUS_FRAMING = 0;
   localparam int STATUS_REFUSED = 1;
 
+  // DV_CONTROL fields
+  localparam int DV_CONTROL_ENABLE = 0;
+  localparam int DV_CONTROL_TYPE   = 8;
+
   // TABLE_ADDR fields
   localparam int TABLE_ADDR_WORD      = 0;
   localparam int TABLE_ADDR_TABLE     = 8;
