#!/usr/bin/env python3
# Test case generator

import argparse
import os
import shutil
import sys
from collections import deque

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import pfu_model as pfu  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
COLUMNS = pfu.COLUMNS
Z_ORDER = 1
KEEP_POINTS = False
CYCLE_LIMIT = 12000

# Cycles after its stream cycle within which a case's register write must land
WRITE_LANDING = 64

# Z field of a fused word
Z_MASK = (1 << 20) - 1

# X offset slope of the height cameras, and the height of a box
HEIGHT_X1 = 240
BOX_HEIGHT = 27500


# Camera calibration


def horner(coefficients, scales, rows):
    order = len(coefficients) - 1
    accumulator = coefficients[order] << scales[order]
    for k in range(order - 1, -1, -1):
        accumulator = ((accumulator * rows) >> 16) + (coefficients[k] << scales[k])
    return accumulator


class Camera:
    """Coefficients of one camera and the inverse mapping from a surface to rows."""

    def __init__(self, pitch, column_x, rng, x1=5, x2=-1, z_curve=True, z_order=Z_ORDER,
                 reference_row=32768, z_spread=True):
        columns = np.arange(COLUMNS, dtype=np.int64)
        self.pitch = pitch
        self.z_order = z_order
        self.nominal = (columns * pitch) >> 3
        self.x1 = np.full(COLUMNS, x1, dtype=np.int64)
        self.x2 = np.full(COLUMNS, x2, dtype=np.int64)

        # Place each column at its X for a reference row
        middle = np.full(COLUMNS, reference_row, dtype=np.int64)
        row_term = horner([np.zeros(COLUMNS, dtype=np.int64), self.x1, self.x2],
                          pfu.X_SCALES, middle)
        x0 = np.rint(np.asarray(column_x) * 32 - self.nominal - row_term).astype(np.int64)
        if x0.min() < -1024 or x0.max() > 1023:
            raise ValueError(f"column X offset out of range: {x0.min()} to {x0.max()}")
        self.x0 = x0

        # Spread the Z coefficients a little from column to column
        self.z0 = (2000 + rng.integers(-300, 300, COLUMNS)).astype(np.int64)
        self.z1 = (430 + rng.integers(-20, 20, COLUMNS)).astype(np.int64)
        self.z2 = rng.integers(-30, 30, COLUMNS).astype(np.int64)
        self.z3 = rng.integers(-4, 4, COLUMNS).astype(np.int64)

        # Keep the Z gain of every column equal where X follows the row closely
        if not z_spread:
            self.z0[:] = 2000
            self.z1[:] = 430

        # Keep Z linear in the row where every integer height must be reachable
        if not z_curve:
            self.z2[:] = 0
            self.z3[:] = 0

    def words(self):
        return [pfu.pack_coefficients((int(self.x0[c]), int(self.x1[c]), int(self.x2[c])),
                                      (int(self.z0[c]), int(self.z1[c]), int(self.z2[c]),
                                       int(self.z3[c])))
                for c in range(COLUMNS)]

    def x_of(self, rows):
        offset = horner([self.x0, self.x1, self.x2], pfu.X_SCALES, rows)
        return self.nominal + np.clip(offset, -2048, 2047)

    def z_of(self, rows):
        coefficients = [self.z0, self.z1, self.z2, self.z3][:self.z_order + 1]
        return np.clip(horner(coefficients, pfu.Z_SCALES, rows), 0, 65535)

    def rows_for(self, heights):
        """Largest row of each column whose calibrated Z does not exceed the height."""
        low = np.zeros(COLUMNS, dtype=np.int64)
        high = np.full(COLUMNS, 65535, dtype=np.int64)
        for _ in range(17):
            middle = (low + high + 1) >> 1
            below = self.z_of(middle) <= heights
            low = np.where(below, middle, low)
            high = np.where(below, high, middle - 1)
        return low

    def profile_rows(self, surface, shift=0.0, z_offset=0.0):
        """Rows that this camera reports for a surface, seen shifted in X and Z."""
        rows = np.full(COLUMNS, 32768, dtype=np.int64)
        for _ in range(3):
            x = self.x_of(rows) / 32.0
            rows = self.rows_for(surface(x - shift) + z_offset)
        return rows


def column_positions(start, pitch_of_column):
    """X of each column in grid pitches from a column pitch function."""
    pitches = np.array([pitch_of_column(c) for c in range(COLUMNS - 1)])
    return start + np.concatenate(([0.0], np.cumsum(pitches)))


# Camera words


def camera_words(rows, number, rng, invalid=None, saturated=None, stray_number_bits=False):
    words = []
    for column in range(COLUMNS):
        intensity = int(rng.integers(900, 1900))
        width = int(rng.integers(16, 60))
        word = int(rows[column]) | intensity << 16 | width << 28
        if column == 0:
            word |= 1 << 36
        if invalid is None or not invalid[column]:
            word |= 1 << 37
        if saturated is not None and saturated[column]:
            word |= 1 << 38
        if column < 8:
            word |= ((number >> column) & 1) << 39
        elif stray_number_bits:
            word |= int(rng.integers(0, 2)) << 39
        words.append(word)
    return words


# Stimulus sources


class Source:
    """Holds a word and its valid until the word is transferred."""

    def __init__(self):
        self.items = deque()

    def words(self, words):
        self.items.extend(words)

    def idle(self, cycles):
        if cycles > 0:
            self.items.append(("idle", cycles))

    def until(self, cycle):
        self.items.append(("until", cycle))

    def present(self, cycle):
        while self.items:
            item = self.items[0]
            if isinstance(item, int):
                return 1, item
            kind, value = item
            if kind == "until" and cycle >= value or kind == "idle" and value == 0:
                self.items.popleft()
                continue
            return 0, 0
        return 0, 0

    def advance(self, transferred):
        if not self.items:
            return
        item = self.items[0]
        if isinstance(item, int):
            if transferred:
                self.items.popleft()
        elif item[0] == "idle":
            self.items[0] = ("idle", item[1] - 1)

    def done(self):
        return not self.items


class Run:
    """Drives the model cycle by cycle and keeps the vector lines."""

    def __init__(self, settings, camera_a, camera_b, z_order=Z_ORDER, coefficients=None):
        self.settings = settings
        self.coefficients = coefficients or (camera_a.words(), camera_b.words())
        self.model = pfu.PfuModel(settings, *self.coefficients, z_order=z_order,
                                  keep_points=KEEP_POINTS)
        self.z_order = z_order
        self.sources = (Source(), Source())
        self.writes = []
        self.edge_writes = []
        self.write_delay = 0
        self.stimulus = []
        self.expected = []
        self.out_words = []
        self.meta = {}

    def write(self, cycle, name, value):
        """Setting written through the register port from a stream cycle on."""
        self.writes.append((cycle, pfu.REGISTERS[name][0], value & pfu.REGISTERS[name][1]))

    def write_at_edge(self, edge, name, value):
        """Setting written through the register port so that it changes at exactly this edge."""
        self.edge_writes.append((edge, pfu.REGISTERS[name][0], value & pfu.REGISTERS[name][1]))

    def replay(self, stimulus):
        """Run a recorded stimulus again, for another set of coefficients."""
        for line in stimulus:
            fields = [int(value, 16) for value in line.split()]
            outputs = self.model.clock(*fields)
            self.stimulus.append(line)
            self.expected.append("{:X} {:X} {:X} {:08X}".format(*outputs))
        return self

    def run(self, out_ready=lambda cycle: 1, rst_n=lambda cycle: 1, tail=40):
        model = self.model
        limit = CYCLE_LIMIT
        quiet = 0
        cycle = 0
        while quiet < tail:
            if cycle >= limit:
                raise RuntimeError(f"case did not finish within {limit} cycles")
            reset_value = rst_n(cycle)
            ready_value = out_ready(cycle)
            valid_a, word_a = self.sources[0].present(cycle)
            valid_b, word_b = self.sources[1].present(cycle)
            for write_cycle, address, data in self.writes:
                if write_cycle + self.write_delay == cycle:
                    model.settings.write(address, data)
            for write_edge, address, data in self.edge_writes:
                if write_edge + 1 == cycle:
                    model.settings.write(address, data)
            outputs = model.clock(reset_value, ready_value, valid_a, word_a, valid_b, word_b)
            ready_a, ready_b, out_valid, out_data = outputs
            self.sources[0].advance(valid_a and ready_a)
            self.sources[1].advance(valid_b and ready_b)
            if out_valid and ready_value:
                self.out_words.append((cycle, out_data))
            self.stimulus.append(f"{reset_value:X} {ready_value:X} {valid_a:X} {word_a:010X} "
                                 f"{valid_b:X} {word_b:010X}")
            self.expected.append(f"{ready_a:X} {ready_b:X} {out_valid:X} {out_data:08X}")
            done = reset_value and all(source.done() for source in self.sources)
            quiet = quiet + 1 if done and model.quiet() else 0
            cycle += 1
        return self

    def figures(self):
        """Figures of the run that go into meta.txt."""
        model = self.model
        first = model.first_words
        windows = list(model.windows.values())
        latencies = [window.latency for window in windows if window.load_edge >= 0]
        figures = {
            "cycles": len(self.stimulus),
            "profiles": len(first),
            "z_order": self.z_order,
            "profile_cycles": max((b - a for a, b in zip(first, first[1:])), default=0),
            "first_words": " ".join(str(cycle) for cycle in first),
            "fused_words": len(self.out_words),
            "windows": len(windows),
            "windows_solved": sum(window.solved for window in windows),
            "latency_max": max(latencies, default=0),
            "b_window_stops": sum(window.b_correction_stop for window in windows),
            "pair_drops": "{} {}".format(*model.pair_drops),
        }
        figures.update(self.meta)
        return figures


# Surfaces


class Surface:
    """Height in Z units over X in grid pitches: waves, steps and ramps on a base.

    A ramp is (start, end, slope) or (start, end, slope, rounding), where the rounding
    in grid pitches smooths both of its ends.
    """

    def __init__(self, base, waves=(), steps=(), ramps=()):
        self.base = base
        self.waves = waves
        self.steps = steps
        self.ramps = ramps

    def __call__(self, x):
        z = np.full_like(x, float(self.base))
        for amplitude, wavelength, phase in self.waves:
            z += amplitude * np.sin(2 * np.pi * x / wavelength + phase)
        for position, height in self.steps:
            z += np.where(x >= position, height, 0.0)
        for start, end, slope, *rounding in self.ramps:
            if rounding:
                width = rounding[0]
                z += slope * width * (np.logaddexp(0, (x - start) / width)
                                      - np.logaddexp(0, (x - end) / width))
            else:
                z += slope * (np.clip(x, start, end) - start)
        return z


def part_surface(profile, steps=True):
    waves = ((600, 97, 0.4 * profile), (250, 41, 0.5 + 0.9 * profile))
    edges = ((260 + 6 * profile, 450), (610 - 4 * profile, -380)) if steps else ()
    return Surface(30000, waves, edges, ((820, 900, 25, 6),))


def standard_cameras(rng, pitch_b=0x174):
    column_x_a = column_positions(-0.6, lambda c: 1.5 + 0.35 * np.sin(2 * np.pi * c / 173))
    column_x_b = column_positions(-1.3, lambda c: 1.45 + 0.3 * np.sin(2 * np.pi * c / 131 + 1))
    return Camera(0x180, column_x_a, rng), Camera(pitch_b, column_x_b, rng)


def add_profile(run, cameras, surface, number, rng, shift=0.3, z_offset=8.0, **options):
    camera_a, camera_b = cameras
    rows_a = camera_a.profile_rows(surface)
    rows_b = camera_b.profile_rows(surface, shift, z_offset)
    options_a = {key[:-2]: value for key, value in options.items() if key.endswith("_a")}
    options_b = {key[:-2]: value for key, value in options.items() if key.endswith("_b")}
    run.sources[0].words(camera_words(rows_a, number, rng, **options_a))
    run.sources[1].words(camera_words(rows_b, number, rng, **options_b))
    return rows_a, rows_b


def columns_in(camera, rows, start, end):
    """Columns whose X lies between two grid positions."""
    x = camera.x_of(rows) / 32.0
    return (x >= start) & (x < end)


# Cases


def height_cameras(rng, pitch_b=0x174):
    """Cameras whose X moves by about 20 column pitches over a box's height."""
    column_x_a = column_positions(-0.6, lambda c: 1.5 + 0.35 * np.sin(2 * np.pi * c / 173))
    column_x_b = column_positions(-1.3, lambda c: 1.45 + 0.3 * np.sin(2 * np.pi * c / 131 + 1))
    return (Camera(0x180, column_x_a, rng, x1=HEIGHT_X1, x2=0, z_spread=False),
            Camera(pitch_b, column_x_b, rng, x1=-HEIGHT_X1, x2=0, reference_row=16384,
                   z_spread=False))


def box_surface(profile):
    """Four boxes on a low base, each about 27,500 Z units tall."""
    edges = []
    for start, width in ((90, 70), (260, 110), (470, 60), (700, 150)):
        start += 5 * profile
        edges += [(start, BOX_HEIGHT), (start + width, -BOX_HEIGHT)]
    return Surface(15000, ((300, 83, 0.3 * profile),), edges)


def case_workload():
    rng = np.random.default_rng(101)
    cameras = height_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    for profile in range(8):
        surface = box_surface(profile) if profile % 2 else part_surface(profile)
        add_profile(run, cameras, surface, profile, rng)
    run.run(tail=1500)
    last_word = run.out_words[-1][0]
    run.meta.update(idle_start=last_word + 100, idle_end=len(run.stimulus) - 1,
                    shift_x=0.3, shift_z=8, height_profiles="1 3 5 7")
    return run


def case_backpressure():
    rng = np.random.default_rng(202)
    cameras = standard_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    for profile in range(4):
        add_profile(run, cameras, part_surface(profile), profile, rng)

    # Draw bursts of low ready, then one long stall
    stall_start, stall_end = 2600, 5600
    ready = []
    level = 1
    for cycle in range(CYCLE_LIMIT):
        if stall_start <= cycle < stall_end:
            ready.append(0)
            continue
        if level and rng.random() < 0.08 or not level and rng.random() < 0.3:
            level ^= 1
        ready.append(level)
    run.run(out_ready=lambda cycle: ready[cycle])
    waiting = [cycle for cycle, _ in run.out_words if cycle < stall_start]
    run.meta.update(stall_start=stall_start, stall_end=stall_end,
                    words_before_stall=len(waiting), shift_x=0.3, shift_z=8)
    return run


def case_slow_line():
    rng = np.random.default_rng(303)
    cameras = standard_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    shifts = [0.30 + 0.05 * profile for profile in range(4)]
    for profile, shift in enumerate(shifts):
        if profile:
            for source in run.sources:
                source.idle(1500)
        add_profile(run, cameras, part_surface(profile), profile, rng, shift=shift)
    run.run()
    run.meta.update(shift_x=" ".join(f"{shift:.2f}" for shift in shifts), shift_z=8)
    return run


def case_degenerate():
    rng = np.random.default_rng(404)
    column_x_a = column_positions(-0.6, lambda c: 1.5 + 0.35 * np.sin(2 * np.pi * c / 173))
    column_x_b = column_positions(-0.5, lambda c: 1.0)
    cameras = (Camera(0x180, column_x_a, rng, z_curve=False),
               Camera(0x100, column_x_b, rng, z_curve=False))
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x100, MAX_SLOPE=0x500)
    run = Run(settings, *cameras)

    # Flat plate with one bevelled edge, and integer heights so that flat windows have no slope
    plate = Surface(20000, ramps=((480, 486, 40),))
    flank = Surface(20000, ramps=((480, 486, 40), (800, 804, -150), (870, 874, 150)))
    shifts = (0.25, 0.25, -1.4, -1.4)
    for profile, shift in enumerate(shifts):
        surface = flank if profile == 3 else plate
        rows_a = cameras[0].profile_rows(surface)
        rows_b = cameras[1].profile_rows(surface, shift, 8)
        options = {}
        if profile == 1:
            options["invalid_a"] = columns_in(cameras[0], rows_a, 650, 700)
            options["invalid_b"] = columns_in(cameras[1], rows_b, 650, 700)
            options["saturated_a"] = columns_in(cameras[0], rows_a, 150, 156)
        add_profile(run, cameras, surface, profile, rng, shift=shift, **options)
    run.run()
    run.meta.update(shift_x=" ".join(f"{shift:.2f}" for shift in shifts), shift_z=8)
    return run


def case_framing():
    rng = np.random.default_rng(505)
    cameras = standard_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    source_a, source_b = run.sources

    def profile_words(camera, number):
        shift, offset = (0.0, 0.0) if camera is cameras[0] else (0.3, 8.0)
        rows = camera.profile_rows(part_surface(number % 8), shift, offset)
        return camera_words(rows, number, rng, stray_number_bits=True)

    def stray_words(camera, start, count):
        words = profile_words(camera, 9)[start:start + count]
        return [word & ~(1 << 36) for word in words]

    # Send stray words before the first start of profile
    source_a.words(stray_words(cameras[0], 100, 20))
    source_b.words(stray_words(cameras[1], 300, 6))

    # Abandon a profile of A in its middle, and leave out one number on B
    numbers_a = (0xFE, 0xFF, 0xFF, 0x00, 0x01, 0x02)
    numbers_b = (0xFE, 0xFF, 0x01, 0x02)
    for index, number in enumerate(numbers_a):
        words = profile_words(cameras[0], number)
        source_a.words(words[:400] if index == 1 else words)
    for index, number in enumerate(numbers_b):
        source_b.words(profile_words(cameras[1], number))
        if index == 1:
            source_b.words(stray_words(cameras[1], 0, 3))
    run.run()
    model = run.model
    run.meta.update(numbers_a=" ".join(f"{n:02X}" for n in numbers_a),
                    numbers_b=" ".join(f"{n:02X}" for n in numbers_b),
                    framing_errors=f"{model.inputs[0].framing_errors} {model.inputs[1].framing_errors}",
                    outside_words=f"{model.inputs[0].outside_words} {model.inputs[1].outside_words}",
                    profile_count=model.profile_count)
    return run


def case_reset():
    rng = np.random.default_rng(606)
    column_x_a = column_positions(-0.6, lambda c: 1.5 + 0.3 * np.sin(2 * np.pi * c / 173))
    column_x_b = column_positions(-1.1, lambda c: 1.5 + 0.25 * np.sin(2 * np.pi * c / 131 + 1))
    cameras = (Camera(0x180, column_x_a, rng), Camera(0x180, column_x_b, rng))
    run = Run(pfu.Settings(), *cameras)
    source_a, source_b = run.sources

    def profile_words(camera, number):
        shift, offset = (0.0, 0.0) if camera is cameras[0] else (0.3, 8.0)
        rows = camera.profile_rows(part_surface(number, steps=False), shift, offset)
        return camera_words(rows, number, rng)

    # Camera A streams without a break, camera B pauses before profile 2
    for number in range(8):
        source_a.words(profile_words(cameras[0], number))
    for number in range(8):
        if number == 2:
            source_b.until(2600)
        source_b.words(profile_words(cameras[1], number))

    resets = ((2350, 16), (5200, 20))

    def rst_n(cycle):
        return 0 if any(start <= cycle < start + length for start, length in resets) else 1

    run.run(rst_n=rst_n)
    run.meta.update(resets=" ".join(f"{start}+{length}" for start, length in resets),
                    pair_drops_since_reset="{} {}".format(*run.model.pair_drops))
    return run


def case_skew():
    rng = np.random.default_rng(707)

    def pitch_a(c):
        return 1.0 if c < 50 or 340 <= c < 380 else 2.0 if c < 100 or 300 <= c < 340 else 1.5

    def pitch_b(c):
        return 2.0 if c < 40 or 340 <= c < 380 else 1.0 if c < 80 or 300 <= c < 340 else 1.5

    cameras = (Camera(0x180, column_positions(-3.1, pitch_a), rng, x1=0, x2=0),
               Camera(0x180, column_positions(-0.4, pitch_b), rng, x1=0, x2=0))
    run = Run(pfu.Settings(MAX_SLOPE=0x600), *cameras)
    for profile in range(3):
        add_profile(run, cameras, part_surface(profile, steps=False), profile, rng)

    # Stall the output while B leads A by one point, long enough that B alone finds its
    # count of points in flight full, and at a step that advances to the next pair
    stall_start, stall_cycles = 2300, 7
    run.run(out_ready=lambda cycle: 0 if stall_start <= cycle < stall_start + stall_cycles else 1)
    statistics = run.model.statistics
    if statistics.backpressure_stops != [0, 1] or statistics.advance_backpressure_stops != [0, 1]:
        raise RuntimeError(f"the stall stops A {statistics.backpressure_stops[0]} and B "
                           f"{statistics.backpressure_stops[1]} times, not B alone at an advance")
    run.meta.update(skips="{} {}".format(*statistics.skips),
                    lead_stops="{} {}".format(*statistics.lead_stops),
                    stall=f"{stall_start}+{stall_cycles}")
    return run


def case_recal():
    rng = np.random.default_rng(808)
    cameras = standard_cameras(rng)
    settings = pfu.Settings(CONTROL=0, PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    for profile in range(3):
        add_profile(run, cameras, part_surface(profile), profile, rng)
    run.run()

    # Change only the Z coefficients of camera B
    camera_b = cameras[1]
    camera_b.z0 = camera_b.z0 + 40
    camera_b.z1 = camera_b.z1 + 1
    new_words = camera_b.words()
    rerun = Run(settings, None, None, coefficients=(run.coefficients[0], new_words))
    rerun.replay(run.stimulus)
    timing = [line[:5] for line in run.expected]
    if timing != [line[:5] for line in rerun.expected]:
        raise RuntimeError("new Z coefficients changed the timing")
    run.extra_files = {"coeff_b_new.hex": hex_words(new_words),
                       "expect_new.hex": rerun.expected}
    differing = sum(old != new for old, new in zip(run.expected, rerun.expected))
    run.meta.update(words_differing=differing)
    return run


def case_settings():
    rng_seed = 909
    old_det_min, new_det_min = pfu.RESET_VALUES["DET_MIN"], 0x4000
    last_window = pfu.WINDOWS_PER_PROFILE - 1

    def build(hold, write_delay=0):
        rng = np.random.default_rng(rng_seed)
        cameras = standard_cameras(rng)
        settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
        run = Run(settings, *cameras)
        run.write_delay = write_delay
        run.write(1500, "DET_MIN", new_det_min)
        add_profile(run, cameras, Surface(30000, ((20, 97, 0.0),)), 0, rng)
        for source in run.sources:
            source.until(hold)
        add_profile(run, cameras, part_surface(1), 1, rng)
        run.run()
        return run

    def last_record(run):
        return next(record for record in run.model.windows.values() if record.window == last_window)

    def start_offset(run):
        return run.model.start_edges[1] - (last_record(run).last_emit_edge + 5)

    # Hold the second profile back until it starts on the edge at which the first
    # profile's last window completes its sums, so that this window takes the new copy
    hold = 1030
    hold -= start_offset(build(hold))
    run = build(hold)
    if start_offset(run) != 0:
        raise RuntimeError("the second start misses the last window's sum edge")
    record = last_record(run)
    if not old_det_min <= record.determinant < new_det_min:
        raise RuntimeError(f"the last window's determinant {record.determinant} does not tell "
                           "the two DET_MIN values apart")

    # The testbench's write lands some cycles late, which must not matter
    late = build(hold, WRITE_LANDING)
    if late.stimulus != run.stimulus or late.expected != run.expected:
        raise RuntimeError("the outputs depend on when the DET_MIN write lands")
    run.meta.update(write_landing=WRITE_LANDING, hold=hold, second_start=run.model.start_edges[1],
                    last_window_determinant=record.determinant, last_window_solved=int(record.solved))
    return run


def case_height_steps():
    rng = np.random.default_rng(1001)
    cameras = height_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    for profile in range(4):
        add_profile(run, cameras, box_surface(profile), profile, rng)
    run.run()
    run.meta.update(shift_x=0.3, shift_z=8, boxes=4)
    return run


def garbage_rows(rows, invalid, rng):
    """Rows of invalid columns replaced by values that mean nothing."""
    rows = rows.copy()
    rows[invalid] = rng.integers(0, 65536, int(invalid.sum()))
    return rows


def case_gaps():
    rng = np.random.default_rng(1101)
    cameras = height_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    columns = np.arange(COLUMNS)

    # Leading run of 100, column 1,023, and runs of 40 and 50 that span 60 and 75 grid pitches
    patterns = (
        ((columns < 100) | (columns == 1023), (columns >= 300) & (columns < 340)),
        ((columns >= 200) & (columns < 250) | (columns == 1023), (columns < 100)),
        ((columns >= 450) & (columns < 490), (columns >= 120) & (columns < 170) | (columns == 1023)),
    )
    for profile, (invalid_a, invalid_b) in enumerate(patterns):
        surface = box_surface(profile) if profile == 1 else part_surface(profile)
        rows_a = garbage_rows(cameras[0].profile_rows(surface), invalid_a, rng)
        rows_b = garbage_rows(cameras[1].profile_rows(surface, 0.3, 8.0), invalid_b, rng)
        run.sources[0].words(camera_words(rows_a, profile, rng, invalid=invalid_a))
        run.sources[1].words(camera_words(rows_b, profile, rng, invalid=invalid_b))
    run.run()
    run.meta.update(shift_x=0.3, shift_z=8)
    return run


def case_sparse():
    rng = np.random.default_rng(1201)
    cameras = standard_cameras(rng)
    settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
    run = Run(settings, *cameras)
    columns = np.arange(COLUMNS)
    none = np.ones(COLUMNS, dtype=bool)
    one = columns != 300
    every = np.zeros(COLUMNS, dtype=bool)

    # Zero and one valid column on either camera, then on both
    patterns = ((none, every), (one, none), (every, one), (none, none), (one, one))
    for profile, (invalid_a, invalid_b) in enumerate(patterns):
        surface = part_surface(profile)
        rows_a = garbage_rows(cameras[0].profile_rows(surface), invalid_a, rng)
        rows_b = garbage_rows(cameras[1].profile_rows(surface, 0.3, 8.0), invalid_b, rng)
        run.sources[0].words(camera_words(rows_a, profile, rng, invalid=invalid_a))
        run.sources[1].words(camera_words(rows_b, profile, rng, invalid=invalid_b))

    # Stall the output while camera A walks a bank without entries
    stall = (1500, 20)
    run.run(out_ready=lambda cycle: 0 if stall[0] <= cycle < stall[0] + stall[1] else 1)
    run.meta.update(valid_columns="0/all 1/0 all/1 0/0 1/1", stall=f"{stall[0]}+{stall[1]}")
    return run


def wall_rows(camera, rows, start, count, rise):
    """Rows that place each column of a wall a fixed rise above the one before."""
    rows = rows.copy()
    x = int(camera.x_of(rows[start - 1:start])[0])
    for column in range(start, start + count):
        x += rise
        offset = x - int(camera.nominal[column]) - int(camera.x0[column])
        rows[column] = np.clip((offset * 65536) // (int(camera.x1[column]) << 3), 0, 65535)
    return rows


def case_walls():
    rng = np.random.default_rng(1301)
    column_x = column_positions(-0.4, lambda c: 1.0 + 0.1 * np.sin(2 * np.pi * c / 97))
    cameras = (Camera(0x100, column_x, rng, x1=-HEIGHT_X1, x2=0, reference_row=16384),
               Camera(0x100, column_x - 0.3, rng, x1=-HEIGHT_X1, x2=0, reference_row=16384))
    settings = pfu.Settings(PITCH_A=0x100, PITCH_B=0x100, MAX_SLOPE=0x7FF)
    run = Run(settings, *cameras)

    # Two walls of 50 columns that rise 4 units each on each camera
    walls = ((200, 600), (230, 640), (180, 560))
    for profile, (first, second) in enumerate(walls):
        surface = Surface(12000, ((200, 71, 0.2 * profile),))
        for camera, source in zip(cameras, run.sources):
            rows = camera.profile_rows(surface)
            rows = wall_rows(camera, rows, first, 50, 4)
            rows = wall_rows(camera, rows, second, 50, 4)
            source.words(camera_words(rows, profile, rng))
    run.run()
    run.meta.update(walls="50 columns rising 4 units at each of two places")
    return run


def case_pitch_write():
    def build(write_delay):
        rng = np.random.default_rng(1401)
        cameras = standard_cameras(rng)
        settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
        run = Run(settings, *cameras)
        run.write_delay = write_delay
        for profile in range(3):
            add_profile(run, cameras, part_surface(profile), profile, rng)

        # Write both pitches halfway through the second profile's write phase
        run.write(1600, "PITCH_B", 0x176)
        run.write(1600, "PITCH_A", 0x17E)
        run.run()
        return run

    run = build(0)
    late = build(WRITE_LANDING)
    if late.stimulus != run.stimulus or late.expected != run.expected:
        raise RuntimeError("the outputs depend on when the pitch writes land")
    admissions = run.model.admissions
    run.meta.update(write_cycle=1600, write_landing=WRITE_LANDING,
                    admissions_b=" ".join(str(cycle) for cycle in admissions[1]))
    if not admissions[1][1] < 1600 < admissions[1][2] - WRITE_LANDING:
        raise RuntimeError("the pitch write does not land in the second profile's write phase")
    return run


def case_pitch_admit():
    # Land PITCH_A on camera A's third admission and PITCH_B on camera B's fourth, then
    # land each again one edge before that camera's admission two profiles later
    plan = (("PITCH_A", pfu.CAMERA_A, 2, 0, 0x17E), ("PITCH_B", pfu.CAMERA_B, 3, 0, 0x176),
            ("PITCH_A", pfu.CAMERA_A, 4, -1, 0x182), ("PITCH_B", pfu.CAMERA_B, 5, -1, 0x172))

    def build(edges):
        rng = np.random.default_rng(1601)
        cameras = standard_cameras(rng)
        settings = pfu.Settings(PITCH_A=0x180, PITCH_B=0x174, MAX_SLOPE=0x600)
        run = Run(settings, *cameras)
        for profile in range(6):
            add_profile(run, cameras, part_surface(profile), profile, rng)
        for edge, (name, *_, value) in zip(edges, plan):
            run.write_at_edge(edge, name, value)
        run.run()
        return run

    def planned(run):
        return [run.model.admissions[camera][profile] + offset
                for _, camera, profile, offset, _ in plan]

    # Place the writes on their admissions, which a new pitch may move
    edges = []
    for _ in range(4):
        run = build(edges)
        if planned(run) == edges:
            break
        edges = planned(run)
    else:
        raise RuntimeError("the pitch writes do not settle on their admissions")

    # Each admission must hold a head back for a free bank, so that the camera's ready
    # rises right after it and the admission edge shows at the port
    ready = [[line.split()[camera] for line in run.expected] for camera in (0, 1)]
    for _, camera, profile, _, _ in plan:
        admission = run.model.admissions[camera][profile]
        if (ready[camera][admission], ready[camera][admission + 1]) != ("0", "1"):
            raise RuntimeError(f"the admission at edge {admission} does not show at the ready of "
                               f"camera {'AB'[camera]}")

    # Check that each write moved one edge across its admission changes the fused words
    for index, (name, _, _, offset, _) in enumerate(plan):
        moved = list(edges)
        moved[index] += -1 if offset == 0 else 1
        if build(moved).expected == run.expected:
            raise RuntimeError(f"the {name} write at edge {edges[index]} gives the same words "
                               f"at edge {moved[index]}")

    model = run.model
    for camera, letter in enumerate("ab"):
        pitches = model.admitted_pitches[camera]
        run.meta[f"admissions_{letter}"] = " ".join(str(edge) for edge in model.admissions[camera])
        run.meta[f"admitted_pitches_{letter}"] = " ".join(f"{pitch:03X}" for pitch in pitches)
    return run


def case_overflow():
    rng = np.random.default_rng(1501)

    # Every column lies a grid pitch above the last, and a step of the part at column
    # 600 lifts X by over 64 grid pitches, which takes a filler, so 1,025 entries are
    # asked for. Entry 0 serves grid point 0, so an entry written past the end shows.
    columns = np.arange(COLUMNS)
    column_x = 1.02 * columns - 0.3 + np.where(columns >= 600, 61.5, 0.0)
    cameras = [Camera(0x105, column_x - shift, rng, x1=HEIGHT_X1, x2=0, z_spread=False,
                      reference_row=33800) for shift in (0.0, 0.2)]
    settings = pfu.Settings(PITCH_A=0x105, PITCH_B=0x105, MAX_SLOPE=0x7FF)
    run = Run(settings, *cameras)
    for profile in range(2):
        surface = Surface(30400 + 40 * profile, steps=((float(column_x[600]) - 0.5, 2000),))
        rows_a = cameras[0].profile_rows(surface)
        rows_b = cameras[1].profile_rows(surface, 0.2, 8.0)
        run.sources[0].words(camera_words(rows_a, profile, rng))
        run.sources[1].words(camera_words(rows_b, profile, rng))
    run.run()
    counts = [unit.entries for unit in run.model.inputs]
    if counts != [pfu.ENTRIES, pfu.ENTRIES] or not all(unit.full for unit in run.model.inputs):
        raise RuntimeError(f"the profiles fill {counts} entries and do not overflow")
    run.meta.update(entries="1024 1024")
    return run


def blend_words(rows, number, rng):
    """Valid, unsaturated camera words of width 0 and intensity 1,920 to 2,047 (confidence 15)."""
    words = []
    for column in range(COLUMNS):
        intensity = int(rng.integers(1920, 2048))
        word = int(rows[column]) | intensity << 16 | 1 << 37
        if column == 0:
            word |= 1 << 36
        if column < 8:
            word |= ((number >> column) & 1) << 39
        words.append(word)
    return words


def case_blend():
    rng = np.random.default_rng(1701)
    coefficients = [pfu.pack_coefficients((0, 0, 0), (10000, 256, 0, 0))] * COLUMNS
    run = Run(pfu.Settings(CONTROL=0), None, None, coefficients=(coefficients, coefficients))

    # Place column c at 1.5c grid pitches, where Z is 10,000 plus half the row
    surface = Surface(20000, ((2500, 311, 0.7), (600, 127, 0.2)))
    rows = np.clip(np.rint(2 * (surface(1.5 * np.arange(COLUMNS)) - 10000)), 0, 65535)
    words_a = blend_words(rows.astype(np.int64), 1, rng)
    words_b = [word & ~(1 << 37) for word in words_a]

    # Send camera A alone, then A's words from both cameras
    run.sources[0].words(words_a + words_a)
    run.sources[1].words(words_b + words_a)
    run.run()

    # Check that every grid point of the second profile is the first one's, fused from both
    words = [word for _, word in run.out_words]
    if len(words) != 2 * pfu.GRID_POINTS or run.model.pair_drops != [0, 0]:
        raise RuntimeError(f"the blend case sends {len(words)} fused words and drops "
                           f"{run.model.pair_drops} profiles")
    for point, (alone, both) in enumerate(zip(words, words[pfu.GRID_POINTS:])):
        if alone >> 20 & 0xFF != 15 or alone >> 29 != 0b011:
            raise RuntimeError(f"grid point {point} of camera A alone is 0x{alone:08X}")
        if both >> 20 & 0xFF != 30 or both >> 29 != 0b111 or both & Z_MASK != alone & Z_MASK:
            raise RuntimeError(f"grid point {point} from both cameras is 0x{both:08X}, "
                               f"alone 0x{alone:08X}")
    z_values = [word & Z_MASK for word in words]
    run.meta.update(blend_points=pfu.GRID_POINTS, profile_number=1,
                    z_range=f"{min(z_values):05X} {max(z_values):05X}")
    return run


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "slow_line": case_slow_line,
    "degenerate": case_degenerate,
    "framing": case_framing,
    "reset": case_reset,
    "skew": case_skew,
    "recal": case_recal,
    "settings": case_settings,
    "height_steps": case_height_steps,
    "gaps": case_gaps,
    "sparse": case_sparse,
    "walls": case_walls,
    "pitch_write": case_pitch_write,
    "pitch_admit": case_pitch_admit,
    "overflow": case_overflow,
    "blend": case_blend,
}


# Case files


def hex_words(words):
    return [f"{word:016X}" for word in words]


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(name, run, root):
    folder = os.path.join(root, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    write_lines(os.path.join(folder, "setup.txt"), run.settings.setup_lines())
    write_lines(os.path.join(folder, "coeff_a.hex"), hex_words(run.coefficients[0]))
    write_lines(os.path.join(folder, "coeff_b.hex"), hex_words(run.coefficients[1]))
    write_lines(os.path.join(folder, "stim.hex"), run.stimulus)
    write_lines(os.path.join(folder, "expect.hex"), run.expected)
    if run.writes:
        write_lines(os.path.join(folder, "writes.txt"),
                    [f"{cycle} {address:04X} {data:08X}" for cycle, address, data in run.writes])
    if run.edge_writes:
        write_lines(os.path.join(folder, "edge_writes.txt"),
                    [f"{edge} {address:04X} {data:08X}" for edge, address, data in run.edge_writes])
    for file_name, lines in getattr(run, "extra_files", {}).items():
        write_lines(os.path.join(folder, file_name), lines)
    meta = ["generated_by tests/gen_cases.py"]
    meta += [f"{key} {value}" for key, value in run.figures().items()]
    write_lines(os.path.join(folder, "meta.txt"), meta)


def build(name):
    return CASES[name]()


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        run = build(name)
        write_case(name, run, arguments.out)
        figures = run.figures()
        print(f"{name}: {figures['cycles']} cycles, {figures['profiles']} profiles, "
              f"profile_cycles {figures['profile_cycles']}, latency_max {figures['latency_max']}, "
              f"b_window_stops {figures['b_window_stops']}", flush=True)


if __name__ == "__main__":
    main()
