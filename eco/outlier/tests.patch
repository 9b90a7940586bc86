diff --git a/model/pfu_model.py b/model/pfu_model.py
index 568cf2c..512672b 100644
--- a/model/pfu_model.py
+++ b/model/pfu_model.py
@@ -22,6 +22,9 @@ RISE_LIMIT = 2047
 REREAD_FROM = 8
 REREAD_STAGES = 2
 
+# Outlier column rule of the write stage, off in the base revision
+OUTLIER_RULE = True
+
 FREE, WRITING, COMPLETE, READING = "free", "writing", "complete", "reading"
 CAMERA_A, CAMERA_B = 0, 1
 
@@ -278,6 +281,8 @@ class ProfileInput:
     def __init__(self, camera, z_order):
         self.camera = camera
         self.calibration = DelayLine(calibration_stages(z_order) + 1)
+        self.profile = -1
+        self.discards = []
         self.reset()
 
     def reset(self):
@@ -291,6 +296,9 @@ class ProfileInput:
         self.gap = 0
         self.first_x = 0
         self.full = False
+        self.held_x = X_ORIGIN
+        self.held_entries = 0
+        self.undo = False
         self.framing_errors = 0
         self.outside_words = 0
         self.calibration.clear()
@@ -565,8 +573,10 @@ def fuse(point_a, point_b):
 
 
 class PfuModel:
-    def __init__(self, settings, coefficients_a, coefficients_b, z_order=2, keep_points=False):
+    def __init__(self, settings, coefficients_a, coefficients_b, z_order=2, keep_points=False,
+                 outlier_rule=None):
         self.settings = settings.copy()
+        self.outlier_rule = OUTLIER_RULE if outlier_rule is None else outlier_rule
         self.coefficients = (list(coefficients_a), list(coefficients_b))
         self.z_order = z_order
         self.inputs = [ProfileInput(camera, z_order) for camera in (CAMERA_A, CAMERA_B)]
@@ -599,6 +609,7 @@ class PfuModel:
         self.profile_count = 0
         self.pair_drops = [0, 0]
         self.profiles_started = 0
+        self.column_max_gap = RESET_VALUES["MAX_GAP"]
 
     def quiet(self):
         """Nothing in flight: a complete bank may still wait for its partner."""
@@ -642,6 +653,11 @@ class PfuModel:
             self.in_reset = True
             self.settings = Settings()
             self.reset_core()
+
+        # Keep MAX_GAP as the write stage sees it in this cycle
+        # The model writes a column at the edge at which the memory samples it, one edge after
+        # the write stage's cycle, so the rule must judge it with the value from one cycle back.
+        self.column_max_gap = self.settings["MAX_GAP"]
         self.cycle += 1
         return outputs
 
@@ -765,25 +781,42 @@ class PfuModel:
             entering = (bank, column, point, (column * unit.pitch) >> 3)
         leaving = unit.calibration.shift(entering)
         if leaving is not None:
-            self.write_column(unit, buffer, *leaving)
+            self.write_column(unit, buffer, *leaving, max_gap=self.column_max_gap,
+                              outlier_rule=self.outlier_rule, edge=n)
 
         if transferred:
             unit.words.append(word)
 
     @staticmethod
-    def write_column(unit, buffer, bank, column, point, base):
+    def write_column(unit, buffer, bank, column, point, base, max_gap=RESET_VALUES["MAX_GAP"],
+                     outlier_rule=None, edge=-1):
         """Write stage: column X, selection and packing into entries."""
+        if outlier_rule is None:
+            outlier_rule = OUTLIER_RULE
         if column == 0:
             unit.last_x = X_ORIGIN
             unit.entries = 0
             unit.gap = 0
             unit.first_x = 0
             unit.full = False
+            unit.profile += 1
+        elif unit.undo:
+            # Take L' and N' from before the discarded column
+            unit.last_x = unit.held_x
+            unit.entries = unit.held_entries
+        used_x, used_entries = unit.last_x, unit.entries
         z = point & 0xFFFF
         x = base + signed(point >> 16, 12)
         confidence_value = point >> 28
         memory = buffer.memory[bank]
 
+        # Judge the held column, stored by the column before
+        discard = False
+        taken = unit.entries - unit.held_entries
+        if outlier_rule and column != 0 and taken:
+            jump = taken == 2 or entry_rise(memory[unit.entries - 1]) > max_gap
+            discard = jump and confidence_value > 0 and x < unit.last_x
+
         # Store, drop or mark the column
         if confidence_value == 0 or x < unit.last_x:
             unit.gap = 1
@@ -806,10 +839,17 @@ class PfuModel:
                 unit.last_x = x
                 unit.gap = 0
 
+        # Set U and keep H_L and H_N at the edge that ends the column's cycle
+        unit.undo = discard
+        if discard:
+            unit.discards.append((unit.profile, column, unit.held_entries, taken, edge))
+        else:
+            unit.held_x, unit.held_entries = used_x, used_entries
+
         # Complete the bank at the last column, stored or not
         if column == COLUMNS - 1:
             buffer.state[bank] = COMPLETE
-            buffer.count[bank] = unit.entries
+            buffer.count[bank] = unit.held_entries if discard else unit.entries
             buffer.first_x[bank] = unit.first_x
         return
 
diff --git a/tb/pfu_tb.sv b/tb/pfu_tb.sv
index c101435..d2bbafe 100644
--- a/tb/pfu_tb.sv
+++ b/tb/pfu_tb.sv
@@ -486,6 +486,8 @@ module pfu_tb;
   int new_only = 0;
   int either = 0;
   int fused_words = 0;
+  logic [1:0] fused_flags [$];
+  int profile_first_words [$];
 
   // What the stimulus itself holds back, for the log
   int ready_low_cycles = 0;
@@ -583,6 +585,8 @@ module pfu_tb;
 
     // Start the statistics afresh, since one run can replay several cases
     profile_starts.delete();
+    profile_first_words.delete();
+    fused_flags.delete();
     cycle_start_ns.delete();
     fused_words = 0;
     last_out_cycle = -1;
@@ -634,6 +638,9 @@ module pfu_tb;
 
       // Gather the figures from the outputs as the design drives them
       if (out_valid && stim_out_ready) begin
+        if (out_data[28])
+          profile_first_words.push_back(fused_words);
+        fused_flags.push_back(out_data[31:30]);
         fused_words++;
         last_out_cycle = cycle;
         if (out_data[28])
@@ -708,7 +715,7 @@ module pfu_tb;
   // purpose, so their profile time is set by the stimulus and is compared with the model only
   function automatic bit stimulus_sets_time(string name);
     case (name)
-      "backpressure", "slow_line", "framing", "reset": return 1'b1;
+      "backpressure", "slow_line", "framing", "reset", "outlier_gap_write": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -939,6 +946,55 @@ module pfu_tb;
     check_counts();
   endtask
 
+  // Count the grid points that an outlier takes from its camera
+  // The count comes from the design's own words, against the outlier-free points of meta.txt, so
+  // a case shows its loss on a design without the rule too. When every word matched, the count
+  // must also equal the model's.
+  task automatic check_outlier_loss(int index, bit matched);
+    string key, letter, placement;
+    int profile, column, bound, rule_cost, base_cost, lost, word;
+    bit camera;
+    longint usable [$];
+
+    key = $sformatf("outlier_%0d", index);
+    if (!meta.exists(key) || !meta.exists({key, "_usable"})
+        || $sscanf(meta[key], "%s %d %d %d %d %d %s", letter, profile, column, bound, rule_cost, base_cost, placement) != 7) begin
+      fail($sformatf("meta.txt of %s does not describe outlier %0d", loaded_case, index));
+      return;
+    end
+    camera = letter == "B";
+    meta_list({key, "_usable"}, usable);
+
+    // Count the points usable without the outlier that lost the camera's flag
+    lost = 0;
+    for (int range_index = 0; range_index + 1 < usable.size(); range_index += 2) begin
+      for (longint point = usable[range_index]; point <= usable[range_index + 1]; point++) begin
+        word = profile < profile_first_words.size() ? profile_first_words[profile] + int'(point) : -1;
+        if (word < 0 || word >= fused_flags.size() || !fused_flags[word][camera])
+          lost++;
+      end
+    end
+    $display("outlier: %s column %0d of camera %s in profile %0d takes %0d grid points, bound %0d (model %0d with the rule, %0d without)",
+             placement, column, letter, profile, lost, bound, rule_cost, base_cost);
+    if (lost > bound)
+      fail($sformatf("the %s outlier at column %0d of camera %s in profile %0d takes %0d grid points, over its bound of %0d",
+                     placement, column, letter, profile, lost, bound));
+    else if (matched && lost != rule_cost)
+      fail($sformatf("the words match the model, but the outlier at column %0d of camera %s takes %0d grid points, not the model's %0d",
+                     column, letter, lost, rule_cost));
+  endtask
+
+  task automatic run_outlier_case(string name);
+    int outliers, earlier;
+    earlier = mismatches;
+    run_case(name);
+    outliers = int'(meta_number("outliers", 0));
+    if (outliers <= 0)
+      fail($sformatf("meta.txt of %s gives no outlier", name));
+    for (int index = 0; index < outliers; index++)
+      check_outlier_loss(index, mismatches == earlier);
+  endtask
+
   // Rewrite camera B's coefficients while the profiles stream
   task automatic run_recal(string name);
     longint start_cycle;
@@ -1666,6 +1722,8 @@ module pfu_tb;
       "backpressure", "slow_line", "degenerate", "framing", "reset", "skew", "height_steps", "gaps", "sparse",
       "walls", "pitch_write", "pitch_admit", "overflow":
         run_case(case_name);
+      "outlier_columns", "outlier_bank_end", "outlier_gap_write", "outlier_fold":
+        run_outlier_case(case_name);
 
       // Group cases into one run each, since sign-off allows twelve runs
       "settings": begin
@@ -1679,6 +1737,10 @@ module pfu_tb;
         run_case("sparse");
         run_case("walls");
         run_case("overflow");
+        run_outlier_case("outlier_columns");
+        run_outlier_case("outlier_bank_end");
+        run_outlier_case("outlier_gap_write");
+        run_outlier_case("outlier_fold");
       end
       "recal":
         run_recal(case_name);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5c95ef0..64f1c0c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -30,8 +30,10 @@ Files of a case
   hex (``2062 0020 0000017E``). The setting holds the new value from cycle
   ``EDGE+1`` on, and the model takes the write in that cycle. The testbench
   raises each request so that the register port's latency ends exactly at that
-  edge, and the case places each write at or one edge before a profile
-  admission of its camera, whose edges ``meta.txt`` gives.
+  edge. A pitch write is placed at or one edge before a profile admission of
+  its camera, whose edges ``meta.txt`` gives. The ``MAX_GAP`` write of
+  ``outlier_gap_write`` lands at the edge before the cycle in which camera B's
+  write stage judges the column given by ``gap_column`` (``gap_edge``).
 
 ``coeff_a.hex``, ``coeff_b.hex``
   1,024 lines of 16 hex digits, the 64-bit coefficient word of each column,
@@ -52,13 +54,74 @@ Files of a case
 ``meta.txt``
   ``key value`` lines: ``cycles``, ``profiles``, ``z_order`` and the figures
   that the model computed, such as ``profile_cycles``, the cycle of the first
-  fused word of each profile, and the idle window of the workload.
+  fused word of each profile, and the idle window of the workload. An outlier
+  case also gives the lines below, and the testbench fails an outlier whose
+  count, taken from the design's words, exceeds its bound.
+
+  .. list-table::
+     :header-rows: 1
+
+     * - Key
+       - Value
+     * - ``outliers``
+       - Number of outliers
+     * - ``outlier_K``
+       - Camera (``A`` or ``B``), profile, column, bound, grid points lost
+         under the outlier rule, grid points lost without it, placement
+     * - ``outlier_K_usable``
+       - First and last grid point of each run of points of that camera and
+         profile that are usable without the outlier
+     * - ``kept_columns``, ``kept_K``
+       - Columns that the rule must leave as the base revision does: camera,
+         profile, column, width, grid points lost, placement
 
 ``coeff_b_new.hex``, ``expect_new.hex``
   Only in a calibration rewrite case. The same stimulus with camera B's new
   coefficients, which change only Z, so the timing is the same and each fused
   word must match either ``expect.hex`` or ``expect_new.hex``.
 
+Outlier cases
+-------------
+
+Each outlier case lifts single columns of both cameras in X through the peak
+row, on cameras whose X follows the row closely. A grid point is lost when its
+camera's point is usable in the same case without the outlier and is not
+usable with it. The generator refuses a case in which an outlier costs more
+than its bound under the rule. It also refuses one whose outlier costs no more
+than its bound without the rule, except at the profile's or the bank's end,
+where the outlier-free profile stores nothing beyond the outlier.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Placement
+     - Outlier
+   * - ``first``
+     - Column 0 at an X offset of +2,047, which takes a filler entry
+   * - ``middle``
+     - A column with one point entry, about 1,000 or up to 1,980 units up
+   * - ``filler``
+     - A column at an X offset of +2,047 that rises by more than 2,047
+   * - ``last``
+     - Column 1,023, which the rule keeps
+   * - ``before_last``
+     - Column 1,022, which column 1,023 discards
+   * - ``bank_end``
+     - Column 1,021 stored as entry 1,023, after fillers at column 0 and at a
+       step of column 620
+   * - ``fold``
+     - The one-column top of a genuine fold on the height cameras
+   * - ``wide_fold``, ``low_fold``
+     - A fold top two columns wide, and one that rises by less than
+       ``MAX_GAP``, both kept
+   * - ``gap_setting``
+     - A column that jumps only at the old ``MAX_GAP``, kept because the write
+       reaches the cycle of the column after it
+
+``outlier_gap_write`` raises ``MAX_GAP`` from 256 to 768 while camera B is
+held back, after camera A's profile 1 is written and before it is read, so the
+points of A's discarded column 1,022 would show if the bank kept its entries.
+
 Start state
 -----------
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7ee01ab..4012c0d 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -187,11 +187,12 @@ class Source:
 class Run:
     """Drives the model cycle by cycle and keeps the vector lines."""
 
-    def __init__(self, settings, camera_a, camera_b, z_order=Z_ORDER, coefficients=None):
+    def __init__(self, settings, camera_a, camera_b, z_order=Z_ORDER, coefficients=None,
+                 outlier_rule=None):
         self.settings = settings
         self.coefficients = coefficients or (camera_a.words(), camera_b.words())
         self.model = pfu.PfuModel(settings, *self.coefficients, z_order=z_order,
-                                  keep_points=KEEP_POINTS)
+                                  keep_points=KEEP_POINTS, outlier_rule=outlier_rule)
         self.z_order = z_order
         self.sources = (Source(), Source())
         self.writes = []
@@ -827,6 +828,354 @@ def case_overflow():
     return run
 
 
+# Outlier columns
+
+# Placements whose reference stores nothing past the outlier, because the profile or the bank
+# ends there, so the rule cannot give back more than the base revision keeps
+END_PLACEMENTS = ("last", "before_last", "bank_end")
+
+# Placements that the rule must leave to the base revision
+KEPT_PLACEMENTS = ("wide_fold", "low_fold", "gap_setting")
+
+# Reference row of the outlier cameras, whose X follows the row closely
+OUTLIER_ROW = 4800
+
+
+def outlier_camera(pitch, column_x, rng):
+    """Camera whose X offset reaches its limit of +2,047 at the far rows."""
+    return Camera(pitch, column_x, rng, x1=255, x2=31, reference_row=OUTLIER_ROW, z_spread=False)
+
+
+def low_surface(profile, amplitude=300):
+    return Surface(6000, ((amplitude, 97, 0.4 * profile), (amplitude * 0.4, 41, 0.5 + 0.9 * profile)))
+
+
+def row_for_x(camera, column, x):
+    """Row at which one column's calibrated X comes nearest to x."""
+    rows = np.arange(65536, dtype=np.int64)
+    coefficients = [camera.x0[column], camera.x1[column], camera.x2[column]]
+    reached = camera.nominal[column] + np.clip(horner(coefficients, pfu.X_SCALES, rows), -2048, 2047)
+    row = int(np.argmin(np.abs(reached - x)))
+    if abs(int(reached[row]) - x) > 2:
+        raise ValueError(f"column {column} cannot reach X {x}, only {int(reached[row])}")
+    return row
+
+
+class Outlier:
+    """Columns of one camera and profile lifted in X, to the X offset limit or by a rise."""
+
+    def __init__(self, placement, camera, profile, column, jump=None, width=1):
+        self.placement = placement
+        self.camera = camera
+        self.profile = profile
+        self.column = column
+        self.jump = jump
+        self.width = width
+
+    def apply(self, camera, rows):
+        rows = rows.copy()
+        x = camera.x_of(rows)
+        for column in range(self.column, self.column + self.width):
+            if self.jump is None:
+                target = int(camera.nominal[column]) + 2047
+            else:
+                target = int(x[column]) + self.jump
+            rows[column] = row_for_x(camera, column, target)
+        return rows
+
+    def label(self):
+        return f"{self.placement} outlier of camera {'AB'[self.camera]} at column {self.column} " \
+               f"of profile {self.profile}"
+
+
+def camera_flags(run, camera):
+    """Source flag of one camera at each grid point, by profile."""
+    profiles = []
+    for _, word in run.out_words:
+        if (word >> 28) & 1:
+            profiles.append([])
+        profiles[-1].append((word >> (30 + camera)) & 1)
+    return profiles
+
+
+def lost_points(reference, flags):
+    return sum(1 for usable, kept in zip(reference, flags) if usable and not kept)
+
+
+def flag_ranges(flags):
+    """First and last grid point of each run of set flags."""
+    ranges = []
+    for index, flag in enumerate(flags):
+        if flag and (index == 0 or not flags[index - 1]):
+            ranges.append([index, index])
+        elif flag:
+            ranges[-1][1] = index
+    return " ".join(f"{first} {last}" for first, last in ranges)
+
+
+def column_selection(run, camera, profile):
+    """X of every column of a profile, and the columns that the write stage stores."""
+    words = run.profile_words[camera][profile]
+    pitch = run.model.admitted_pitches[camera][profile]
+    unit = pfu.ProfileInput(camera, run.z_order)
+    buffer = pfu.PointBuffer()
+    xs, stored = [], set()
+    for column, word in enumerate(words):
+        point = pfu.calibrate(word, run.coefficients[camera][column], run.z_order)
+        base = (column * pitch) >> 3
+        xs.append(base + pfu.signed(point >> 16, 12))
+        entries = unit.entries
+        pfu.PfuModel.write_column(unit, buffer, 0, column, point, base,
+                                  max_gap=run.settings["MAX_GAP"])
+        if unit.entries > entries:
+            stored.add(column)
+    return xs, stored
+
+
+def grid_targets(run, camera, profile):
+    """Targets of one camera's grid points, with camera B's X correction of each window."""
+    targets = []
+    for index in range(pfu.GRID_POINTS):
+        correction = 0
+        if camera == pfu.CAMERA_B:
+            record = run.model.windows.get((0, profile, index // pfu.WINDOW_POINTS))
+            correction = record.used_x if record and record.used_x is not None else 0
+        targets.append(pfu.GRID_PITCH * index + correction)
+    return targets
+
+
+def outlier_bound(run, outlier):
+    """Grid points that the outlier may cost under the rule, from the outlier-free columns."""
+    xs, stored = column_selection(run, outlier.camera, outlier.profile)
+    column = outlier.column
+
+    # The outlier-free profile has no room for column c+2 after the bank's last entry
+    if column >= COLUMNS - 2 or outlier.placement == "bank_end":
+        needed = [column - 1, column]
+    elif column == 0:
+        needed = [0, 2]
+    else:
+        needed = [column - 1, column, column + 2]
+    if not stored.issuperset(needed):
+        raise RuntimeError(f"the {outlier.label()} lies where the outlier-free profile does not "
+                           f"store columns {needed}")
+
+    # Count the grid points at or above the kept column below a profile's last two columns
+    if column >= COLUMNS - 2:
+        return sum(target >= xs[column - 1] for target in grid_targets(run, outlier.camera, outlier.profile))
+    low, high = (xs[0], xs[2]) if column == 0 else (xs[column - 1], xs[column + 2])
+    if high < low + pfu.GRID_PITCH:
+        raise RuntimeError(f"the {outlier.label()} has its neighbours less than a grid pitch apart")
+    return (high - low - 1) // pfu.GRID_PITCH + 1
+
+
+class OutlierPlan:
+    """Profiles of both cameras with outliers, built with and without them and the rule."""
+
+    def __init__(self, settings, cameras, surfaces, outliers, seed, shift=0.3, z_offset=8.0):
+        self.settings = settings
+        self.cameras = cameras
+        self.surfaces = surfaces
+        self.outliers = outliers
+        self.seed = seed
+        self.shift = shift
+        self.z_offset = z_offset
+        self.delays = {}
+        self.edge_writes = []
+
+    def build(self, applied=(pfu.CAMERA_A, pfu.CAMERA_B), outlier_rule=None, edge_writes=None):
+        rng = np.random.default_rng(self.seed)
+        run = Run(self.settings, *self.cameras, outlier_rule=outlier_rule)
+        run.profile_words = ([], [])
+        for profile, surface in enumerate(self.surfaces):
+            rows = [self.cameras[0].profile_rows(surface),
+                    self.cameras[1].profile_rows(surface, self.shift, self.z_offset)]
+            for outlier in self.outliers:
+                if outlier.profile == profile and outlier.camera in applied:
+                    rows[outlier.camera] = outlier.apply(self.cameras[outlier.camera],
+                                                         rows[outlier.camera])
+            if profile in self.delays:
+                run.sources[1].until(self.delays[profile])
+            for camera in (pfu.CAMERA_A, pfu.CAMERA_B):
+                words = camera_words(rows[camera], profile, rng)
+                run.profile_words[camera].append(words)
+                run.sources[camera].words(words)
+        for edge, name, value in self.edge_writes if edge_writes is None else edge_writes:
+            run.write_at_edge(edge, name, value)
+        return run.run()
+
+    def judge(self, run):
+        """Cost of each outlier under the rule and without it, written into the run's meta."""
+        base = self.build(outlier_rule=False)
+        references = [self.build(applied=(camera ^ 1,)) for camera in (pfu.CAMERA_A, pfu.CAMERA_B)]
+        for camera, reference in enumerate(references):
+            if reference.model.inputs[camera].discards:
+                raise RuntimeError(f"camera {'AB'[camera]} discards columns without its outliers: "
+                                   f"{reference.model.inputs[camera].discards}")
+
+        # Cost of each outlier against the same profiles without it
+        counted = [outlier for outlier in self.outliers if outlier.placement not in KEPT_PLACEMENTS]
+        kept = [outlier for outlier in self.outliers if outlier.placement in KEPT_PLACEMENTS]
+        shown = 0
+        for index, outlier in enumerate(counted):
+            camera, profile = outlier.camera, outlier.profile
+            reference = references[camera]
+            usable = camera_flags(reference, camera)[profile]
+            bound = outlier_bound(reference, outlier)
+            rule_cost = lost_points(usable, camera_flags(run, camera)[profile])
+            base_cost = lost_points(usable, camera_flags(base, camera)[profile])
+            print(f"  {outlier.label()}: bound {bound}, costs {rule_cost} under the rule and "
+                  f"{base_cost} without it", flush=True)
+            if rule_cost > bound:
+                raise RuntimeError(f"the {outlier.label()} costs {rule_cost} grid points under the "
+                                   f"rule, over its bound of {bound}")
+            if base_cost <= bound and outlier.placement not in END_PLACEMENTS:
+                raise RuntimeError(f"the {outlier.label()} costs only {base_cost} grid points "
+                                   f"without the rule, within its bound of {bound}, so it does not "
+                                   "test the rule")
+            shown += base_cost > bound
+            run.meta[f"outlier_{index}"] = (f"{'AB'[camera]} {profile} {outlier.column} {bound} "
+                                            f"{rule_cost} {base_cost} {outlier.placement}")
+            run.meta[f"outlier_{index}_usable"] = flag_ranges(usable)
+        if counted and not shown:
+            raise RuntimeError("no outlier of the case costs more than its bound without the rule")
+
+        # Check that the rule leaves the kept columns to the base revision
+        for index, outlier in enumerate(kept):
+            camera, profile = outlier.camera, outlier.profile
+            usable = camera_flags(references[camera], camera)[profile]
+            flags = camera_flags(run, camera)[profile]
+            if flags != camera_flags(base, camera)[profile]:
+                raise RuntimeError(f"the rule changes the points of the {outlier.label()}")
+            run.meta[f"kept_{index}"] = (f"{'AB'[camera]} {profile} {outlier.column} {outlier.width} "
+                                         f"{lost_points(usable, flags)} {outlier.placement}")
+            print(f"  {outlier.label()}: kept, costs {lost_points(usable, flags)} with and without "
+                  "the rule", flush=True)
+
+        # Check that the rule discards exactly the outliers that it must
+        for camera in (pfu.CAMERA_A, pfu.CAMERA_B):
+            expected = sorted((outlier.profile, outlier.column + 1) for outlier in counted
+                              if outlier.camera == camera and outlier.placement != "last")
+            discards = run.model.inputs[camera].discards
+            if sorted(record[:2] for record in discards) != expected:
+                raise RuntimeError(f"camera {'AB'[camera]} discards at (profile, column) "
+                                   f"{[record[:2] for record in discards]}, not at {expected}")
+            for profile, column, held_entries, taken, _ in discards:
+                outlier = next(outlier for outlier in counted if outlier.camera == camera
+                               and (outlier.profile, outlier.column + 1) == (profile, column))
+                if outlier.placement in ("first", "filler") and taken != 2:
+                    raise RuntimeError(f"the {outlier.label()} takes {taken} entries, not a filler")
+                if outlier.placement == "bank_end" and held_entries + taken != pfu.ENTRIES:
+                    raise RuntimeError(f"the {outlier.label()} ends at entry "
+                                       f"{held_entries + taken - 1}, not the bank's last")
+        run.meta.update(outliers=len(counted), kept_columns=len(kept))
+        return run
+
+
+def case_outlier_columns():
+    # Both cameras at the reset pitch, where the bound is 5 grid points
+    rng = np.random.default_rng(1701)
+    columns = np.arange(COLUMNS)
+    cameras = (outlier_camera(0x180, -0.6 + 1.5 * columns, rng),
+               outlier_camera(0x180, -1.3 + 1.5 * columns, rng))
+    settings = pfu.Settings(MAX_SLOPE=0x600)
+    outliers = [Outlier("first", pfu.CAMERA_A, 0, 0), Outlier("first", pfu.CAMERA_B, 0, 0),
+                Outlier("middle", pfu.CAMERA_A, 1, 347, jump=1000),
+                Outlier("middle", pfu.CAMERA_B, 1, 512, jump=1000),
+                Outlier("filler", pfu.CAMERA_A, 2, 461), Outlier("filler", pfu.CAMERA_B, 2, 402)]
+    plan = OutlierPlan(settings, cameras, [low_surface(profile) for profile in range(3)],
+                       outliers, 1702)
+    return plan.judge(plan.build())
+
+
+def bank_end_positions(start):
+    """Columns 33 units apart with a step of over 2,047 at column 620, and X offsets that
+    drop 3 units a column at a pitch of 36, so that both fit the X offset's range."""
+    columns = np.arange(COLUMNS)
+    return (start + 33 * columns + np.where(columns >= 620, 2022, 0)) / 32.0
+
+
+def case_outlier_bank_end():
+    # Column 0 and the step at column 620 take fillers, so column 1,021 becomes entry 1,023
+    rng = np.random.default_rng(1801)
+    cameras = (outlier_camera(0x120, bank_end_positions(1000), rng),
+               outlier_camera(0x120, bank_end_positions(1006), rng))
+    settings = pfu.Settings(PITCH_A=0x120, PITCH_B=0x120, MAX_SLOPE=0x600)
+    outliers = [Outlier("bank_end", pfu.CAMERA_A, 0, 1021, jump=1000),
+                Outlier("bank_end", pfu.CAMERA_B, 0, 1021, jump=1000),
+                Outlier("middle", pfu.CAMERA_A, 1, 300), Outlier("middle", pfu.CAMERA_B, 1, 410)]
+    surfaces = [low_surface(profile, amplitude=100) for profile in range(2)]
+    plan = OutlierPlan(settings, cameras, surfaces, outliers, 1802)
+    return plan.judge(plan.build())
+
+
+def case_outlier_gap_write():
+    # Columns 32.75 units apart end inside the grid, so the last columns' points show
+    rng = np.random.default_rng(1901)
+    columns = np.arange(COLUMNS)
+    cameras = (outlier_camera(0x106, (-800 + 32.75 * columns) / 32.0, rng),
+               outlier_camera(0x106, (-790 + 32.75 * columns) / 32.0, rng))
+    old_gap, new_gap = 0x100, 0x300
+    settings = pfu.Settings(PITCH_A=0x106, PITCH_B=0x106, MAX_GAP=old_gap)
+
+    # Camera A's column 1,022 rises by about 500, a jump at the old MAX_GAP, and its profile is
+    # read at the new one, so the entry count kept at completion shows. Camera B's column 500
+    # rises as much while MAX_GAP changes, and the write lands so that its next column's cycle
+    # is the first to see the new value.
+    outliers = [Outlier("last", pfu.CAMERA_A, 0, 1023), Outlier("last", pfu.CAMERA_B, 0, 1023),
+                Outlier("before_last", pfu.CAMERA_A, 1, 1022, jump=480),
+                Outlier("gap_setting", pfu.CAMERA_B, 1, 500, jump=480),
+                Outlier("first", pfu.CAMERA_A, 2, 0), Outlier("filler", pfu.CAMERA_B, 2, 700),
+                Outlier("filler", pfu.CAMERA_A, 3, 600),
+                Outlier("before_last", pfu.CAMERA_B, 3, 1022)]
+    surfaces = [low_surface(profile, amplitude=100) for profile in range(4)]
+    plan = OutlierPlan(settings, cameras, surfaces, outliers, 1902)
+    plan.delays = {1: 2600}
+
+    # Land the write two edges before the model writes camera B's column 501 at the old MAX_GAP,
+    # since the model writes a column one edge after the write stage's cycle
+    early = plan.build()
+    edge = next(record[4] for record in early.model.inputs[pfu.CAMERA_B].discards
+                if record[:2] == (1, 501)) - 2
+    plan.edge_writes = [(edge, "MAX_GAP", new_gap)]
+    run = plan.build()
+    if any(record[:2] == (1, 501) for record in run.model.inputs[pfu.CAMERA_B].discards):
+        raise RuntimeError(f"the MAX_GAP write at edge {edge} does not keep camera B's column 500")
+
+    # The write must land after camera A's profile is written and before it is read
+    written = next(record[4] for record in run.model.inputs[pfu.CAMERA_A].discards
+                   if record[:2] == (1, 1023))
+    if not written < edge < run.model.start_edges[1]:
+        raise RuntimeError(f"the MAX_GAP write at edge {edge} does not fall between camera A's "
+                           f"column 1,023 at edge {written} and the start at edge "
+                           f"{run.model.start_edges[1]}")
+
+    # Check that the same write one edge later changes the fused words
+    late = plan.build(edge_writes=[(edge + 1, "MAX_GAP", new_gap)])
+    if late.expected == run.expected:
+        raise RuntimeError(f"the MAX_GAP write at edge {edge + 1} gives the same words as at "
+                           f"edge {edge}")
+    run.meta.update(max_gap=f"{old_gap} {new_gap}", gap_edge=edge, gap_column="B 1 501")
+    return plan.judge(run)
+
+
+def case_outlier_fold():
+    # Height cameras, on which a column that sees a narrow ridge (camera A) or groove (camera B)
+    # rises in X as a genuine fold does
+    rng = np.random.default_rng(2001)
+    cameras = height_cameras(rng)
+    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
+    outliers = [Outlier("fold", pfu.CAMERA_A, 0, 301, jump=600),
+                Outlier("fold", pfu.CAMERA_B, 0, 455, jump=600),
+                Outlier("wide_fold", pfu.CAMERA_A, 1, 520, jump=600, width=2),
+                Outlier("wide_fold", pfu.CAMERA_B, 1, 260, jump=600, width=2),
+                Outlier("low_fold", pfu.CAMERA_A, 2, 560, jump=150),
+                Outlier("low_fold", pfu.CAMERA_B, 2, 640, jump=150)]
+    surfaces = [part_surface(profile, steps=False) for profile in range(3)]
+    plan = OutlierPlan(settings, cameras, surfaces, outliers, 2002)
+    return plan.judge(plan.build())
+
+
 CASES = {
     "workload": case_workload,
     "backpressure": case_backpressure,
@@ -844,6 +1193,10 @@ CASES = {
     "pitch_write": case_pitch_write,
     "pitch_admit": case_pitch_admit,
     "overflow": case_overflow,
+    "outlier_columns": case_outlier_columns,
+    "outlier_bank_end": case_outlier_bank_end,
+    "outlier_gap_write": case_outlier_gap_write,
+    "outlier_fold": case_outlier_fold,
 }
 
 
@@ -899,7 +1252,8 @@ def main():
         figures = run.figures()
         print(f"{name}: {figures['cycles']} cycles, {figures['profiles']} profiles, "
               f"profile_cycles {figures['profile_cycles']}, latency_max {figures['latency_max']}, "
-              f"b_window_stops {figures['b_window_stops']}", flush=True)
+              f"b_window_stops {figures['b_window_stops']}"
+              + (f", outliers {figures['outliers']}" if "outliers" in figures else ""), flush=True)
 
 
 if __name__ == "__main__":
diff --git a/tests/test_model.py b/tests/test_model.py
index 6b33b76..1a53a8a 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -481,3 +481,132 @@ def test_wide_pairs(pitch, invalid_runs):
     run = flat_run(pitch, invalid_runs)
     assert throughput_problems(run) == []
     assert latency_problems(windows_of(run)) == []
+
+
+# Outlier columns
+
+OUTLIER_CASES = [name for name in gen_cases.CASES if name.startswith("outlier_")]
+
+
+def outliers_of(run):
+    """Camera, profile, column, bound, both costs and placement of each outlier in meta.txt."""
+    outliers = []
+    for index in range(run.meta.get("outliers", 0)):
+        letter, *numbers, placement = run.meta[f"outlier_{index}"].split()
+        usable = [int(value) for value in run.meta[f"outlier_{index}_usable"].split()]
+        outliers.append((letter, *(int(value) for value in numbers), placement,
+                         list(zip(usable[0::2], usable[1::2]))))
+    return outliers
+
+
+def counted_loss(run, camera, profile, usable):
+    """Grid points of the outlier-free ranges whose word lacks the camera's flag."""
+    flags = gen_cases.camera_flags(run, camera)[profile]
+    return sum(1 for first, last in usable for index in range(first, last + 1)
+               if not flags[index])
+
+
+@pytest.mark.parametrize("name", OUTLIER_CASES)
+def test_outlier_bound(name):
+    print(f"\noutlier columns against their bound ({name})", flush=True)
+    run = case_run(name)
+    outliers = outliers_of(run)
+    assert outliers, "case has no outlier"
+    for letter, profile, column, bound, rule_cost, base_cost, placement, usable in outliers:
+        lost = counted_loss(run, "AB".index(letter), profile, usable)
+        print(f"  {placement} at column {column} of camera {letter}, profile {profile}: bound "
+              f"{bound}, {lost} lost with the rule, {base_cost} without", flush=True)
+        assert lost == rule_cost <= bound
+    assert any(base_cost > bound for *_, bound, _, base_cost, _, _ in outliers), \
+        "no outlier shows without the rule"
+
+
+def test_outlier_placements():
+    print("\nplacements of the outlier cases", flush=True)
+    placements = {(outlier[-2], outlier[0]) for name in OUTLIER_CASES
+                  for outlier in outliers_of(case_run(name))}
+    print(f"  {sorted(placements)}", flush=True)
+    for placement in ("first", "middle", "last", "bank_end", "filler", "fold"):
+        for letter in "AB":
+            assert (placement, letter) in placements, f"no {placement} outlier on camera {letter}"
+
+
+def test_outlier_rule_off_refused(monkeypatch):
+    print("\noutlier cases from a model without the rule", flush=True)
+    with pytest.raises(RuntimeError, match="over its bound"):
+        variant_run("outlier_columns", monkeypatch, pfu, "OUTLIER_RULE", False)
+    print("  model without the rule refused", flush=True)
+
+
+def test_outlier_completion_count(monkeypatch):
+    print("\nentry count kept after column 1,023 discards (outlier_gap_write)", flush=True)
+    run = case_run("outlier_gap_write")
+
+    # Check that a bank keeping the discarded column's entries gives other words
+    write_column = pfu.PfuModel.write_column
+
+    def keep_count(unit, buffer, bank, column, point, base, **options):
+        write_column(unit, buffer, bank, column, point, base, **options)
+        if column == pfu.COLUMNS - 1 and unit.undo:
+            buffer.count[bank] = unit.entries
+
+    broken = variant_run("outlier_gap_write", monkeypatch, pfu.PfuModel, "write_column",
+                         staticmethod(keep_count))
+    differing = sum(old != new for old, new in zip(run.expected, broken.expected))
+    assert differing, "entry count taken before the discard not detected"
+    print(f"  count taken before the discard detected ({differing} cycles differ)", flush=True)
+
+
+def test_outlier_max_gap_cycle(monkeypatch):
+    print("\nMAX_GAP read in the falling column's cycle (outlier_gap_write)", flush=True)
+    run = case_run("outlier_gap_write")
+    print(f"  MAX_GAP {run.meta['max_gap']} lands at edge {run.meta['gap_edge']}", flush=True)
+
+    # Check that a write stage reading MAX_GAP one cycle late is refused
+    edge = pfu.PfuModel.edge
+
+    def late(model, n, *arguments):
+        model.column_max_gap = model.settings["MAX_GAP"]
+        return edge(model, n, *arguments)
+
+    with pytest.raises(RuntimeError, match="gives the same words"):
+        variant_run("outlier_gap_write", monkeypatch, pfu.PfuModel, "edge", late)
+    print("  MAX_GAP read one cycle late refused", flush=True)
+
+
+def write_outlier_profile(x_of_column, outlier_rule=True):
+    unit = pfu.ProfileInput(pfu.CAMERA_A, gen_cases.Z_ORDER)
+    buffer = pfu.PointBuffer()
+    for column in range(pfu.COLUMNS):
+        x = x_of_column(column)
+        point = 1000 | (x & 0xFFF) << 16 | 5 << 28
+        pfu.PfuModel.write_column(unit, buffer, 0, column, point, x - pfu.signed(x, 12),
+                                  outlier_rule=outlier_rule)
+    return unit, buffer
+
+
+def test_outlier_write_stage():
+    print("\nwrite stage with outliers at the profile's ends", flush=True)
+
+    # Column 0 takes a filler and is discarded, so column 2 becomes entry 0
+    unit, buffer = write_outlier_profile(lambda column: 2200 if column == 0 else 20 + 32 * column)
+    print(f"  column 0: entry 0 at X {buffer.first_x[0]}, discards {unit.discards}", flush=True)
+    assert unit.discards[0][1:4] == (1, 0, 2)
+    assert buffer.first_x[0] == 84
+    assert pfu.entry_gap(buffer.memory[0][0]) == 1
+
+    # Column 1,023 discards column 1,022, and the bank keeps the count from before it
+    def late_outlier(column):
+        return 20 + 32 * column + (1000 if column == 1022 else 0)
+
+    unit, buffer = write_outlier_profile(late_outlier)
+    base_unit, base_buffer = write_outlier_profile(late_outlier, outlier_rule=False)
+    print(f"  column 1,022: {buffer.count[0]} entries, {base_buffer.count[0]} without the rule",
+          flush=True)
+    assert buffer.count[0] == 1022 and base_buffer.count[0] == 1023
+    assert not base_unit.discards
+
+    # Column 1,023 is never held
+    unit, buffer = write_outlier_profile(lambda column: 20 + 32 * column + 1000 * (column == 1023))
+    assert buffer.count[0] == 1024 and not unit.discards
+    print("  column 1,023 kept", flush=True)
