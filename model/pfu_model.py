# Profile fusion unit cycle model

import os
from dataclasses import dataclass, field

COLUMNS = 1024
ENTRIES = 1024
GRID_POINTS = 1024
WINDOW_POINTS = 16
WINDOWS_PER_PROFILE = GRID_POINTS // WINDOW_POINTS
QUEUE_DEPTH = 3
FETCH_STAGES = 2
OUTPUT_DEPTH = 16
LEAD_LIMIT = 2
FRACTION_LIMIT = 255
SUM_STAGES = 1
SOLUTION_STAGES = 4
Z_MAX = (1 << 20) - 1
X_ORIGIN = -1056
GRID_PITCH = 32
RISE_LIMIT = 2047
REREAD_FROM = 8
REREAD_STAGES = 2

FREE, WRITING, COMPLETE, READING = "free", "writing", "complete", "reading"
CAMERA_A, CAMERA_B = 0, 1


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reciprocal(value):
    """Leading-one position e and R = floor(65536 / (64 + m)) of a positive value."""
    exponent = value.bit_length() - 1
    mantissa = ((value << 6) >> exponent) - 64
    return exponent, 65536 // (64 + mantissa)


# Settings

REGISTERS = {
    "CONTROL": (0x0004, 0x1),
    "PITCH_A": (0x0020, 0xFFF),
    "PITCH_B": (0x0024, 0xFFF),
    "MAX_GAP": (0x0028, 0xFFF),
    "MAX_SLOPE": (0x002C, 0x7FF),
    "MIN_POINTS": (0x0030, 0x1F),
    "DET_MIN": (0x0034, 0xFFFF),
}

RESET_VALUES = {
    "CONTROL": 0x1,
    "PITCH_A": 0x180,
    "PITCH_B": 0x180,
    "MAX_GAP": 0x100,
    "MAX_SLOPE": 0x7FF,
    "MIN_POINTS": 8,
    "DET_MIN": 0x400,
}


class Settings:
    def __init__(self, **values):
        self.values = dict(RESET_VALUES)
        for name, value in values.items():
            self.values[name] = value & REGISTERS[name][1]

    def __getitem__(self, name):
        return self.values[name]

    def copy(self):
        return Settings(**self.values)

    def write(self, address, data):
        """Register write to a setting; other addresses are ignored."""
        for name, (setting_address, mask) in REGISTERS.items():
            if setting_address == address & ~3:
                self.values[name] = data & mask

    def setup_lines(self):
        """Register writes for every setting that differs from its reset value."""
        lines = []
        for name, (address, _) in REGISTERS.items():
            if self.values[name] != RESET_VALUES[name]:
                lines.append(f"{address:04X} {self.values[name]:08X}")
        return lines

    @classmethod
    def from_setup(cls, lines):
        settings = cls()
        for line in lines:
            if line.strip():
                settings.write(*(int(text, 16) for text in line.split()))
        return settings


# Calibration

X_SCALES = (0, 3, 5)
Z_SCALES = (0, 7, 9, 11)


def coefficient_fields(word):
    x = (signed(word, 11), signed(word >> 11, 9), signed(word >> 20, 6))
    z = ((word >> 26) & 0xFFFF, signed(word >> 42, 10), signed(word >> 52, 7),
         signed(word >> 59, 5))
    return x, z


def pack_coefficients(x, z):
    x0, x1, x2 = x
    z0, z1, z2, z3 = z
    return ((x0 & 0x7FF) | (x1 & 0x1FF) << 11 | (x2 & 0x3F) << 20
            | (z0 & 0xFFFF) << 26 | (z1 & 0x3FF) << 42 | (z2 & 0x7F) << 52
            | (z3 & 0x1F) << 59)


def horner(coefficients, scales, row):
    order = len(coefficients) - 1
    accumulator = coefficients[order] << scales[order]
    for k in range(order - 1, -1, -1):
        accumulator = ((accumulator * row) >> 16) + (coefficients[k] << scales[k])
    return accumulator


def confidence(word):
    if not (word >> 37) & 1 or (word >> 38) & 1:
        return 0
    intensity = (word >> 16) & 0xFFF
    width = (word >> 28) & 0xFF
    return clamp((intensity >> 7) - (width >> 4), 1, 15)


def calibrate(camera_word, coefficient_word, z_order):
    """Point buffer word of one column: Z, X offset and confidence."""
    row = camera_word & 0xFFFF
    x, z = coefficient_fields(coefficient_word)
    x_offset = clamp(horner(x, X_SCALES, row), -2048, 2047)
    z_value = clamp(horner(z[:z_order + 1], Z_SCALES, row), 0, 65535)
    return z_value | (x_offset & 0xFFF) << 16 | confidence(camera_word) << 28


def calibration_stages(z_order):
    return 3 + 2 * max(2, z_order)


# Point buffer entries


def point_entry(z, rise, gap, confidence_value):
    return z | rise << 16 | gap << 27 | confidence_value << 28


def filler_entry(rise):
    return rise


def entry_confidence(word):
    return word >> 28


def entry_rise(word):
    return word & 0x1FFFFF if entry_confidence(word) == 0 else (word >> 16) & 0x7FF


def entry_gap(word):
    return (word >> 27) & 1 if entry_confidence(word) else 0


# Records


@dataclass
class Pair:
    index: int
    x_lo: int
    x_hi: int
    z_lo: int
    z_hi: int
    confidence_lo: int
    confidence_hi: int
    gap_mark: int
    sample_edge: int


@dataclass
class Point:
    camera: int
    index: int
    profile: int
    emit_edge: int
    sample_edge: int
    target: int
    correction_z: int
    fraction: int = 0
    slope: int = 0
    z: int = 0
    usable: bool = False
    weight: int = 0
    saturation: int = 0


@dataclass
class WindowRecord:
    epoch: int
    window: int
    profile: int
    parity: int
    last_emit_edge: int = -1
    sample_edge: int = -1
    load_edge: int = -1
    points: int = 0
    determinant: int = 0
    solved: bool = False
    step_x: int = 0
    step_z: int = 0
    correction_x: int = 0
    correction_z: int = 0
    used_x: int | None = None
    used_z: int | None = None
    b_correction_stop: bool = False

    @property
    def latency(self):
        return self.load_edge - self.sample_edge


@dataclass
class Statistics:
    skips: list = field(default_factory=lambda: [0, 0])
    lead_stops: list = field(default_factory=lambda: [0, 0])
    backpressure_stops: list = field(default_factory=lambda: [0, 0])
    advance_backpressure_stops: list = field(default_factory=lambda: [0, 0])
    refetches: list = field(default_factory=lambda: [0, 0])
    rereads: list = field(default_factory=lambda: [0, 0])
    saturated_high: list = field(default_factory=lambda: [0, 0])
    saturated_low: list = field(default_factory=lambda: [0, 0])
    correction_stops: int = 0
    pairing_hold: int = 0
    output_fill: int = 0


class DelayLine:
    """Register chain: an item shifted in at edge n leaves at edge n + length."""

    def __init__(self, length):
        self.stages = [None] * length

    def shift(self, item=None):
        leaving = self.stages[-1]
        self.stages = [item] + self.stages[:-1]
        return leaving

    def last(self):
        return self.stages[-1]

    def occupied(self):
        return sum(stage is not None for stage in self.stages)

    def clear(self):
        self.stages = [None] * len(self.stages)


# Input stage, calibration and point buffer


class ProfileInput:
    def __init__(self, camera, z_order):
        self.camera = camera
        self.calibration = DelayLine(calibration_stages(z_order) + 1)
        self.reset()

    def reset(self):
        self.words = []
        self.active = False
        self.column = 0
        self.write_bank = 0
        self.pitch = RESET_VALUES["PITCH_A"]
        self.last_x = X_ORIGIN
        self.entries = 0
        self.gap = 0
        self.first_x = 0
        self.full = False
        self.framing_errors = 0
        self.outside_words = 0
        self.calibration.clear()

    def ready(self):
        return len(self.words) < 2

    def decide(self, buffer):
        if not self.words:
            return None
        head = self.words[0]
        start_of_profile = (head >> 36) & 1
        if not self.active:
            if not start_of_profile:
                return "outside"
            return "admit" if buffer.state[self.write_bank] == FREE else "hold"
        return "abandon" if start_of_profile else "column"


class PointBuffer:
    def __init__(self):
        self.memory = [[0] * ENTRIES for _ in range(2)]
        self.reset()

    def reset(self):
        self.state = [FREE, FREE]
        self.number = [0, 0]
        self.count = [0, 0]
        self.first_x = [0, 0]
        self.read_bank = 0

    def read_state(self):
        return self.state[self.read_bank]

    def read_number(self):
        return self.number[self.read_bank]

    def free_read_bank(self):
        self.state[self.read_bank] = FREE
        self.read_bank ^= 1


# Resampler


@dataclass
class Step:
    kind: str
    fetch: bool = False
    blocked: str = ""
    backpressure: bool = False
    correction_stop: bool = False
    lead_stop: bool = False
    target: int = 0
    correction_z: int = 0
    reread: int | None = None


class Resampler:
    def __init__(self, camera):
        self.camera = camera
        self.fetches = DelayLine(FETCH_STAGES)
        self.rereads = DelayLine(REREAD_STAGES)
        self.reset()

    def reset(self):
        self.running = False
        self.index = 0
        self.next_pair = 0
        self.current = None
        self.queue = []
        self.fetches.clear()
        self.rereads.clear()
        self.refetch_flag = False
        self.last_pair = -1
        self.running_x = 0
        self.max_gap = RESET_VALUES["MAX_GAP"]
        self.max_slope = RESET_VALUES["MAX_SLOPE"]
        self.profile = -1
        self.pending = [[0, 0, True], [0, 0, True]]
        self.active_x = 0
        self.active_z = 0

    def outstanding(self):
        return len(self.queue) + self.fetches.occupied()

    def correction(self):
        """Cx and Cz that steer the current grid point."""
        if self.camera == CAMERA_A:
            return 0, 0
        if self.index % WINDOW_POINTS == 0:
            pending = self.pending[(self.index // WINDOW_POINTS) % 2]
            return pending[0], pending[1]
        return self.active_x, self.active_z

    def empty(self):
        return self.last_pair < 0

    def decide(self, in_flight, other_index):
        if not self.running:
            return Step("idle")
        if self.refetch_flag and in_flight < OUTPUT_DEPTH:
            return Step("refetch")

        # Bracket step
        correction_x, correction_z = self.correction()
        target = 32 * self.index + correction_x
        current = self.current
        head = self.queue[0] if self.queue else None
        last = self.last_pair
        if self.empty():
            kind = "emit"
        elif current is None:
            kind = "load" if head else "wait"
        elif target < current.x_hi or current.index == last:
            kind = "emit"
        elif head is None:
            kind = "wait"
        elif target < head.x_hi or head.index == last:
            kind = "advance"
        else:
            kind = "skip"
        step = Step(kind, target=target, correction_z=correction_z)

        # Hold camera B at a window start without its correction
        window_start = self.camera == CAMERA_B and self.index % WINDOW_POINTS == 0
        parity = (self.index // WINDOW_POINTS) % 2
        if window_start and not self.pending[parity][2] and kind in ("emit", "advance", "skip"):
            step.correction_stop = True
            step.kind = "stop"

        # Check the lead and output space
        # A stop counts as backpressure whenever space is missing, even if the lead also blocks.
        if kind in ("emit", "advance"):
            space = in_flight < OUTPUT_DEPTH
            lead = self.index < other_index + LEAD_LIMIT
            if not (space and lead):
                step.kind = "stop"
                step.blocked = kind
                step.lead_stop = not lead
            step.backpressure = not space

        # Pace the fetches
        taken = 1 if step.kind in ("load", "advance", "skip") else 0
        step.fetch = self.next_pair <= last and self.outstanding() - taken < QUEUE_DEPTH

        # Re-read the pair due for the window's last point while the memories are idle
        if not step.fetch and not self.empty() and self.index % WINDOW_POINTS >= REREAD_FROM:
            last_target = 32 * (self.index | (WINDOW_POINTS - 1)) + correction_x
            held = ([current] if current else []) + self.queue
            for pair in held:
                if last_target < pair.x_hi or pair.index == last:
                    step.reread = pair.index
                    break
            else:
                # The due pair may still be on its way from the memories
                following = held[-1].index + 1 if held else self.next_pair
                if following < self.next_pair:
                    step.reread = following
        return step


def interpolate(point, pair, max_gap, max_slope):
    """Fraction, Z, slope, flags and weight of an emitted point."""
    if pair is None:
        point.z = 0
        return point
    gap = pair.x_hi - pair.x_lo
    offset = point.target - pair.x_lo
    if gap > 0:
        exponent, inverse = reciprocal(gap)
    if offset < 0 or gap <= 0:
        fraction = 0
        point.saturation = -1 if gap > 0 else 0
    else:
        raw = (offset * inverse) >> (exponent + 2)
        fraction = min(FRACTION_LIMIT, raw)
        point.saturation = 1 if raw > FRACTION_LIMIT else 0
    delta_z = pair.z_hi - pair.z_lo
    z = (pair.z_lo << 4) + ((delta_z * fraction) >> 4)
    slope = 0 if gap <= 0 else clamp((delta_z * inverse) >> (exponent + 1), -2047, 2047)
    if point.camera == CAMERA_B:
        z = clamp(z + point.correction_z, 0, Z_MAX)

    in_range = pair.x_lo <= point.target < pair.x_hi
    valid = (in_range and gap > 0 and pair.confidence_lo > 0 and pair.confidence_hi > 0
             and not pair.gap_mark)
    occluded = gap > max_gap
    steep = abs(slope) > max_slope
    point.fraction = fraction
    point.slope = slope
    point.z = z
    point.usable = valid and not occluded and not steep
    point.weight = min(pair.confidence_lo, pair.confidence_hi) if point.usable else 0
    return point


# Estimator


class Estimator:
    def __init__(self):
        self.sum_line = DelayLine(SUM_STAGES)
        self.solution_line = DelayLine(SOLUTION_STAGES)
        self.correction_line = DelayLine(1)
        self.reset()

    def reset(self):
        self.sums = (0, 0, 0, 0, 0)
        self.history = [(0, 0), (0, 0)]
        self.sum_line.clear()
        self.solution_line.clear()
        self.correction_line.clear()
        self.min_points = RESET_VALUES["MIN_POINTS"]
        self.det_min = RESET_VALUES["DET_MIN"]

    @staticmethod
    def contribution(point_a, point_b):
        if not (point_a.usable and point_b.usable):
            return (0, 0, 0, 0, 0)
        residual = clamp(point_a.z - point_b.z, -2048, 2047)
        slope = point_b.slope
        return (1, slope, residual, slope * slope, slope * residual)

    def solve(self, sums, est_enable):
        count, sum_g, sum_r, sum_gg, sum_gr = sums
        determinant = count * sum_gg - sum_g * sum_g
        numerator_x = count * sum_gr - sum_g * sum_r
        numerator_z = sum_gg * sum_r - sum_g * sum_gr
        if (count < self.min_points or determinant < self.det_min or determinant == 0
                or not est_enable):
            return determinant, None
        exponent, inverse = reciprocal(determinant)
        step_x = clamp((numerator_x * inverse + (1 << (exponent + 4))) >> (exponent + 5), -2048, 2047)
        step_z = clamp((numerator_z * inverse + (1 << (exponent + 9))) >> (exponent + 10), -32768, 32767)
        return determinant, (step_x, step_z)

    def update(self, parity, step):
        """Correction for the window two ahead, and the history update."""
        if step is None:
            correction = self.history[parity ^ 1]
        else:
            base_x, base_z = self.history[parity]
            correction = (clamp(base_x + step[0], -32768, 32767),
                          clamp(base_z + step[1], -(1 << 19), (1 << 19) - 1))
        self.history[parity] = correction
        return correction


# Fusion


def fuse(point_a, point_b):
    if point_a.usable and point_b.usable:
        total = point_a.weight + point_b.weight
        z = (point_a.weight * point_a.z + point_b.weight * point_b.z) // total
        weight, flags = total, 0b11
    elif point_a.usable:
        z, weight, flags = point_a.z, point_a.weight, 0b01
    elif point_b.usable:
        z, weight, flags = point_b.z, point_b.weight, 0b10
    else:
        z, weight, flags = 0, 0, 0
    start_of_profile = 1 if point_a.index == 0 else 0
    valid = 1 if flags else 0
    return (z | weight << 20 | start_of_profile << 28 | valid << 29
            | (flags & 1) << 30 | (flags >> 1) << 31)


# Top level


class PfuModel:
    def __init__(self, settings, coefficients_a, coefficients_b, z_order=2, keep_points=False):
        self.settings = settings.copy()
        self.coefficients = (list(coefficients_a), list(coefficients_b))
        self.z_order = z_order
        self.inputs = [ProfileInput(camera, z_order) for camera in (CAMERA_A, CAMERA_B)]
        self.buffers = [PointBuffer(), PointBuffer()]
        self.resamplers = [Resampler(CAMERA_A), Resampler(CAMERA_B)]
        self.point_lines = [DelayLine(4), DelayLine(4)]
        self.fusion_line = DelayLine(3)
        self.estimator = Estimator()
        self.cycle = 0
        self.epoch = 0
        self.synchronizer = [1, 1]
        self.windows = {}
        self.first_words = []
        self.start_edges = []
        self.admissions = ([], [])
        self.admitted_pitches = ([], [])
        self.statistics = Statistics()
        self.points = [] if keep_points else None
        self.in_reset = False
        self.reset_core()

    def reset_core(self):
        for unit in (*self.inputs, *self.buffers, *self.resamplers, self.estimator):
            unit.reset()
        for line in (*self.point_lines, self.fusion_line):
            line.clear()
        self.holding = [[], []]
        self.output = []
        self.in_flight = [0, 0]
        self.profile_count = 0
        self.pair_drops = [0, 0]
        self.profiles_started = 0

    def quiet(self):
        """Nothing in flight: a complete bank may still wait for its partner."""
        return (not any(resampler.running for resampler in self.resamplers)
                and WRITING not in self.buffers[0].state + self.buffers[1].state
                and all(not unit.words and not unit.calibration.occupied() for unit in self.inputs)
                and not any(line.occupied() for line in (*self.point_lines, self.fusion_line))
                and not self.output
                and not self.estimator.solution_line.occupied()
                and not self.estimator.correction_line.occupied())

    def window_record(self, profile, index):
        key = (self.epoch, profile, index // WINDOW_POINTS)
        record = self.windows.get(key)
        if record is None:
            window = profile * WINDOWS_PER_PROFILE + index // WINDOW_POINTS
            record = WindowRecord(self.epoch, window, profile,
                                  (index // WINDOW_POINTS) % 2)
            self.windows[key] = record
        return record

    def clock(self, rst_n, out_ready, a_valid, a_data, b_valid, b_data):
        """One cycle: port values seen in the cycle, then the edge that ends it."""
        n = self.cycle
        core_running = bool(self.synchronizer[1])
        gate = bool(rst_n) and core_running
        ready = [gate and unit.ready() for unit in self.inputs]
        out_valid = gate and bool(self.output)
        out_data = self.output[0] if out_valid else 0
        outputs = (int(ready[0]), int(ready[1]), int(out_valid), out_data)

        # Take the synchronous reset
        self.synchronizer = [1 if rst_n else 0, self.synchronizer[0]]
        if core_running:
            self.in_reset = False
            self.edge(n, [a_valid and ready[0], b_valid and ready[1]], [a_data, b_data],
                      out_valid and bool(out_ready))
        else:
            if not self.in_reset:
                self.epoch += 1
            self.in_reset = True
            self.settings = Settings()
            self.reset_core()
        self.cycle += 1
        return outputs

    def edge(self, n, transfers, words, out_transfer):
        buffers = self.buffers
        resamplers = self.resamplers

        # Decide the input heads
        head_actions = [unit.decide(buffer) for unit, buffer in zip(self.inputs, buffers)]

        # Decide the profile start
        start = drop = None
        if (not resamplers[0].running and not resamplers[1].running
                and buffers[0].read_state() == COMPLETE
                and buffers[1].read_state() == COMPLETE):
            number_a, number_b = buffers[0].read_number(), buffers[1].read_number()
            if number_a == number_b:
                start = True
            else:
                drop = CAMERA_A if 1 <= (number_b - number_a) % 256 <= 127 else CAMERA_B

        # Decide the bracket steps
        steps = []
        for camera, resampler in enumerate(resamplers):
            other = resamplers[camera ^ 1]
            other_index = other.index if other.running else GRID_POINTS
            steps.append(resampler.decide(self.in_flight[camera], other_index))

        # Decide the pairing
        available = [self.holding[camera] + ([line.last()] if line.last() else [])
                     for camera, line in enumerate(self.point_lines)]
        paired = None
        if available[0] and available[1]:
            paired = (available[0].pop(0), available[1].pop(0))
            assert paired[0].index == paired[1].index, "pairing out of step"

        # Apply the input stages and calibration writes
        for camera in (CAMERA_A, CAMERA_B):
            self.commit_input(n, camera, head_actions[camera], transfers[camera],
                              words[camera])

        # Apply the profile start or drop
        if start:
            self.profile_count = (self.profile_count + 1) & 0xFFFF
            for camera, resampler in enumerate(resamplers):
                buffers[camera].state[buffers[camera].read_bank] = READING
                self.start_resampler(resampler)
            self.estimator.min_points = self.settings["MIN_POINTS"]
            self.estimator.det_min = self.settings["DET_MIN"]
            self.profiles_started += 1
            self.start_edges.append(n)
        elif drop is not None:
            buffers[drop].free_read_bank()
            self.pair_drops[drop] = min(255, self.pair_drops[drop] + 1)

        # Apply the bracket steps
        emitted = [0, 0]
        for camera, resampler in enumerate(resamplers):
            if not start:
                emitted[camera] = self.commit_resampler(n, camera, steps[camera])

        # Pair, fuse and sum
        for camera, line in enumerate(self.point_lines):
            self.holding[camera] = available[camera]
            self.statistics.pairing_hold = max(self.statistics.pairing_hold,
                                               len(available[camera]))
            line.shift(emitted[camera] or None)
        entering = self.fusion_line.shift(fuse(*paired) if paired else None)
        self.commit_estimator(n, paired)

        # Apply the output buffer and counts of points in flight
        if out_transfer:
            word = self.output.pop(0)
            if (word >> 28) & 1:
                self.first_words.append(n)
        if entering is not None:
            self.output.append(entering)
            assert len(self.output) <= OUTPUT_DEPTH, "output buffer overflow"
        self.statistics.output_fill = max(self.statistics.output_fill, len(self.output))
        for camera in (CAMERA_A, CAMERA_B):
            self.in_flight[camera] += (1 if emitted[camera] else 0) - (1 if out_transfer else 0)

    def commit_input(self, n, camera, action, transferred, word):
        unit = self.inputs[camera]
        buffer = self.buffers[camera]

        # Send the head column into calibration
        entering = None
        if action == "outside":
            unit.words.pop(0)
            unit.outside_words = min(255, unit.outside_words + 1)
        elif action == "admit":
            head = unit.words.pop(0)
            unit.pitch = self.settings["PITCH_A" if camera == CAMERA_A else "PITCH_B"]
            self.admissions[camera].append(n)
            self.admitted_pitches[camera].append(unit.pitch)
            buffer.state[unit.write_bank] = WRITING
            buffer.number[unit.write_bank] = (head >> 39) & 1
            entering = (unit.write_bank, 0, head)
            unit.active = True
            unit.column = 1
        elif action == "abandon":
            unit.framing_errors = min(255, unit.framing_errors + 1)
            buffer.state[unit.write_bank] = FREE
            unit.active = False
        elif action == "column":
            head = unit.words.pop(0)
            column = unit.column
            if column < 8:
                buffer.number[unit.write_bank] |= ((head >> 39) & 1) << column
            entering = (unit.write_bank, column, head)
            if column == COLUMNS - 1:
                unit.active = False
                unit.write_bank ^= 1
            unit.column = column + 1

        # Calibrate the column and scale its index by the profile's pitch
        if entering is not None:
            bank, column, head = entering
            point = calibrate(head, self.coefficients[camera][column], self.z_order)
            entering = (bank, column, point, (column * unit.pitch) >> 3)
        leaving = unit.calibration.shift(entering)
        if leaving is not None:
            self.write_column(unit, buffer, *leaving)

        if transferred:
            unit.words.append(word)

    @staticmethod
    def write_column(unit, buffer, bank, column, point, base):
        """Write stage: column X, selection and packing into entries."""
        if column == 0:
            unit.last_x = X_ORIGIN
            unit.entries = 0
            unit.gap = 0
            unit.first_x = 0
            unit.full = False
        z = point & 0xFFFF
        x = base + signed(point >> 16, 12)
        confidence_value = point >> 28
        memory = buffer.memory[bank]

        # Store, drop or mark the column
        if confidence_value == 0 or x < unit.last_x:
            unit.gap = 1
        elif x >= unit.last_x + GRID_PITCH and not unit.full:
            rise = x - unit.last_x
            needed = 1 if rise <= RISE_LIMIT else 2
            if unit.entries + needed > ENTRIES:
                unit.full = True
            else:
                if needed == 2:
                    if unit.entries == 0:
                        unit.first_x = x - GRID_PITCH
                    memory[unit.entries] = filler_entry(rise - GRID_PITCH)
                    unit.entries += 1
                    rise = GRID_PITCH
                if unit.entries == 0:
                    unit.first_x = x
                memory[unit.entries] = point_entry(z, rise, unit.gap, confidence_value)
                unit.entries += 1
                unit.last_x = x
                unit.gap = 0

        # Complete the bank at the last column, stored or not
        if column == COLUMNS - 1:
            buffer.state[bank] = COMPLETE
            buffer.count[bank] = unit.entries
            buffer.first_x[bank] = unit.first_x
        return

    def start_resampler(self, resampler):
        resampler.running = True
        resampler.index = 0
        resampler.next_pair = 0
        resampler.current = None
        resampler.queue = []
        resampler.fetches.clear()
        resampler.rereads.clear()
        resampler.refetch_flag = False
        buffer = self.buffers[resampler.camera]
        resampler.last_pair = buffer.count[buffer.read_bank] - 2
        resampler.running_x = buffer.first_x[buffer.read_bank]
        resampler.max_gap = self.settings["MAX_GAP"]
        resampler.max_slope = self.settings["MAX_SLOPE"]
        resampler.profile = self.profiles_started

    def read_pair(self, camera, index, sample_edge):
        """Pair at the queue's tail, with X summed in fetch order."""
        resampler = self.resamplers[camera]
        buffer = self.buffers[camera]
        memory = buffer.memory[buffer.read_bank]
        low, high = memory[index], memory[index + 1]
        x_lo = resampler.running_x
        x_hi = x_lo + entry_rise(high)
        resampler.running_x = x_hi
        return Pair(index, x_lo, x_hi, low & 0xFFFF, high & 0xFFFF, entry_confidence(low),
                    entry_confidence(high), entry_gap(high), sample_edge)

    def commit_resampler(self, n, camera, step):
        resampler = self.resamplers[camera]
        statistics = self.statistics
        if step.kind == "idle":
            return None
        if step.kind == "refetch":
            statistics.refetches[camera] += 1
            resampler.next_pair = resampler.current.index
            resampler.running_x = resampler.current.x_lo
            resampler.current = None
            resampler.queue = []
            resampler.fetches.clear()
            resampler.rereads.clear()
            resampler.refetch_flag = False
            return None

        # Take the queue head or emit
        point = None
        pair = None
        emitted = False
        if step.kind == "load":
            resampler.current = resampler.queue.pop(0)
        elif step.kind == "skip":
            resampler.current = resampler.queue.pop(0)
            statistics.skips[camera] += 1
        elif step.kind == "emit":
            pair = resampler.current
            emitted = True
        elif step.kind == "advance":
            pair = resampler.current = resampler.queue.pop(0)
            emitted = True
        elif step.kind == "stop":
            if step.backpressure and not resampler.empty():
                resampler.refetch_flag = True
                statistics.backpressure_stops[camera] += 1
                if step.blocked == "advance":
                    statistics.advance_backpressure_stops[camera] += 1
            if step.lead_stop:
                statistics.lead_stops[camera] += 1
            if step.correction_stop:
                statistics.correction_stops += 1
                record = self.window_record(resampler.profile, resampler.index)
                record.b_correction_stop = True

        if emitted:
            index = resampler.index
            # A point without a pair counts as read two edges before its step
            sample_edge = pair.sample_edge if pair is not None else n - FETCH_STAGES
            point = Point(camera, index, resampler.profile, n, sample_edge,
                          step.target, step.correction_z)
            interpolate(point, pair, resampler.max_gap, resampler.max_slope)
            if self.points is not None:
                self.points.append((point, pair))
            if point.saturation > 0:
                statistics.saturated_high[camera] += 1
            elif point.saturation < 0:
                statistics.saturated_low[camera] += 1
            # Take the pending correction at the emit of the window's first point, not before.
            if camera == CAMERA_B and index % WINDOW_POINTS == 0:
                pending = resampler.pending[(index // WINDOW_POINTS) % 2]
                resampler.active_x, resampler.active_z = pending[0], pending[1]
                pending[2] = False
                record = self.window_record(resampler.profile, index)
                record.used_x, record.used_z = pending[0], pending[1]
            resampler.index = index + 1
            if resampler.index == GRID_POINTS:
                resampler.running = False
                self.buffers[camera].free_read_bank()

        # Fetch the next pair
        fetched = None
        if step.fetch:
            fetched = resampler.next_pair
            resampler.next_pair += 1
        arriving = resampler.fetches.shift(fetched)
        if arriving is not None:
            resampler.queue.append(self.read_pair(camera, arriving, n - FETCH_STAGES + 1))
            assert len(resampler.queue) <= QUEUE_DEPTH, "resampler queue overflow"

        # Refresh the held copy of a re-read pair
        if step.reread is not None:
            statistics.rereads[camera] += 1
        reread = resampler.rereads.shift(step.reread)
        if reread is not None:
            for pair in ([resampler.current] if resampler.current else []) + resampler.queue:
                if pair.index == reread:
                    pair.sample_edge = n - REREAD_STAGES + 1
        return point

    def commit_estimator(self, n, paired):
        estimator = self.estimator

        # Record the window's last point
        if paired is not None:
            point_a, point_b = paired
            if point_a.index % WINDOW_POINTS == WINDOW_POINTS - 1:
                record = self.window_record(point_a.profile, point_a.index)
                later = max(point_a.emit_edge, point_b.emit_edge)
                record.last_emit_edge = later
                record.sample_edge = min(point.sample_edge for point in paired
                                         if point.emit_edge == later)
            tag = (point_a.profile, point_a.index)
            item = (tag, Estimator.contribution(point_a, point_b))
        else:
            item = None

        # Load the pending register of camera B
        loading = estimator.correction_line.shift(None)
        if loading is not None:
            (profile, index), correction = loading
            parity = (index // WINDOW_POINTS) % 2
            self.resamplers[CAMERA_B].pending[parity] = [correction[0], correction[1], True]
            self.window_record(profile, index).load_edge = n

        # Form the new correction and update the history
        solved = estimator.solution_line.shift(None)
        if solved is not None:
            (profile, index), step = solved
            parity = (index // WINDOW_POINTS) % 2
            correction = estimator.update(parity, step)
            record = self.window_record(profile, index)
            record.correction_x, record.correction_z = correction
            estimator.correction_line.stages[0] = ((profile, index), correction)

        # Accumulate the window sums
        summed = estimator.sum_line.shift(item)
        if summed is not None:
            (profile, index), values = summed
            if index % WINDOW_POINTS == 0:
                estimator.sums = values
            else:
                estimator.sums = tuple(a + b for a, b in zip(estimator.sums, values))
            if index % WINDOW_POINTS == WINDOW_POINTS - 1:
                enable = self.settings["CONTROL"] & 1
                determinant, step = estimator.solve(estimator.sums, enable)
                record = self.window_record(profile, index)
                record.points = estimator.sums[0]
                record.determinant = determinant
                record.solved = step is not None
                if step is not None:
                    record.step_x, record.step_z = step
                estimator.solution_line.stages[0] = ((profile, index), step)


# Case replay


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def replay(folder, expected_name="expect.hex", coefficients_b="coeff_b.hex"):
    """Run a case's stimulus and return the cycles whose outputs differ from the file."""
    meta = dict(line.split(" ", 1) for line in read_lines(f"{folder}/meta.txt"))
    z_order = int(meta["z_order"])
    settings = Settings.from_setup(read_lines(f"{folder}/setup.txt"))
    coefficients = [[int(word, 16) for word in read_lines(f"{folder}/{name}")]
                    for name in ("coeff_a.hex", coefficients_b)]
    model = PfuModel(settings, *coefficients, z_order=z_order)
    writes = {}
    if os.path.exists(f"{folder}/writes.txt"):
        for line in read_lines(f"{folder}/writes.txt"):
            cycle, address, data = line.split()
            writes.setdefault(int(cycle), []).append((int(address, 16), int(data, 16)))
    if os.path.exists(f"{folder}/edge_writes.txt"):
        for line in read_lines(f"{folder}/edge_writes.txt"):
            edge, address, data = line.split()
            writes.setdefault(int(edge) + 1, []).append((int(address, 16), int(data, 16)))
    expected = read_lines(f"{folder}/{expected_name}")
    mismatches = []
    for cycle, line in enumerate(read_lines(f"{folder}/stim.hex")):
        for address, data in writes.get(cycle, []):
            model.settings.write(address, data)
        outputs = model.clock(*(int(text, 16) for text in line.split()))
        got = "{:X} {:X} {:X} {:08X}".format(*outputs)
        want = expected[cycle]
        if got[:5] != want[:5] or (outputs[2] and got != want):
            mismatches.append((cycle, want, got))
    return mismatches


if __name__ == "__main__":
    import sys

    failed = False
    for case_folder in sys.argv[1:]:
        found = replay(case_folder)
        print(f"{case_folder}: {len(found)} cycles differ", flush=True)
        for cycle, want, got in found[:10]:
            print(f"  cycle {cycle}: expected {want}, model {got}")
        failed |= bool(found)
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)
