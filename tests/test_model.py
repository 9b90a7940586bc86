# Reference model checks

import filecmp
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import gen_cases  # noqa: E402
import pfu_model as pfu  # noqa: E402

GRID_UNITS = 32
SETTLED_WINDOW = 4
TRACKING_WINDOW = 2
WINDOW_ERROR_LIMIT = 3
SHARE_WITHIN_ONE = 0.75
LATENCY_BOUND = 16
PROFILE_CYCLE_LIMIT = 1100

_runs = {}


def case_run(name):
    """Run of a generated case from the unchanged model, simulated once."""
    if name not in _runs:
        print(f"  simulating {name}", flush=True)
        _runs[name] = gen_cases.build(name)
    return _runs[name]


def variant_run(name, monkeypatch, target, attribute, value):
    """Run of a case from a model with one thing changed."""
    with monkeypatch.context() as patch:
        patch.setattr(target, attribute, value)
        patch.setattr(gen_cases, "CYCLE_LIMIT", 40000)
        print(f"  simulating {name} with {attribute} changed", flush=True)
        return gen_cases.build(name)


def windows_of(run):
    return sorted(run.model.windows.values(), key=lambda record: (record.epoch, record.window))


# Checks


def convergence_problems(run, shifts, first_window):
    """Correction against the true X shift of each profile, in 1/32 grid pitch.

    Every window solves for the whole remaining error and rounds its step down, so a
    settled correction sits half a unit low on average and single windows scatter by up
    to about two units. The check asks for the mean within one unit, three quarters of
    the windows within one unit and none beyond three.
    """
    problems = []
    errors = []
    for record in windows_of(run):
        if record.window % pfu.WINDOWS_PER_PROFILE < first_window:
            continue
        if record.profile == 0 and record.window < SETTLED_WINDOW:
            continue
        error = record.used_x - shifts[record.profile] * GRID_UNITS
        errors.append(error)
        if abs(error) > WINDOW_ERROR_LIMIT:
            problems.append(f"window {record.window}: correction {record.used_x}, "
                            f"error {error:+.2f}/32")
    if not errors:
        return ["no window to check"]
    mean = sum(errors) / len(errors)
    within = sum(abs(error) <= 1 for error in errors) / len(errors)
    print(f"  {len(errors)} windows, mean error {mean:+.2f}/32, "
          f"{100 * within:.0f}% within 1/32", flush=True)
    if abs(mean) > 1:
        problems.append(f"mean error {mean:+.2f}/32")
    if within < SHARE_WITHIN_ONE:
        problems.append(f"only {100 * within:.0f}% of windows within 1/32 grid pitch")
    return problems


def ripple_problems(run):
    """A rejected window must steer the window two ahead like the one after it."""
    records = windows_of(run)
    by_window = {(record.epoch, record.window): record for record in records}
    problems = []
    rejected = 0
    for record in records:
        if record.solved:
            continue
        rejected += 1
        after = by_window.get((record.epoch, record.window + 1))
        two_ahead = by_window.get((record.epoch, record.window + 2))
        if after is None or two_ahead is None or two_ahead.used_x is None:
            continue
        if (two_ahead.used_x, two_ahead.used_z) != (after.used_x, after.used_z):
            problems.append(f"window {record.window} rejected: window {record.window + 2} "
                            f"steered by {two_ahead.used_x}, {two_ahead.used_z}, window "
                            f"{record.window + 1} by {after.used_x}, {after.used_z}")
    if not rejected or rejected == len(records):
        problems.append("case has no mix of solved and rejected windows")
    return problems


def throughput_problems(run):
    cycles = run.figures()["profile_cycles"]
    print(f"  profile_cycles {cycles}", flush=True)
    if cycles > PROFILE_CYCLE_LIMIT or len(run.model.first_words) < 2:
        return [f"profile_cycles {cycles} over {PROFILE_CYCLE_LIMIT}"]
    return []


def latency_problems(records):
    loaded = [record for record in records if record.load_edge >= 0]
    if not loaded:
        return ["no correction was loaded"]
    return [f"window {record.window}: latency {record.latency}" for record in loaded
            if record.latency > LATENCY_BOUND]


def window_stop_problems(run):
    return [f"window {record.window}: camera B stopped for want of its correction"
            for record in windows_of(run) if record.b_correction_stop]


def saturation_problems(points):
    problems = []
    high = low = 0
    for point, pair in points:
        gap = pair.x_hi - pair.x_lo
        if not 0 <= point.fraction <= 255:
            problems.append(f"point {point.index}: fraction {point.fraction}")
        elif gap > 0 and point.target >= pair.x_hi:
            high += 1
            if point.fraction != 255:
                problems.append(f"point {point.index}: fraction {point.fraction} beyond the pair")
        elif point.target < pair.x_lo:
            low += 1
            if point.fraction != 0:
                problems.append(f"point {point.index}: fraction {point.fraction} before the pair")
    print(f"  {high} points beyond their pair, {low} before it", flush=True)
    if not (high and low):
        problems.append("case does not saturate the fraction at both ends")
    return problems


# Estimator


def test_convergence_constant_shift(monkeypatch):
    print("\nconstant shift of camera B (backpressure)", flush=True)
    shifts = [0.3] * 4
    assert convergence_problems(case_run("backpressure"), shifts, 0) == []

    # Check that an update with the wrong sign is caught
    update = pfu.Estimator.update

    def wrong_sign(estimator, parity, step):
        return update(estimator, parity, step and (-step[0], -step[1]))

    broken = variant_run("backpressure", monkeypatch, pfu.Estimator, "update", wrong_sign)
    assert convergence_problems(broken, shifts, 0), "wrong-sign update not detected"
    print("  wrong-sign update detected", flush=True)


def test_tracking_slow_line(monkeypatch):
    print("\nslowly moving shift of camera B (slow_line)", flush=True)
    run = case_run("slow_line")
    shifts = [float(value) for value in run.meta["shift_x"].split()]
    assert convergence_problems(run, shifts, TRACKING_WINDOW) == []

    # Check that a correction frozen after the first profile is caught
    start = pfu.PfuModel.start_resampler

    def start_and_freeze(model, resampler):
        start(model, resampler)
        if model.profiles_started:
            model.settings = pfu.Settings(**{**model.settings.values, "CONTROL": 0})

    broken = variant_run("slow_line", monkeypatch, pfu.PfuModel, "start_resampler",
                         start_and_freeze)
    assert convergence_problems(broken, shifts, TRACKING_WINDOW), "frozen correction not detected"
    print("  correction frozen after the first profile detected", flush=True)


def test_rejected_window_rule(monkeypatch):
    print("\nrejected windows on a flat plate with one edge (degenerate)", flush=True)
    run = case_run("degenerate")
    solved = sum(record.solved for record in windows_of(run))
    print(f"  {solved} of {len(run.model.windows)} windows solved", flush=True)
    assert ripple_problems(run) == []

    # Check that a rejected window keeping its own parity's correction is caught
    update = pfu.Estimator.update

    def own_parity(estimator, parity, step):
        return estimator.history[parity] if step is None else update(estimator, parity, step)

    broken = variant_run("degenerate", monkeypatch, pfu.Estimator, "update", own_parity)
    problems = ripple_problems(broken)
    assert problems, "two-window ripple not detected"
    print(f"  own-parity rule detected ({len(problems)} windows ripple)", flush=True)


# Timing


def test_throughput(monkeypatch):
    print("\nprofile cycles of the workload", flush=True)
    assert throughput_problems(case_run("workload")) == []

    # Check that a starved resampler queue is caught
    slow = variant_run("workload", monkeypatch, pfu, "QUEUE_DEPTH", 1)
    assert throughput_problems(slow), "slow resampler not detected"
    print("  queue of one pair detected", flush=True)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_no_camera_b_stop_at_window_start(name):
    print(f"\ncorrection hand-over ({name})", flush=True)
    assert window_stop_problems(case_run(name)) == []


def test_camera_b_stop_detected(monkeypatch):
    print("\ncorrection hand-over with a slow estimator", flush=True)
    slow = variant_run("workload", monkeypatch, pfu, "SOLUTION_STAGES", 24)
    problems = window_stop_problems(slow)
    assert problems, "late correction not detected"
    print(f"  {len(problems)} windows stopped", flush=True)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_latency_bound(name):
    print(f"\ncorrection latency ({name})", flush=True)
    records = windows_of(case_run(name))
    latencies = [record.latency for record in records if record.load_edge >= 0]
    print(f"  latency {min(latencies)} to {max(latencies)} over {len(latencies)} windows",
          flush=True)
    assert latency_problems(records) == []


def test_latency_check():
    print("\nlatency check on made-up windows", flush=True)
    good = pfu.WindowRecord(0, 5, 0, 1, last_emit_edge=100, sample_edge=97, load_edge=112)
    late = pfu.WindowRecord(0, 6, 0, 0, last_emit_edge=120, sample_edge=110, load_edge=132)
    assert latency_problems([good]) == []
    assert latency_problems([good, late]) == ["window 6: latency 22"]
    print("  late window detected", flush=True)


# Resampler arithmetic


def test_fraction_saturation(monkeypatch):
    print("\nfraction at both ends of a pair (degenerate)", flush=True)
    monkeypatch.setattr(gen_cases, "KEEP_POINTS", True)
    run = gen_cases.build("degenerate")
    assert saturation_problems(run.model.points) == []

    # Check that a fraction without its upper clamp is caught
    broken = variant_run("degenerate", monkeypatch, pfu, "FRACTION_LIMIT", 1023)
    problems = saturation_problems(broken.model.points)
    assert problems, "missing clamp not detected"
    print(f"  missing clamp detected ({len(problems)} points)", flush=True)


# Case files


def test_cases_up_to_date(tmp_path):
    print("\ncase files against the model", flush=True)
    for name in gen_cases.CASES:
        gen_cases.write_case(name, case_run(name), str(tmp_path))
        compared = os.path.join(gen_cases.CASES_DIR, name)
        files = sorted(os.listdir(tmp_path / name))
        assert os.path.isdir(compared), f"{name} is missing; run make cases"
        assert sorted(os.listdir(compared)) == files, f"{name} has other files"
        match, mismatch, errors = filecmp.cmpfiles(compared, tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ; run make cases"
        print(f"  {name} matches", flush=True)

    # Check that a changed line is caught
    changed = tmp_path / "workload" / "expect.hex"
    lines = changed.read_text().splitlines()
    lines[100] = "0 0 0 00000000"
    changed.write_text("\n".join(lines) + "\n")
    compared = os.path.join(gen_cases.CASES_DIR, "workload")
    _, mismatch, _ = filecmp.cmpfiles(compared, tmp_path / "workload", ["expect.hex"],
                                      shallow=False)
    assert mismatch == ["expect.hex"], "changed expect.hex not detected"
    print("  changed expect.hex detected", flush=True)


# Pitch copy at admission


def pitch_copy_problems(reset_pitch, landings, admissions, pitches):
    """Pitch of each admitted profile against the value held after the edge before it."""
    problems = []
    for admission, pitch in zip(admissions, pitches):
        held = [data for edge, data in sorted(landings) if edge < admission]
        expected = held[-1] if held else reset_pitch
        if pitch != expected:
            problems.append(f"profile admitted at edge {admission} takes 0x{pitch:03X}, "
                            f"not 0x{expected:03X}")
    return problems


def test_pitch_write_at_admission():
    print("\npitch writes that land at profile admissions (pitch_admit)", flush=True)
    run = case_run("pitch_admit")
    for camera, name in enumerate(("PITCH_A", "PITCH_B")):
        address = pfu.REGISTERS[name][0]
        landings = [(edge, data) for edge, setting, data in run.edge_writes if setting == address]
        admissions = run.model.admissions[camera]
        pitches = run.model.admitted_pitches[camera]
        print(f"  {name} lands at edges {[edge for edge, _ in landings]}, admissions at "
              f"{admissions} take {[f'{pitch:03X}' for pitch in pitches]}", flush=True)
        assert any(edge in admissions for edge, _ in landings), \
            f"no {name} write meets an admission"
        assert any(edge + 1 in admissions for edge, _ in landings), \
            f"no {name} write lands one edge before an admission"
        assert pitch_copy_problems(run.settings[name], landings, admissions, pitches) == []

        # Check that a profile taking the value written at its own admission edge is caught
        written = dict(landings)
        wrong = [written.get(admission, pitch) for admission, pitch in zip(admissions, pitches)]
        problems = pitch_copy_problems(run.settings[name], landings, admissions, wrong)
        assert problems, "copy of a write at the admission edge not detected"
        print(f"  {problems[0]}: detected", flush=True)


# Height steps


def height_step_run():
    """Two profiles whose columns fall back by 20 pitches at four box edges."""
    boxes = [(150, 250), (350, 450), (550, 650), (750, 850)]
    words = []
    for column in range(pfu.COLUMNS):
        inside = any(start <= column < end for start, end in boxes)
        x0 = -960 if inside else 0
        words.append(pfu.pack_coefficients((x0, 0, 0), (2000 + 8 * column % 400, 400, 0, 0)))
    model = pfu.PfuModel(pfu.Settings(), words, words, z_order=gen_cases.Z_ORDER)

    # Send two profiles on both cameras and let them drain
    stream = []
    for profile in range(2):
        for column in range(pfu.COLUMNS):
            word = 32768 | 1500 << 16 | 32 << 28 | 1 << 37
            if column == 0:
                word |= 1 << 36
            stream.append(word)
    sent = [0, 0]
    for _ in range(6000):
        words_now = [stream[sent[camera]] if sent[camera] < len(stream) else 0
                     for camera in (0, 1)]
        valid = [int(sent[camera] < len(stream)) for camera in (0, 1)]
        ready_a, ready_b, _, _ = model.clock(1, 1, valid[0], words_now[0], valid[1], words_now[1])
        for camera, ready in enumerate((ready_a, ready_b)):
            if ready and valid[camera]:
                sent[camera] += 1
    return model


def test_height_steps():
    print("\nheight steps of 20 column pitches", flush=True)
    model = height_step_run()
    firsts = model.first_words
    assert len(firsts) >= 2, "fewer than two profiles came out"
    period = firsts[1] - firsts[0]
    latencies = [record.latency for record in model.windows.values() if record.load_edge >= 0]
    print(f"  profile period {period} cycles, correction latency up to {max(latencies)}",
          flush=True)
    assert period <= PROFILE_CYCLE_LIMIT
    assert max(latencies) <= LATENCY_BOUND


# Packed point buffer


def stored_pairs(run):
    return [pair for _, pair in run.model.points if pair is not None]


def packing_problems(pairs):
    problems = [f"pair {pair.index}: {pair.x_hi - pair.x_lo} wide" for pair in pairs
                if pair.x_hi - pair.x_lo < GRID_UNITS]
    return problems[:5]


def test_packing(monkeypatch):
    print("\npacked entries (gaps)", flush=True)
    monkeypatch.setattr(gen_cases, "KEEP_POINTS", True)
    pairs = stored_pairs(gen_cases.build("gaps"))
    fillers = [pair for pair in pairs if min(pair.confidence_lo, pair.confidence_hi) == 0]
    marked = [pair for pair in pairs if pair.gap_mark]
    print(f"  {len(pairs)} points from pairs, {len(fillers)} with a filler, "
          f"{len(marked)} with a gap mark", flush=True)
    assert packing_problems(pairs) == []
    assert fillers and marked, "case has no filler entry or no gap mark"
    assert all(pair.x_hi - pair.x_lo > pfu.RISE_LIMIT for pair in fillers
               if pair.confidence_hi == 0)

    # Check that a store rule without the grid pitch spacing is caught
    monkeypatch.setattr(pfu, "GRID_PITCH", 1)
    loose = stored_pairs(gen_cases.build("walls"))
    assert packing_problems(loose), "pairs narrower than a grid pitch not detected"
    print("  store rule without the spacing detected", flush=True)


def test_reread_keeps_latency(monkeypatch):
    print("\nre-read of a window's last pair (height_steps)", flush=True)
    assert latency_problems(windows_of(case_run("height_steps"))) == []
    without = variant_run("height_steps", monkeypatch, pfu, "REREAD_FROM", pfu.WINDOW_POINTS)
    found = latency_problems(windows_of(without))
    print(f"  without re-reads {len(found)} windows over the bound", flush=True)
    assert found, "missing re-reads not detected"


def write_profile(x_of_column, valid=lambda column: True):
    """Entries that the write stage makes of one profile with the given column X."""
    unit = pfu.ProfileInput(pfu.CAMERA_A, gen_cases.Z_ORDER)
    buffer = pfu.PointBuffer()
    for column in range(pfu.COLUMNS):
        x = x_of_column(column)
        point = 1000 | (x & 0xFFF) << 16 | (5 if valid(column) else 0) << 28
        pfu.PfuModel.write_column(unit, buffer, 0, column, point, x - pfu.signed(x, 12))
    return buffer


def test_entry_overflow():
    print("\nentries of a profile that needs more than 1,024", flush=True)
    buffer = write_profile(lambda column: 1000 + 32 * column)
    print(f"  {buffer.count[0]} entries, entry 0 at X {buffer.first_x[0]}", flush=True)
    assert buffer.count[0] == pfu.ENTRIES
    assert buffer.first_x[0] == 1000 - pfu.GRID_PITCH
    assert pfu.entry_confidence(buffer.memory[0][0]) == 0

    # A column that does not fit ends the storing, so no pair spans it
    last = 1000 + 32 * 1021

    def x_of_column(column):
        return {1022: last + 3000, 1023: last + 100}.get(column, 1000 + 32 * column)

    buffer = write_profile(x_of_column)
    xs = [buffer.first_x[0]]
    for entry in range(1, buffer.count[0]):
        xs.append(xs[-1] + pfu.entry_rise(buffer.memory[0][entry]))
    print(f"  {buffer.count[0]} entries, last at X {xs[-1]}", flush=True)
    assert buffer.count[0] == pfu.ENTRIES - 1
    assert xs[-1] == last


def flat_run(pitch, invalid_runs=0):
    """Three flat-ish profiles with a uniform column spacing and random invalid runs."""
    rng = np.random.default_rng(11)
    columns = np.arange(pfu.COLUMNS)
    column_x = pitch / 256 * columns - 0.2
    cameras = [gen_cases.Camera(pitch, column_x, rng, x1=0, x2=0) for _ in range(2)]
    run = gen_cases.Run(pfu.Settings(PITCH_A=pitch, PITCH_B=pitch), *cameras)
    surface = gen_cases.part_surface(0, steps=False)
    for profile in range(3):
        invalid = np.zeros(pfu.COLUMNS, dtype=bool)
        for _ in range(invalid_runs):
            start = rng.integers(0, 1000)
            invalid[start:start + rng.integers(1, 25)] = True
        for camera, source in zip(cameras, run.sources):
            rows = camera.profile_rows(surface, 0.3 if camera is cameras[1] else 0.0)
            source.words(gen_cases.camera_words(rows, profile, rng, invalid=invalid))
    return run.run()


@pytest.mark.parametrize("pitch,invalid_runs", [(0x300, 0), (0x500, 0), (0x180, 40)])
def test_wide_pairs(pitch, invalid_runs):
    print(f"\nuniform spacing of {pitch / 256:.2f} grid pitches, {invalid_runs} invalid runs",
          flush=True)
    run = flat_run(pitch, invalid_runs)
    assert throughput_problems(run) == []
    assert latency_problems(windows_of(run)) == []


def fused_z(weight_a, z_a, weight_b, z_b):
    def point(camera, weight, z):
        return pfu.Point(camera=camera, index=5, profile=0, emit_edge=0, sample_edge=0, target=0,
                         correction_z=0, z=z, usable=True, weight=weight)
    return pfu.fuse(point(0, weight_a, z_a), point(1, weight_b, z_b)) & pfu.Z_MAX


def test_fusion_weighted_mean():
    print("\nweighted mean of two usable points", flush=True)
    generator = np.random.default_rng(7)
    for z in (0, 1, 0x512C4, pfu.Z_MAX - 1, pfu.Z_MAX):
        for weight_a in range(1, 16):
            for weight_b in range(1, 16):
                assert fused_z(weight_a, z, weight_b, z) == z
    print("  equal points give the same Z at every weight pair", flush=True)
    for _ in range(20000):
        weight_a, weight_b = (int(value) for value in generator.integers(1, 16, 2))
        z_a, z_b = (int(value) for value in generator.integers(0, pfu.Z_MAX + 1, 2))
        mean = (weight_a * z_a + weight_b * z_b) // (weight_a + weight_b)
        assert fused_z(weight_a, z_a, weight_b, z_b) == mean
    print("  20,000 random pairs give the floor of the weighted mean", flush=True)
