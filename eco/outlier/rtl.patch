diff --git a/rtl/pfu.sv b/rtl/pfu.sv
index 1244110..a3ea5d8 100644
--- a/rtl/pfu.sv
+++ b/rtl/pfu.sv
@@ -357,6 +357,7 @@ module pfu
     .point_offset(calibrated_offset_a),
     .point_z(calibrated_z_a),
     .point_confidence(calibrated_confidence_a),
+    .max_gap(max_gap),
     .profile_admit(profile_admit_a),
     .profile_complete(profile_complete_a),
     .profile_abandon(profile_abandon_a),
@@ -471,6 +472,7 @@ module pfu
     .point_offset(calibrated_offset_b),
     .point_z(calibrated_z_b),
     .point_confidence(calibrated_confidence_b),
+    .max_gap(max_gap),
     .profile_admit(profile_admit_b),
     .profile_complete(profile_complete_b),
     .profile_abandon(profile_abandon_b),
diff --git a/rtl/point_buffer.sv b/rtl/point_buffer.sv
index 5b57dbd..2dee9fa 100644
--- a/rtl/point_buffer.sv
+++ b/rtl/point_buffer.sv
@@ -14,6 +14,7 @@ module point_buffer
   input  logic [11:0] point_offset,
   input  logic [15:0] point_z,
   input  logic [3:0]  point_confidence,
+  input  logic [11:0] max_gap,
 
   // Profile events from the input stage
   input  logic        profile_admit,
@@ -128,13 +129,35 @@ module point_buffer
   logic [31:0]               point_entry;
   logic [31:0]               filler_entry;
 
+  logic signed [X_WIDTH-1:0] held_x;
+  logic [1:0]                held_low;
+  logic                      undo;
+  logic [9:0]                held_index;
+  logic [10:0]               stage_count;
+  logic                      held_stored;
+  logic                      held_filler;
+  logic [10:0]               held_rise;
+  logic                      held_jump;
+  logic                      mark_next;
+  logic                      discard;
+
+  // Take back the count of a discarded column
+  // The entry index of the discarded store is still in the bank's entry
+  // register, because fetches go to the other bank while this one fills. The
+  // stage sees it in place of the count in the cycle after the discard, which
+  // keeps the restore off the count's own paths.
+  always_comb begin
+    held_index = memory_entry[fill_bank];
+    stage_count = undo ? {1'b0, held_index} : entry_count;
+  end
+
   // Start from the profile's first column or from the last stored one
   // Column 0 restarts the stage when it gets here rather than at admission,
   // because columns of an abandoned profile can still be ahead of it.
   always_comb begin
     first_column = point_index == 10'd0;
     previous_x = first_column ? X_WIDTH'(-1056) : last_x;
-    previous_count = first_column ? 11'd0 : entry_count;
+    previous_count = first_column ? 11'd0 : stage_count;
     previous_mark = first_column ? 1'b0 : gap_mark;
     previous_full = first_column ? 1'b0 : bank_full;
   end
@@ -173,16 +196,41 @@ module point_buffer
     entry_write[1] = store && (long_rise || entry_index[0]);
   end
 
+  // Judge the column stored last
+  // A valid column that falls right after a stored column that jumped, and
+  // so sets the gap mark, discards that column. The held column's point
+  // entry is still in the write register of its memory.
+  always_comb begin
+    held_stored = !undo && (stage_count[1:0] != held_low);
+    held_filler = stage_count[0] == held_low[0];
+    held_rise = held_low[0] ? write_data[1][26:16] : write_data[0][26:16];
+    held_jump = held_filler || ({1'b0, held_rise} > max_gap);
+    mark_next = point_valid ? !store && (previous_mark || !column_valid || fall) : gap_mark;
+    discard = !first_column && held_stored && held_jump && column_valid && !gap_mark && mark_next;
+  end
+
   // Move the stage on to the next column
+  // A discard puts L back at once, and the count at the next column.
   always_ff @(posedge clk) begin
     if (point_valid) begin
-      last_x <= store ? column_x : previous_x;
+      last_x <= discard ? held_x : store ? column_x : previous_x;
       entry_count <= next_count;
       gap_mark <= !store && (previous_mark || !column_valid || fall);
       bank_full <= previous_full || (column_valid && climb && !fits);
     end
   end
 
+  // Keep L and the count's low bits from before each column
+  // The column after a discard never holds a stored column, whatever the low
+  // bits say, so they need no exception at a discard and take no late select.
+  always_ff @(posedge clk) begin
+    if (point_valid) begin
+      held_x <= previous_x;
+      held_low <= previous_count[1:0];
+      undo <= discard;
+    end
+  end
+
   // Keep the X of entry 0 with its bank
   always_ff @(posedge clk) begin
     if (store && (entry_index == 10'd0)) begin
@@ -316,7 +364,7 @@ module point_buffer
       bank_number[write_bank] <= profile_number;
     end
     if (last_column) begin
-      bank_entry_count[last_bank] <= entry_count;
+      bank_entry_count[last_bank] <= stage_count;
     end
   end
 
