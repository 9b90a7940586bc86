diff --git a/rtl/alignment_estimator.sv b/rtl/alignment_estimator.sv
index 6c90166..7cb1a6e 100644
--- a/rtl/alignment_estimator.sv
+++ b/rtl/alignment_estimator.sv
@@ -21,6 +21,7 @@ module alignment_estimator
   input  logic        est_enable,
   input  logic [4:0]  min_points,
   input  logic [15:0] det_min,
+  input  logic [7:0]  step_bound,
 
   // Points of both cameras
   input  logic        point_valid_a,
@@ -450,6 +451,23 @@ module alignment_estimator
     end
   end
 
+  // Bound the X step
+  // The bound is read live rather than copied at the profile start, so a
+  // write to STEP_BOUND acts on the next window that is solved.
+  logic signed [11:0] bound_x;
+  logic signed [11:0] bounded_x;
+
+  always_comb begin
+    bound_x = signed'({4'd0, step_bound});
+    if (step_x > bound_x) begin
+      bounded_x = bound_x;
+    end else if (step_x < -bound_x) begin
+      bounded_x = -bound_x;
+    end else begin
+      bounded_x = step_x;
+    end
+  end
+
   // New correction, loaded into B's pending register and the history together
   logic signed [15:0] history_x [2];
   logic signed [19:0] history_z [2];
@@ -457,7 +475,7 @@ module alignment_estimator
   logic signed [20:0] updated_z;
 
   always_comb begin
-    updated_x = 17'(history_x[step_parity]) + 17'(step_x);
+    updated_x = 17'(history_x[step_parity]) + 17'(bounded_x);
     updated_z = 21'(history_z[step_parity]) + 21'(step_z);
     if (step_rejected) begin
       correction_x = history_x[!step_parity];
diff --git a/rtl/pfu.sv b/rtl/pfu.sv
index be00a47..f638df7 100644
--- a/rtl/pfu.sv
+++ b/rtl/pfu.sv
@@ -246,6 +246,7 @@ module pfu
   logic [10:0] max_slope;
   logic [4:0]  min_points;
   logic [15:0] det_min;
+  logic [7:0]  step_bound;
 
   // Register port crossing
   logic        request_level;
@@ -545,6 +546,7 @@ module pfu
     .est_enable(est_enable),
     .min_points(min_points),
     .det_min(det_min),
+    .step_bound(step_bound),
     .point_valid_a(point_valid_a),
     .point_index_a(point_index_a),
     .point_z_a(point_z_a),
@@ -639,6 +641,7 @@ module pfu
     .max_slope(max_slope),
     .min_points(min_points),
     .det_min(det_min),
+    .step_bound(step_bound),
     .framing_error_a(framing_error_a),
     .framing_error_b(framing_error_b),
     .stray_word_a(stray_word_a),
diff --git a/rtl/register_bank.sv b/rtl/register_bank.sv
index 169d1cd..5f572e3 100644
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -20,6 +20,7 @@ module register_bank (
   output logic [10:0] max_slope,
   output logic [4:0]  min_points,
   output logic [15:0] det_min,
+  output logic [7:0]  step_bound,
 
   // Events to count
   input  logic        framing_error_a,
@@ -63,6 +64,7 @@ module register_bank (
   localparam logic [15:0] MAX_SLOPE_ADDRESS = 16'h002C;
   localparam logic [15:0] MIN_POINTS_ADDRESS = 16'h0030;
   localparam logic [15:0] DET_MIN_ADDRESS = 16'h0034;
+  localparam logic [15:0] STEP_BOUND_ADDRESS = 16'h0038;
   localparam logic [15:0] CORRECTION_X_ADDRESS = 16'h0040;
   localparam logic [15:0] CORRECTION_Z_ADDRESS = 16'h0044;
   localparam logic [15:0] COEFF_INDEX_ADDRESS = 16'h0080;
@@ -184,6 +186,7 @@ module register_bank (
       MAX_SLOPE_ADDRESS: register_value = {21'd0, max_slope};
       MIN_POINTS_ADDRESS: register_value = {27'd0, min_points};
       DET_MIN_ADDRESS: register_value = {16'd0, det_min};
+      STEP_BOUND_ADDRESS: register_value = {24'd0, step_bound};
       CORRECTION_X_ADDRESS: register_value = {16'd0, correction_x};
       CORRECTION_Z_ADDRESS: register_value = {12'd0, correction_z};
       COEFF_INDEX_ADDRESS: register_value = {21'd0, coeff_index};
@@ -210,6 +213,7 @@ module register_bank (
       max_slope <= 11'h7FF;
       min_points <= 5'd8;
       det_min <= 16'h0400;
+      step_bound <= 8'd6;
     end else if (complete && taken_write) begin
       case ({taken_address, 2'b00})
         CONTROL_ADDRESS: est_enable <= taken_wdata[0];
@@ -219,6 +223,7 @@ module register_bank (
         MAX_SLOPE_ADDRESS: max_slope <= taken_wdata[10:0];
         MIN_POINTS_ADDRESS: min_points <= taken_wdata[4:0];
         DET_MIN_ADDRESS: det_min <= taken_wdata[15:0];
+        STEP_BOUND_ADDRESS: step_bound <= taken_wdata[7:0];
         default: ;
       endcase
     end
