diff --git a/model/pfu_model.py b/model/pfu_model.py
index cb4725a..5f328b4 100644
--- a/model/pfu_model.py
+++ b/model/pfu_model.py
@@ -56,6 +56,7 @@ REGISTERS = {
     "MAX_SLOPE": (0x002C, 0x7FF),
     "MIN_POINTS": (0x0030, 0x1F),
     "DET_MIN": (0x0034, 0xFFFF),
+    "STEP_BOUND": (0x0038, 0xFF),
 }
 
 RESET_VALUES = {
@@ -66,6 +67,7 @@ RESET_VALUES = {
     "MAX_SLOPE": 0x7FF,
     "MIN_POINTS": 8,
     "DET_MIN": 0x400,
+    "STEP_BOUND": 6,
 }
 
 
@@ -528,13 +530,14 @@ class Estimator:
         step_z = clamp((numerator_z * inverse + (1 << (exponent + 9))) >> (exponent + 10), -32768, 32767)
         return determinant, (step_x, step_z)
 
-    def update(self, parity, step):
+    def update(self, parity, step, step_bound=RESET_VALUES["STEP_BOUND"]):
         """Correction for the window two ahead, and the history update."""
         if step is None:
             correction = self.history[parity ^ 1]
         else:
             base_x, base_z = self.history[parity]
-            correction = (clamp(base_x + step[0], -32768, 32767),
+            step_x = clamp(step[0], -step_bound, step_bound)
+            correction = (clamp(base_x + step_x, -32768, 32767),
                           clamp(base_z + step[1], -(1 << 19), (1 << 19) - 1))
         self.history[parity] = correction
         return correction
@@ -958,7 +961,7 @@ class PfuModel:
         if solved is not None:
             (profile, index), step = solved
             parity = (index // WINDOW_POINTS) % 2
-            correction = estimator.update(parity, step)
+            correction = estimator.update(parity, step, self.settings["STEP_BOUND"])
             record = self.window_record(profile, index)
             record.correction_x, record.correction_z = correction
             estimator.correction_line.stages[0] = ((profile, index), correction)
diff --git a/tb/pfu_tb.sv b/tb/pfu_tb.sv
index 3a74046..ea059e5 100644
--- a/tb/pfu_tb.sv
+++ b/tb/pfu_tb.sv
@@ -27,10 +27,10 @@ module pfu_tb;
   localparam logic [31:0] ID_VALUE = 32'h5046_0001;
 
   // Settings that rst_n returns to their reset values
-  localparam int SETTINGS = 7;
-  localparam logic [15:0] SETTING_ADDR [SETTINGS] = '{16'h0004, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034};
-  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'h1, 32'hFFF, 32'hFFF, 32'hFFF, 32'h7FF, 32'h1F, 32'hFFFF};
-  localparam logic [31:0] SETTING_RESET [SETTINGS] = '{32'h1, 32'h180, 32'h180, 32'h100, 32'h7FF, 32'h8, 32'h400};
+  localparam int SETTINGS = 8;
+  localparam logic [15:0] SETTING_ADDR [SETTINGS] = '{16'h0004, 16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038};
+  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{32'h1, 32'hFFF, 32'hFFF, 32'hFFF, 32'h7FF, 32'h1F, 32'hFFFF, 32'hFF};
+  localparam logic [31:0] SETTING_RESET [SETTINGS] = '{32'h1, 32'h180, 32'h180, 32'h100, 32'h7FF, 32'h8, 32'h400, 32'h6};
 
   // Reset lengths at the interface minimum
   localparam int CORE_RESET_CYCLES = 8;
@@ -1332,7 +1332,7 @@ module pfu_tb;
     logic [31:0] value, previous;
     logic [31:0] pattern [SETTINGS];
     logic [15:0] unlisted [8] = '{16'h0018, 16'h001C, 16'h003C, 16'h0048, 16'h007C, 16'h008C, 16'h0100, 16'hFFFC};
-    logic [15:0] read_only [6] = '{ID_ADDR, STATUS_ADDR, PROFILE_COUNT_ADDR, STEP_BOUND_ADDR, CORRECTION_X_ADDR, CORRECTION_Z_ADDR};
+    logic [15:0] read_only [5] = '{ID_ADDR, STATUS_ADDR, PROFILE_COUNT_ADDR, CORRECTION_X_ADDR, CORRECTION_Z_ADDR};
     logic [63:0] word;
     longint raise_cycle, ack_cycle, last_cycle;
     int count_a, count_b;
@@ -1347,7 +1347,6 @@ module pfu_tb;
     expect_register(PROFILE_COUNT_ADDR, 32'hFFFF, 32'h0, "reset value of PROFILE_COUNT");
     expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "reset value of ERROR_COUNT");
     expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF, 32'h0, "reset value of PAIR_DROP_COUNT");
-    expect_register(STEP_BOUND_ADDR, 32'hFFFF_FFFF, 32'h0, "reset value of STEP_BOUND");
     expect_register(CORRECTION_X_ADDR, 32'hFFFF, 32'h0, "reset value of CORRECTION_X");
     expect_register(CORRECTION_Z_ADDR, 32'hF_FFFF, 32'h0, "reset value of CORRECTION_Z");
     $display("register map: reset values read");
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index b6cc039..4cd8d36 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -411,7 +411,7 @@ def case_degenerate():
     column_x_b = column_positions(-0.5, lambda c: 1.0)
     cameras = (Camera(0x180, column_x_a, rng, z_curve=False),
                Camera(0x100, column_x_b, rng, z_curve=False))
-    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x100, MAX_SLOPE=0x500)
+    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x100, MAX_SLOPE=0x500, STEP_BOUND=0xFF)
     run = Run(settings, *cameras)
 
     # Flat plate with one bevelled edge, and integer heights so that flat windows have no slope
diff --git a/tests/test_model.py b/tests/test_model.py
index aff3fd5..416058b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -158,8 +158,8 @@ def test_convergence_constant_shift(monkeypatch):
     # Check that an update with the wrong sign is caught
     update = pfu.Estimator.update
 
-    def wrong_sign(estimator, parity, step):
-        return update(estimator, parity, step and (-step[0], -step[1]))
+    def wrong_sign(estimator, parity, step, *bound):
+        return update(estimator, parity, step and (-step[0], -step[1]), *bound)
 
     broken = variant_run("backpressure", monkeypatch, pfu.Estimator, "update", wrong_sign)
     assert convergence_problems(broken, shifts, 0), "wrong-sign update not detected"
@@ -196,8 +196,8 @@ def test_rejected_window_rule(monkeypatch):
     # Check that a rejected window keeping its own parity's correction is caught
     update = pfu.Estimator.update
 
-    def own_parity(estimator, parity, step):
-        return estimator.history[parity] if step is None else update(estimator, parity, step)
+    def own_parity(estimator, parity, step, *bound):
+        return estimator.history[parity] if step is None else update(estimator, parity, step, *bound)
 
     broken = variant_run("degenerate", monkeypatch, pfu.Estimator, "update", own_parity)
     problems = ripple_problems(broken)
@@ -205,6 +205,43 @@ def test_rejected_window_rule(monkeypatch):
     print(f"  own-parity rule detected ({len(problems)} windows ripple)", flush=True)
 
 
+def step_bound_problems(run, bound):
+    """Windows whose X correction moved by more than the bound, and the count of bounded steps."""
+    problems = []
+    history = [0, 0]
+    bounded = 0
+    for record in windows_of(run):
+        if record.load_edge < 0:
+            continue
+        if record.solved:
+            change = record.correction_x - history[record.parity]
+            if abs(change) > bound:
+                problems.append(f"window {record.window} of profile {record.profile}: X moved by {change}")
+            bounded += abs(record.step_x) > bound
+        history[record.parity] = record.correction_x
+    return problems, bounded
+
+
+def test_step_bound(monkeypatch):
+    print("\nX step within STEP_BOUND (workload)", flush=True)
+    bound = pfu.RESET_VALUES["STEP_BOUND"]
+    problems, bounded = step_bound_problems(case_run("workload"), bound)
+    print(f"  {bounded} steps bounded to {bound}", flush=True)
+    assert problems == []
+    assert bounded, "no step reaches the bound"
+
+    # Check that an unbounded update is caught
+    update = pfu.Estimator.update
+
+    def unbounded(estimator, parity, step, *bound):
+        return update(estimator, parity, step, 2047)
+
+    broken = variant_run("workload", monkeypatch, pfu.Estimator, "update", unbounded)
+    problems, _ = step_bound_problems(broken, bound)
+    assert problems, "unbounded step not detected"
+    print(f"  unbounded update detected ({len(problems)} windows)", flush=True)
+
+
 # Timing
 
 
