diff --git a/model/pfu_model.py b/model/pfu_model.py
index e65bc63..d229497 100644
--- a/model/pfu_model.py
+++ b/model/pfu_model.py
@@ -52,6 +52,7 @@ REGISTERS = {
     "MAX_SLOPE": (0x002C, 0x7FF),
     "MIN_POINTS": (0x0030, 0x1F),
     "DET_MIN": (0x0034, 0xFFFF),
+    "STEP_BOUND": (0x0038, 0xFF),
 }
 
 RESET_VALUES = {
@@ -62,6 +63,7 @@ RESET_VALUES = {
     "MAX_SLOPE": 0x7FF,
     "MIN_POINTS": 8,
     "DET_MIN": 0x400,
+    "STEP_BOUND": 6,
 }
 
 
@@ -524,13 +526,14 @@ class Estimator:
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
@@ -942,23 +945,23 @@ class PfuModel:
         else:
             item = None
 
-        # Load the pending register of camera B
+        # Form the new correction, update the history and load camera B's pending register
+        # All three happen at edge +10 of the window, and STEP_BOUND is read there too, so a
+        # write that lands at edge +9 already acts on this window.
         loading = estimator.correction_line.shift(None)
         if loading is not None:
-            (profile, index), correction = loading
+            (profile, index), step = loading
             parity = (index // WINDOW_POINTS) % 2
+            correction = estimator.update(parity, step, self.settings["STEP_BOUND"])
+            record = self.window_record(profile, index)
+            record.correction_x, record.correction_z = correction
             self.resamplers[CAMERA_B].pending[parity] = [correction[0], correction[1], True]
-            self.window_record(profile, index).load_edge = n
+            record.load_edge = n
 
-        # Form the new correction and update the history
+        # Hold the solution for one edge
         solved = estimator.solution_line.shift(None)
         if solved is not None:
-            (profile, index), step = solved
-            parity = (index // WINDOW_POINTS) % 2
-            correction = estimator.update(parity, step)
-            record = self.window_record(profile, index)
-            record.correction_x, record.correction_z = correction
-            estimator.correction_line.stages[0] = ((profile, index), correction)
+            estimator.correction_line.stages[0] = solved
 
         # Accumulate the window sums
         summed = estimator.sum_line.shift(item)
diff --git a/tb/pfu_tb.sv b/tb/pfu_tb.sv
index 0e12507..ed69fea 100644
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
 
   // Reset lengths at the interface minimum; +core_reset_cycles=N tries another rst_n length
   int core_reset_cycles = 16;
@@ -1071,6 +1071,22 @@ module pfu_tb;
     check_blend();
   endtask
 
+  // Replay a step bound case
+  // The clamp count comes from the model. A case that clamps no window fails, because
+  // its replay would pass on a design without the clamp.
+  task automatic run_bound_case(string name);
+    longint clamped;
+    run_case(name);
+    clamped = meta_number("clamped_windows", 0);
+    $display("step bound: STEP_BOUND %s, the model clamps the X step of %0d of %0d solved windows",
+             meta.exists("step_bound") ? meta["step_bound"] : "-", clamped, meta_number("windows_solved", 0));
+    if (meta.exists("bound_edge"))
+      $display("step bound: the write lands at edge %0d, and window %0d is the first to take it",
+               meta_number("bound_edge", 0), meta_number("bound_window", 0));
+    if (clamped <= 0)
+      fail($sformatf("case %s clamps no window, so it does not test STEP_BOUND", name));
+  endtask
+
   // Rewrite camera B's coefficients while the profiles stream
   task automatic run_recal(string name);
     longint start_cycle;
@@ -1689,7 +1705,7 @@ module pfu_tb;
     logic [31:0] value, previous;
     logic [31:0] pattern [SETTINGS];
     logic [15:0] unlisted [8] = '{16'h0018, 16'h001C, 16'h003C, 16'h0048, 16'h007C, 16'h008C, 16'h0100, 16'hFFFC};
-    logic [15:0] read_only [6] = '{ID_ADDR, STATUS_ADDR, PROFILE_COUNT_ADDR, STEP_BOUND_ADDR, CORRECTION_X_ADDR, CORRECTION_Z_ADDR};
+    logic [15:0] read_only [5] = '{ID_ADDR, STATUS_ADDR, PROFILE_COUNT_ADDR, CORRECTION_X_ADDR, CORRECTION_Z_ADDR};
     logic [63:0] word;
     longint raise_cycle, ack_cycle, last_cycle;
     int count_a, count_b;
@@ -1704,7 +1720,6 @@ module pfu_tb;
     expect_register(PROFILE_COUNT_ADDR, 32'hFFFF, 32'h0, "reset value of PROFILE_COUNT");
     expect_register(ERROR_COUNT_ADDR, 32'hFFFF_FFFF, 32'h0, "reset value of ERROR_COUNT");
     expect_register(PAIR_DROP_COUNT_ADDR, 32'hFFFF, 32'h0, "reset value of PAIR_DROP_COUNT");
-    expect_register(STEP_BOUND_ADDR, 32'hFFFF_FFFF, 32'h0, "reset value of STEP_BOUND");
     expect_register(CORRECTION_X_ADDR, 32'hFFFF, 32'h0, "reset value of CORRECTION_X");
     expect_register(CORRECTION_Z_ADDR, 32'hF_FFFF, 32'h0, "reset value of CORRECTION_Z");
     $display("register map: reset values read");
@@ -1888,6 +1903,8 @@ module pfu_tb;
         run_case("settings");
         run_case("pitch_write");
         run_case("pitch_admit");
+        run_bound_case("step_bound");
+        run_bound_case("step_bound_write");
       end
       "heights": begin
         run_case("height_steps");
@@ -1897,6 +1914,8 @@ module pfu_tb;
         run_case("overflow");
         run_blend();
       end
+      "step_bound", "step_bound_write":
+        run_bound_case(case_name);
       "blend":
         run_blend();
       "recal":
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7ec23cd..de91b6c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -30,8 +30,10 @@ Files of a case
   hex (``2062 0020 0000017E``). The setting holds the new value from cycle
   ``EDGE+1`` on, and the model takes the write in that cycle. The testbench
   raises each request so that the register port's latency ends exactly at that
-  edge, and the case places each write at or one edge before a profile
-  admission of its camera, whose edges ``meta.txt`` gives.
+  edge. A pitch write is placed at or one edge before a profile admission of
+  its camera, whose edges ``meta.txt`` gives. A ``STEP_BOUND`` write is placed
+  one edge before the first window that must take it forms and loads its
+  correction (``bound_edge`` and ``bound_window`` in ``meta.txt``).
 
 ``coeff_a.hex``, ``coeff_b.hex``
   1,024 lines of 16 hex digits, the 64-bit coefficient word of each column,
@@ -52,7 +54,9 @@ Files of a case
 ``meta.txt``
   ``key value`` lines: ``cycles``, ``profiles``, ``z_order`` and the figures
   that the model computed, such as ``profile_cycles``, the cycle of the first
-  fused word of each profile, and the idle window of the workload.
+  fused word of each profile, and the idle window of the workload. A step bound
+  case also gives ``clamped_windows``, the number of solved windows whose X
+  step the bound cut, and the testbench fails the case when it is 0.
 
 ``coeff_b_new.hex``, ``expect_new.hex``
   Only in a calibration rewrite case. The same stimulus with camera B's new
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 6b642f3..7a499e6 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -422,7 +422,7 @@ def case_degenerate():
     column_x_b = column_positions(-0.5, lambda c: 1.0)
     cameras = (Camera(0x180, column_x_a, rng, z_curve=False),
                Camera(0x100, column_x_b, rng, z_curve=False))
-    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x100, MAX_SLOPE=0x500)
+    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x100, MAX_SLOPE=0x500, STEP_BOUND=0xFF)
     run = Run(settings, *cameras)
 
     # Flat plate with one bevelled edge, and integer heights so that flat windows have no slope
@@ -877,6 +877,106 @@ def case_blend():
     return run
 
 
+def added_steps(run):
+    """Solved windows, each with the X step that it added to its parity's history."""
+    history = {}
+    steps = []
+    for record in sorted(run.model.windows.values(), key=lambda record: (record.epoch, record.window)):
+        if record.load_edge < 0:
+            continue
+        key = (record.epoch, record.parity)
+        if record.solved:
+            steps.append((record, record.correction_x - history.get(key, 0)))
+        history[key] = record.correction_x
+    return steps
+
+
+def bound_cameras(settings, shifts, seed):
+    rng = np.random.default_rng(seed)
+    cameras = standard_cameras(rng)
+    run = Run(settings, *cameras)
+    for profile, shift in enumerate(shifts):
+        add_profile(run, cameras, part_surface(profile), profile, rng, shift=shift)
+    return run
+
+
+def case_step_bound():
+    # Move camera B by up to a grid pitch and reverse it from profile to profile, so that
+    # every profile settles over several bounded windows of each parity
+    shifts = (1.0, -1.0, 0.6, -0.4)
+    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
+    run = bound_cameras(settings, shifts, 1701).run()
+    bound = settings["STEP_BOUND"]
+
+    clamped = [record.step_x for record, added in added_steps(run) if added != record.step_x]
+    rising = sum(step > 0 for step in clamped)
+    if not 0 < rising < len(clamped):
+        raise RuntimeError(f"the bound clamps {rising} rising and {len(clamped) - rising} "
+                           "falling steps, not both")
+
+    # The clamp must show at the ports
+    unbounded = pfu.Settings(**{**settings.values, "STEP_BOUND": 0xFF})
+    if bound_cameras(unbounded, shifts, 1701).run().expected == run.expected:
+        raise RuntimeError("the fused words are the same without the bound")
+
+    run.meta.update(step_bound=bound, shift_x=" ".join(f"{shift:.2f}" for shift in shifts),
+                    shift_z=8, clamped_windows=len(clamped),
+                    clamped_signs=f"{rising} {len(clamped) - rising}")
+    return run
+
+
+def case_step_bound_write():
+    old_bound, new_bound = 2, 12
+    shifts = (0.5, -0.5, 0.4)
+
+    # The ninth window of the second profile, while the correction still runs down at the
+    # old bound
+    window = pfu.WINDOWS_PER_PROFILE + 8
+
+    def build(edges):
+        settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600, STEP_BOUND=old_bound)
+        run = bound_cameras(settings, shifts, 1801)
+        for edge in edges:
+            run.write_at_edge(edge, "STEP_BOUND", new_bound)
+        return run.run()
+
+    def load_edge(run):
+        record = next(record for record in run.model.windows.values() if record.window == window)
+        return record.load_edge
+
+    # Land the write one edge before the window's correction is formed and loaded, so that
+    # the window is the first to take the new bound
+    edge = load_edge(build([])) - 1
+    run = build([edge])
+    if load_edge(run) != edge + 1:
+        raise RuntimeError("the write moves the window's correction load")
+
+    # Check each solved window against the bound in force at its load
+    counts = [0, 0]
+    for record, added in added_steps(run):
+        later = record.load_edge > edge
+        bound = new_bound if later else old_bound
+        if added != pfu.clamp(record.step_x, -bound, bound):
+            raise RuntimeError(f"window {record.window} adds {added} for a step of "
+                               f"{record.step_x} under a bound of {bound}")
+        counts[later] += added != record.step_x
+        if record.window == window and abs(record.step_x) <= old_bound:
+            raise RuntimeError(f"window {window} has a step of {record.step_x}, which the "
+                               "old bound does not clamp")
+    if not all(counts):
+        raise RuntimeError(f"the bound clamps {counts[0]} windows before the write and "
+                           f"{counts[1]} after it")
+
+    # Check that the same write one edge later changes the fused words
+    if build([edge + 1]).expected == run.expected:
+        raise RuntimeError(f"the write at edge {edge + 1} gives the same words as at edge {edge}")
+
+    run.meta.update(step_bound=f"{old_bound} {new_bound}", bound_edge=edge, bound_window=window,
+                    shift_x=" ".join(f"{shift:.2f}" for shift in shifts), shift_z=8,
+                    clamped_windows=sum(counts), clamped_each=f"{counts[0]} {counts[1]}")
+    return run
+
+
 CASES = {
     "workload": case_workload,
     "backpressure": case_backpressure,
@@ -895,6 +995,8 @@ CASES = {
     "pitch_admit": case_pitch_admit,
     "overflow": case_overflow,
     "blend": case_blend,
+    "step_bound": case_step_bound,
+    "step_bound_write": case_step_bound_write,
 }
 
 
@@ -950,7 +1052,9 @@ def main():
         figures = run.figures()
         print(f"{name}: {figures['cycles']} cycles, {figures['profiles']} profiles, "
               f"profile_cycles {figures['profile_cycles']}, latency_max {figures['latency_max']}, "
-              f"b_window_stops {figures['b_window_stops']}", flush=True)
+              f"b_window_stops {figures['b_window_stops']}"
+              + (f", clamped_windows {figures['clamped_windows']}" if "clamped_windows" in figures else ""),
+              flush=True)
 
 
 if __name__ == "__main__":
diff --git a/tests/test_model.py b/tests/test_model.py
index ccd1229..42e8adf 100644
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
@@ -205,6 +205,79 @@ def test_rejected_window_rule(monkeypatch):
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
+def test_step_bound_cases(monkeypatch):
+    print("\nX step within STEP_BOUND (step_bound)", flush=True)
+    run = case_run("step_bound")
+    bound = pfu.RESET_VALUES["STEP_BOUND"]
+    problems, bounded = step_bound_problems(run, bound)
+    print(f"  {bounded} steps bounded to {bound}, signs {run.meta['clamped_signs']}", flush=True)
+    assert problems == []
+    assert bounded == run.meta["clamped_windows"] > 0
+
+    # Check that a case without a working bound is refused
+    update = pfu.Estimator.update
+
+    def unbounded(estimator, parity, step, *bound):
+        return update(estimator, parity, step, 2047)
+
+    with pytest.raises(RuntimeError, match="clamps 0 rising"):
+        variant_run("step_bound", monkeypatch, pfu.Estimator, "update", unbounded)
+    print("  unbounded update refused", flush=True)
+
+    print("STEP_BOUND written while the profiles stream (step_bound_write)", flush=True)
+    run = case_run("step_bound_write")
+    print(f"  bounds {run.meta['step_bound']}, write at edge {run.meta['bound_edge']}, "
+          f"first taken by window {run.meta['bound_window']}, clamped {run.meta['clamped_each']}",
+          flush=True)
+
+    # Check that a write taken one edge late, at the window's load, is refused
+    write_at_edge = gen_cases.Run.write_at_edge
+
+    def late(case, edge, name, value):
+        write_at_edge(case, edge + 1, name, value)
+
+    with pytest.raises(RuntimeError, match=f"window {run.meta['bound_window']} adds"):
+        variant_run("step_bound_write", monkeypatch, gen_cases.Run, "write_at_edge", late)
+    print("  write one edge late refused", flush=True)
+
+
 # Timing
 
 
