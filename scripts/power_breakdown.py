#!/usr/bin/env python3
"""Power and area breakdown"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402
from cell_classes import ADDED_CLASSES, APART_CLASSES, CLOCK_GATE, REGISTER, TIE, InputError  # noqa: E402

TIMER_SCRIPT = Path(__file__).resolve().parent / "instance_power.tcl"
MIN_ANNOTATED = 0.95
FLOAT = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# Plan's cell estimate per unit at Z_ORDER 2
PLAN_CELLS = {
    "u_input_a": 250, "u_input_b": 250,
    "u_calibration_a": 6000, "u_calibration_b": 6000,
    "u_buffer_a": 700, "u_buffer_b": 700,
    "u_resampler_a": 4000, "u_resampler_b": 4000,
    "u_estimator": 5000,
    "u_fusion": 2500,
    "u_output": 1300,
    "u_register_port": 300,
    "u_register_bank": 1200,
}
UNIT_ORDER = list(PLAN_CELLS) + ["u_core_reset", "u_port_reset", "top", "mixed", "unreached"]

POWER_CLASSES = [
    "clock tree buffers", "clock gates", "register clock pins", "register data and internal",
    "logic", "repair buffers", "hold buffers", "scan_en tree", "test_mode tree",
    "port buffers", "tie cells", "spare cells", "physical cells",
]
CLOCK_CLASSES = ("clock tree buffers", "clock gates", "register clock pins")


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def is_register(master):
    return bool(REGISTER.match(master)) and not master.startswith("sg13g2_dlygate")


def is_sram(master, masters):
    return master.startswith("RM_") or masters.get(master, {}).get("kind") == "BLOCK"


def register_stem(name):
    stem = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", stem)


def name_unit(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else "top"


def unit_rank(unit):
    return UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)


# Connectivity

class Netlist:
    def __init__(self, cells, nets, masters, output_ports):
        self.cells = cells
        self.masters = masters
        self.driver = {}
        self.inputs = defaultdict(list)
        self.output_ports = set(output_ports)
        self.port_nets = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.port_nets[pin].append(net)
                    continue
                if pin in masters.get(cells.get(inst, ""), {}).get("outputs", ()):
                    self.driver[net] = inst
                else:
                    self.inputs[inst].append((pin, net))
        for port in self.output_ports:
            if port not in self.port_nets and port in nets:
                self.port_nets[port].append(port)

    def pin_net(self, inst, pin):
        for name, net in self.inputs.get(inst, ()):
            if name == pin:
                return net
        return None


def verilog_outputs(path):
    ports = []
    text = Path(path).read_text(errors="replace")
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1) is None:
            ports.append(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.append(f"{match.group(3)}[{bit}]")
    return ports


def def_outputs(path):
    text = Path(path).read_text(errors="replace")
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path} has no PINS section")
    ports = []
    for block in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+OUTPUT", block, re.S)
        if match:
            ports.append(cell_classes.unescape(match.group(1)))
    return ports


# Units by fan-out cone

def assign_units(netlist):
    """Give every cell the unit of the endpoints that its fan-out cone reaches."""
    cells, masters = netlist.cells, netlist.masters
    reach = defaultdict(Counter)
    fixed = {}
    clock_root = {}
    gated = {}
    for name, master in cells.items():
        if is_register(master) and not CLOCK_GATE.match(master):
            fixed[name] = name_unit(name)
        elif is_sram(master, masters):
            fixed[name] = name_unit(name)

    # Walk the clock network back from every clock pin
    for name, unit in fixed.items():
        pin = "A_CLK" if is_sram(cells[name], masters) else "CLK"
        net = netlist.pin_net(name, pin)
        seen = set()
        stack = [net] if net else []
        behind_gate = False
        root = None
        while stack:
            net = stack.pop()
            inst = netlist.driver.get(net)
            if inst is None:
                root = root or net
                continue
            if inst in seen or inst in fixed:
                continue
            seen.add(inst)
            reach[inst][unit] += 1
            if CLOCK_GATE.match(cells[inst]):
                behind_gate = True
                stack.append(netlist.pin_net(inst, "CLK"))
            else:
                stack.extend(net for _, net in netlist.inputs.get(inst, ()))
        clock_root[name] = root
        gated[name] = behind_gate

    def plurality(inst):
        counts = reach.get(inst)
        if not counts:
            return "unreached"
        unit, count = counts.most_common(1)[0]
        return unit if 2 * count >= sum(counts.values()) else "mixed"

    gate_unit = {name: plurality(name) for name, master in cells.items() if CLOCK_GATE.match(master)}
    for name, unit in gate_unit.items():
        fixed[name] = unit

    # Give each output port the unit of the registers that drive it
    stops = set(fixed)
    endpoints = []
    for port in sorted(netlist.output_ports):
        units = Counter()
        for net in netlist.port_nets.get(port, ()):
            seen = set()
            stack = [net]
            while stack:
                inst = netlist.driver.get(stack.pop())
                if inst is None or inst in seen:
                    continue
                seen.add(inst)
                if inst in stops:
                    units[fixed[inst]] += 1
                else:
                    stack.extend(net for _, net in netlist.inputs.get(inst, ()))
            unit = units.most_common(1)[0][0] if units else "top"
            endpoints.append((unit, net))

    # Walk the data cones back from every endpoint
    for name, unit in fixed.items():
        clock_pin = "A_CLK" if is_sram(cells[name], masters) else "CLK"
        for pin, net in netlist.inputs.get(name, ()):
            if pin != clock_pin:
                endpoints.append((unit, net))
    for unit, net in endpoints:
        seen = set()
        stack = [net]
        while stack:
            inst = netlist.driver.get(stack.pop())
            if inst is None or inst in seen or inst in stops:
                continue
            seen.add(inst)
            reach[inst][unit] += 1
            stack.extend(net for _, net in netlist.inputs.get(inst, ()))

    units = {}
    for name in cells:
        units[name] = fixed[name] if name in fixed else plurality(name)
    return units, clock_root, gated


def buffer_roots(netlist):
    """Trace every buffer back through buffers and inverters to the net it serves."""
    source = {inst: net for inst, pins in netlist.inputs.items() for pin, net in pins if pin == "A"}
    roots = {}
    for name, master in netlist.cells.items():
        if not re.match(r"sg13g2_(buf|inv)_", master):
            continue
        net = source.get(name)
        for _ in range(64):
            inst = netlist.driver.get(net)
            if inst is None or not re.match(r"sg13g2_(buf|inv)_", netlist.cells.get(inst, "")):
                break
            net = source.get(inst)
        roots[name] = net
    return roots


def power_class(name, master, masters, synth, roots):
    kind = masters.get(master, {}).get("kind", "")
    if is_sram(master, masters):
        return "SRAMs"
    if cell_classes.classify(name, master, kind, APART_CLASSES):
        return "physical cells"
    if name in synth and not TIE.match(master):
        if CLOCK_GATE.match(master):
            return "clock gates"
        if is_register(master):
            return "registers"
        return "logic"
    label = cell_classes.classify(name, master, kind, ADDED_CLASSES)
    if label == "spare cells":
        return label
    if label in ("clock tree buffers", "clock gate buffers", "SRAM clock taps and repeaters"):
        return "clock tree buffers"
    if label in ("timing and repair buffers", "scan_en and test_mode trees"):
        root = roots.get(name)
        if root in ("scan_en", "test_mode"):
            return f"{root} tree"
        return "repair buffers"
    if label in ("scan chain buffers", "input port buffers", "output port buffers"):
        return "port buffers"
    if label in ("antenna diodes", "tap and well cells"):
        return "physical cells"
    if label == "logic rebuilt by timing repair":
        return "logic"
    if label in ("tie cells", "hold buffers"):
        return label
    if CLOCK_GATE.match(master):
        return "clock gates"
    if is_register(master):
        return "registers"
    return "unclassified"


# Activity from the dump

def count_lines(block, table):
    """Count the lines of a block that equal each sorted key (up to 8 bytes, little-endian)."""
    data = numpy.frombuffer(block + b"\0" * 8, dtype=numpy.uint8)
    ends = numpy.flatnonzero(data[:len(block)] == 10)
    starts = numpy.empty_like(ends)
    starts[0] = 0
    starts[1:] = ends[:-1] + 1
    lengths = ends - starts
    first = data[starts]
    keep = (lengths >= 2) & (lengths <= 8) & ((first == 48) | (first == 49))
    starts = starts[keep]
    lengths = lengths[keep]
    keys = numpy.zeros(len(starts), dtype=numpy.uint64)
    for offset in range(8):
        byte = data[starts + offset].astype(numpy.uint64)
        byte[offset >= lengths] = 0
        keys |= byte << numpy.uint64(8 * offset)
    index = numpy.searchsorted(table, keys)
    index[index >= len(table)] = 0
    hits = table[index] == keys
    return numpy.bincount(index[hits], minlength=len(table))


def read_toggles(path, scope, wanted):
    """Count the rising and falling edges of the wanted nets over the whole dump."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no dump at {path}")
    progress(f"reading the dump {path} ({path.stat().st_size / 1e9:.2f} GB)")
    started = time.time()
    target = scope.strip("/").split("/")
    ids = {}
    timescale = None
    with open(path, "rb") as stream:
        stack = []
        pending = b""
        for raw in stream:
            line = raw.strip()
            if line.startswith(b"$timescale"):
                pending = line
                while b"$end" not in pending:
                    pending += b" " + next(stream).strip()
                match = re.search(rb"(\d+)\s*(s|ms|us|ns|ps|fs)", pending)
                if not match:
                    raise InputError(f"can't read the timescale of {path}: {pending!r}")
                scale = {b"s": 1.0, b"ms": 1e-3, b"us": 1e-6, b"ns": 1e-9, b"ps": 1e-12, b"fs": 1e-15}
                timescale = int(match.group(1)) * scale[match.group(2)]
            elif line.startswith(b"$scope"):
                stack.append(line.split()[2].decode())
            elif line.startswith(b"$upscope"):
                stack.pop()
            elif line.startswith(b"$var"):
                if stack != target:
                    continue
                words = line.decode(errors="replace").split()
                if len(words) < 6 or words[2] != "1":
                    continue
                name = words[4].lstrip("\\")
                if words[5] != "$end":
                    name += words[5]
                if name in wanted:
                    ids[words[3]] = name
            elif line.startswith(b"$enddefinitions"):
                break
        if timescale is None:
            raise InputError(f"{path} gives no timescale")
        if not ids:
            raise InputError(f"{path} has none of the nets asked for under scope {scope}")
        progress(f"found {len(ids)} of {len(wanted)} nets under {scope}")

        # Read the initial values, then count every change
        first_time = None
        initial = {}
        for raw in stream:
            line = raw.strip()
            if line.startswith(b"#") and first_time is None:
                first_time = int(line[1:])
            elif line.startswith(b"$end"):
                break
            elif line[:1] in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                initial[line[1:]] = line[:1]
        codes = sorted(ids)
        keys = {}
        for code in codes:
            for value in (b"0", b"1"):
                line = value + code.encode()
                if len(line) > 8:
                    raise InputError(f"{path}: identifier {code} is longer than this reader takes")
                keys[line] = int.from_bytes(line.ljust(8, b"\0"), "little")
        ordered = sorted(keys, key=keys.get)
        table = numpy.array([keys[line] for line in ordered], dtype=numpy.uint64)
        found = numpy.zeros(len(table), dtype=numpy.int64)
        stamp = re.compile(rb"^#(\d+)", re.M)
        last_time = first_time
        tail = b""
        done = 0
        while True:
            block = stream.read(1 << 26)
            if not block:
                if not tail.strip():
                    break
                block, tail = tail + b"\n", b""
            else:
                block = tail + block
                cut = block.rfind(b"\n") + 1
                block, tail = block[:cut], block[cut:]
            if not block:
                continue
            found += count_lines(block, table)
            stamps = stamp.findall(block[-4096:]) or stamp.findall(block)
            if stamps:
                last_time = int(stamps[-1])
            done += len(block)
            if done // (1 << 28) != (done - len(block)) // (1 << 28):
                progress(f"  {done / 1e9:.2f} GB read, {time.time() - started:.0f} s")
        counts = dict(zip(ordered, found.tolist()))
    if first_time is None:
        raise InputError(f"{path} has no timestamp")
    toggles = {}
    for code, name in ids.items():
        key = code.encode()
        start = initial.get(key)
        rises = counts[b"1" + key] - (start == b"1")
        falls = counts[b"0" + key] - (start == b"0")
        toggles[name] = (max(rises, 0), max(falls, 0))
    seconds = (last_time - first_time) * timescale
    progress(f"dump read in {time.time() - started:.0f} s, window {seconds * 1e9:.0f} ns")
    return toggles, seconds


# Timer runs

def start_timer(args, corner, spef, libs):
    out_dir = Path(args.out_dir) / corner
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in ("instances.txt", "groups.json", "input_pins.trace", "annotation.txt"):
        (out_dir / name).unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "DEF": args.def_file, "LEFS": " ".join(args.lef), "LIBS": " ".join(libs), "SPEF": spef,
        "SDC": args.sdc, "VCD": args.vcd, "VCD_SCOPE": args.scope, "OUT_DIR": str(out_dir),
    })
    command = args.openroad.split() + ["-no_init", "-exit", "-threads", str(args.threads), str(TIMER_SCRIPT)]
    log = open(out_dir / "timer.log", "w")
    progress(f"{corner}: timer started, log {out_dir / 'timer.log'}")
    return subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log


def read_instance_power(path):
    powers = {}
    row = re.compile(rf"^\s*({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+(\S+)\s*$")
    with open(path, errors="replace") as stream:
        for line in stream:
            if not line.strip() or line.lstrip().startswith(("Internal", "Power", "-")):
                continue
            match = row.match(line)
            if not match:
                raise InputError(f"can't read this line of {path}: {line.rstrip()}")
            internal, switching, leakage, total = (float(match.group(index)) for index in range(1, 5))
            powers[cell_classes.unescape(match.group(5))] = (internal, switching, leakage, total)
    if not powers:
        raise InputError(f"{path} holds no instance power")
    return powers


def read_clock_pin_power(path):
    """Sum each instance's CLK-pin terms from the timer's input-pin trace."""
    clock_pin = defaultdict(float)
    default_share = defaultdict(float)
    head = re.compile(r"internal input (\S+)/(\w+) cap")
    term = re.compile(rf"^\s*(\w+)\s+(.*?)\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+(\S+(?: pg_pin)?)\s*$")
    current = None
    terms = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            line = re.sub(r"^\s*power:", "", line)
            match = head.search(line)
            if match:
                current = (match.group(1), match.group(2))
                continue
            if current is None or current[1] != "CLK":
                continue
            if "act/ns" in line:
                continue
            match = term.match(line)
            if not match and line.split()[:1] == ["CLK"]:
                raise InputError(f"can't read this line of {path}: {line.rstrip()}")
            if match and match.group(1) == "CLK":
                name = cell_classes.unescape(current[0])
                clock_pin[name] += float(match.group(6))
                if not match.group(2):
                    default_share[name] += float(match.group(6))
                terms += 1
            else:
                current = None
    return clock_pin, default_share, terms


def read_annotation(path):
    text = Path(path).read_text(errors="replace")
    annotated = re.search(r"^\s*vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise InputError(f"can't read the annotation counts in {path}")
    return int(annotated.group(1)), int(unannotated.group(1))


def read_groups(path):
    import json
    groups = json.loads(Path(path).read_text())
    return {name: {key: float(value) for key, value in fields.items()} for name, fields in groups.items()}


# Tables

class Report:
    def __init__(self, path):
        self.path = Path(path)
        self.lines = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, title, header, rows, widths=None):
        widths = widths or [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        self.line(title)
        for row in [header] + rows:
            cells = [f"{row[0]:<{widths[0]}}"] + [f"{str(value):>{width}}" for value, width in zip(row[1:], widths[1:])]
            self.line("  " + "  ".join(cells).rstrip())
        self.line()

    def write(self):
        self.path.write_text("\n".join(self.lines) + "\n")
        progress(f"wrote {self.path}")


def mw(value):
    return f"{value * 1e3:.3f}"


def power_tables(args, corner, powers, clock_pins, default_share, classes, units, groups, annotation):
    run_label = args.run_label
    report = Report(Path(args.out_dir) / f"power_{corner}.txt")
    totals = {label: [0.0, 0.0, 0.0, 0.0, 0] for label in POWER_CLASSES + ["SRAMs", "unclassified"]}
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
    missing = [name for name in classes if name not in powers and classes[name] not in ("physical cells",)]
    if missing:
        raise InputError(f"{corner}: the timer gave no power for {len(missing)} cells, such as {missing[0]}")
    for name, label in classes.items():
        internal, switching, leakage, total = powers.get(name, (0.0, 0.0, 0.0, 0.0))
        if label == "registers":
            clock = clock_pins.get(name, 0.0)
            rows = [("register clock pins", clock, 0.0, 0.0, clock),
                    ("register data and internal", internal - clock, switching, leakage, total - clock)]
        else:
            rows = [(label, internal, switching, leakage, total)]
        for row_label, *values in rows:
            entry = totals[row_label]
            for index in range(4):
                entry[index] += values[index]
        totals["register clock pins" if label == "registers" else label][4] += 1
        if label == "SRAMs":
            by_unit[units[name]][6] += total
            continue
        entry = by_unit[units[name]]
        for index in range(4):
            entry[index] += (internal, switching, leakage, total)[index]
        entry[4] += 1
        if label in CLOCK_CLASSES[:2]:
            entry[5] += total
        elif label == "registers":
            entry[5] += clock_pins.get(name, 0.0)
    totals["register data and internal"][4] = totals["register clock pins"][4]

    cells_total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    class_sum = sum(entry[3] for label, entry in totals.items() if label != "SRAMs")
    unit_sum = sum(entry[3] for entry in by_unit.values())
    report.line(f"Busy-window power, {corner} corner ({run_label})")
    report.line(f"Annotated pins: {annotation[0]} of {annotation[0] + annotation[1]} "
                f"({100.0 * annotation[0] / (annotation[0] + annotation[1]):.2f}%)")
    report.line()
    rows = []
    for label in POWER_CLASSES + ["unclassified"]:
        internal, switching, leakage, total, count = totals[label]
        if label == "unclassified" and count == 0:
            continue
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100.0 * total / cells_total:.1f}"])
    std = [sum(totals[label][index] for label in POWER_CLASSES + ["unclassified"]) for index in range(4)]
    std.append(sum(entry[4] for label, entry in totals.items() if label not in ("SRAMs", "register data and internal")))
    rows.append(["standard cells", std[4], mw(std[0]), mw(std[1]), mw(std[2]), mw(std[3]), "100.0"])
    sram = totals["SRAMs"]
    rows.append(["SRAMs", sram[4], mw(sram[0]), mw(sram[1]), mw(sram[2]), mw(sram[3]), ""])
    report.table("By class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "%"], rows)
    report.line(f"Classes sum to {mw(class_sum)} mW, the timer's standard-cell total is {mw(cells_total)} mW "
                f"(difference {mw(class_sum - cells_total)} mW)")
    report.line(f"SRAMs {mw(sram[3])} mW, the timer's macro group {mw(groups['Macro']['total'])} mW")
    register_default = sum(value for name, value in default_share.items() if classes.get(name) == "registers")
    report.line(f"Register clock pins: the timer's internal power of each flip-flop's CLK pin, summed over its")
    report.line(f"Liberty groups. The group without a 'when' condition adds {mw(register_default)} mW of the "
                f"{mw(totals['register clock pins'][3])} mW")
    report.line(f"on top of the state-dependent groups, because the timer counts it in every state.")
    report.line()

    rows = []
    for unit in sorted(by_unit, key=unit_rank):
        internal, switching, leakage, total, count, clock, sram_power = by_unit[unit]
        rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100.0 * total / cells_total:.1f}", mw(clock), mw(sram_power)])
    report.table("By unit (mW), standard cells, with the clock share (tree excluded) and the SRAMs apart",
                 ["unit", "cells", "internal", "switching", "leakage", "total", "%", "clock", "SRAMs"], rows)
    report.line(f"Units sum to {mw(unit_sum)} mW")
    report.line("clock: the unit's clock gates and its registers' clock pins")
    report.write()
    return totals, by_unit, cells_total, class_sum, unit_sum


def activity_table(args, netlist, units, clock_root, gated, output_nets, toggles, seconds, clock_pins):
    run_label = args.run_label
    report = Report(Path(args.out_dir) / "clock_edges.txt")
    cells = netlist.cells
    rows_by_unit = defaultdict(lambda: Counter())
    groups = defaultdict(lambda: Counter())
    missing = []
    for name, master in cells.items():
        if not is_register(master) or CLOCK_GATE.match(master):
            continue
        clock_net = netlist.pin_net(name, "CLK")
        out_net = output_nets.get(name)
        root = clock_root.get(name)
        if clock_net not in toggles or out_net not in toggles or root not in toggles:
            missing.append(name)
            continue
        cycles = toggles[root][0]
        edges = toggles[clock_net][0]
        changes = sum(toggles[out_net])
        holding = max(edges - changes, 0)
        unit = units[name]
        row = rows_by_unit[unit]
        row["registers"] += 1
        row["gated"] += gated[name]
        row["cycles"] = max(row["cycles"], cycles)
        row["register cycles"] += cycles
        row["edges"] += edges
        row["changes"] += min(changes, edges)
        row["holding"] += holding
        row["gated off"] += max(cycles - edges, 0)
        row["clock pin power"] += clock_pins.get(name, 0.0)
        group = groups[register_stem(name)]
        group["registers"] += 1
        group["gated"] += gated[name]
        group["edges"] += edges
        group["holding"] += holding
        group["clock pin power"] += clock_pins.get(name, 0.0)
        group["cycles"] += cycles
    if missing:
        raise InputError(f"the dump lacks the clock or output net of {len(missing)} registers, such as {missing[0]}")

    report.line(f"Clock edges at the registers over the busy window ({run_label}, {seconds * 1e9:.0f} ns)")
    report.line()
    rows = []
    total = Counter()
    for unit in sorted(rows_by_unit, key=unit_rank):
        row = rows_by_unit[unit]
        total.update({key: value for key, value in row.items() if key != "cycles"})
        rows.append(activity_row(unit, row))
    total["cycles"] = max(row["cycles"] for row in rows_by_unit.values())
    rows.append(activity_row("all", total))
    report.table("By unit", ["unit", "registers", "gated", "cycles", "edges", "Q changes", "holding/edges %",
                             "gated off %", "holding %", "changing %", "clock pins mW"], rows)
    report.line("gated: registers behind a clock gate. cycles: root clock edges in the window.")
    report.line("edges: clock edges at the registers' clock pins. holding/edges: share of those edges that")
    report.line("reach a register whose output does not change. The last three shares split the register")
    report.line("cycles into gated off (no edge), clocked while holding, and changing.")
    report.line()

    rows = []
    ranked = sorted(groups.items(), key=lambda item: -item[1]["holding"])
    for stem, group in ranked:
        if group["gated"]:
            continue
        rows.append([stem, group["registers"], group["edges"], group["holding"],
                     f"{100.0 * group['holding'] / max(group['edges'], 1):.1f}", mw(group["clock pin power"])])
        if len(rows) >= args.top:
            break
    report.table(f"Register groups without a clock gate, most holding edges first (first {args.top})",
                 ["group", "registers", "edges", "holding", "holding %", "clock pins mW"], rows)
    rows = []
    for stem, group in ranked:
        if group["gated"] < group["registers"]:
            continue
        rows.append([stem, group["registers"], group["edges"], group["holding"],
                     f"{100.0 * group['holding'] / max(group['edges'], 1):.1f}", mw(group["clock pin power"])])
        if len(rows) >= args.top:
            break
    report.table(f"Register groups behind a clock gate, most holding edges first (first {args.top})",
                 ["group", "registers", "edges", "holding", "holding %", "clock pins mW"], rows)
    ungated = [group for group in groups.values() if not group["gated"]]
    report.line(f"All {len(ungated)} ungated groups: {sum(group['registers'] for group in ungated)} registers, "
                f"{sum(group['holding'] for group in ungated)} holding edges, "
                f"{mw(sum(group['clock pin power'] for group in ungated))} mW in their clock pins")
    report.write()
    return rows_by_unit, total, rows


def activity_row(unit, row):
    register_cycles = max(row["register cycles"], 1)
    edges = max(row["edges"], 1)
    return [unit, row["registers"], row["gated"], row["cycles"], row["edges"], row["changes"],
            f"{100.0 * row['holding'] / edges:.1f}",
            f"{100.0 * row['gated off'] / register_cycles:.1f}",
            f"{100.0 * row['holding'] / register_cycles:.1f}",
            f"{100.0 * row['changes'] / register_cycles:.1f}",
            mw(row["clock pin power"])]


def area_tables(args, final, final_units, synth, synth_units, masters, roots):
    run_label = args.run_label
    report = Report(Path(args.out_dir) / "area.txt")
    synth_cells = synth.cells
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    for name, master in final.cells.items():
        kind = masters.get(master, {}).get("kind", "")
        if cell_classes.classify(name, master, kind, APART_CLASSES):
            continue
        area = masters.get(master, {}).get("area", 0.0)
        if is_sram(master, masters):
            label = "macros"
        elif name in synth_cells and not TIE.match(master):
            label = "clock gates" if CLOCK_GATE.match(master) else "registers" if is_register(master) else "logic"
        else:
            label = cell_classes.classify(name, master, kind, ADDED_CLASSES) or "unclassified"
            if label in ("timing and repair buffers", "scan_en and test_mode trees") and \
                    roots.get(name) in ("scan_en", "test_mode"):
                label = f"buffers on {roots[name]}"
        by_class[label][0] += 1
        by_class[label][1] += area
        if label != "macros":
            by_unit[final_units[name]][0] += 1
            by_unit[final_units[name]][1] += area
    order = ["registers", "clock gates", "logic"] + [label for label, _ in ADDED_CLASSES] + ["unclassified"]
    position = order.index("timing and repair buffers") + 1
    order[position:position] = ["buffers on scan_en", "buffers on test_mode"]
    std_area = sum(area for label, (count, area) in by_class.items() if label != "macros")
    rows = [[label, by_class[label][0], f"{by_class[label][1]:.1f}", f"{100.0 * by_class[label][1] / std_area:.1f}"]
            for label in order if label in by_class]
    std_count = sum(count for label, (count, area) in by_class.items() if label != "macros")
    rows.append(["standard cells", std_count, f"{std_area:.1f}", "100.0"])
    rows.append(["macros", by_class["macros"][0], f"{by_class['macros'][1]:.1f}", ""])
    report.line(f"Standard-cell area, final layout ({run_label}), fill, decap and tap cells aside")
    report.line()
    report.table("By class", ["class", "cells", "area um2", "%"], rows)
    report.line("Timing and repair buffers exclude those on scan_en and test_mode, listed apart.")
    report.line()

    synth_by_unit = defaultdict(lambda: [0, 0.0])
    for name, master in synth_cells.items():
        if is_sram(master, masters):
            continue
        synth_by_unit[synth_units[name]][0] += 1
        synth_by_unit[synth_units[name]][1] += masters.get(master, {}).get("area", 0.0)
    rows = []
    for unit in sorted(set(by_unit) | set(synth_by_unit), key=unit_rank):
        plan = PLAN_CELLS.get(unit)
        synth_count, synth_area = synth_by_unit.get(unit, [0, 0.0])
        final_count, final_area = by_unit.get(unit, [0, 0.0])
        rows.append([unit, plan if plan else "", synth_count,
                     f"{100.0 * (synth_count - plan) / plan:+.0f}" if plan else "",
                     f"{synth_area:.1f}", final_count, f"{final_area:.1f}"])
    plan_total = sum(PLAN_CELLS.values())
    synth_total = sum(count for count, _ in synth_by_unit.values())
    rows.append(["all", plan_total, synth_total, f"{100.0 * (synth_total - plan_total) / plan_total:+.0f}",
                 f"{sum(area for _, area in synth_by_unit.values()):.1f}",
                 sum(count for count, _ in by_unit.values()), f"{sum(area for _, area in by_unit.values()):.1f}"])
    report.table("By unit, standard cells, memories aside",
                 ["unit", "plan", "synthesized", "vs plan %", "synth um2", "final", "final um2"], rows)
    report.write()
    return by_class, by_unit, synth_by_unit




def run(args):
    corners = {}
    for entry in args.corner:
        if len(entry) < 3:
            raise InputError(f"--corner needs a name, a SPEF and libraries, got {' '.join(entry)}")
        corners[entry[0]] = (entry[1], entry[2:])
    if args.activity_corner not in corners:
        raise InputError(f"no corner {args.activity_corner} for the clock-edge table")
    paths = [args.def_file, args.netlist, args.synth, args.sdc, args.vcd, str(TIMER_SCRIPT)] + args.lef
    for spef, libs in corners.values():
        paths += [spef] + libs
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing input {path}")
    Path(args.out_dir).mkdir(parents=True, exist_ok=True)

    # Start the timer at every corner
    timers = {}
    if not args.reuse_timer:
        for corner, (spef, libs) in corners.items():
            timers[corner] = start_timer(args, corner, spef, libs)
    try:
        return breakdown(args, corners, timers)
    except BaseException:
        for corner, (process, log) in timers.items():
            if process.poll() is None:
                progress(f"{corner}: stopping the timer")
                process.terminate()
                process.wait()
        raise


def breakdown(args, corners, timers):
    # Read the layout and sort its cells
    masters = cell_classes.read_lef(args.lef)
    final_cells, final_nets = cell_classes.read_def(args.def_file, with_nets=True)
    synth_cells, synth_nets = cell_classes.read_verilog(args.synth)
    missing = sorted({master for cells in (final_cells, synth_cells) for master in cells.values()} - set(masters))
    if missing:
        raise InputError(f"no LEF view of {len(missing)} masters, such as {missing[0]}")
    netlist_cells, _ = cell_classes.read_verilog(args.netlist)
    logic_cells = {name for name, master in final_cells.items()
                   if not cell_classes.classify(name, master, masters.get(master, {}).get("kind", ""), APART_CLASSES)}
    if set(netlist_cells) - set(final_cells):
        extra = sorted(set(netlist_cells) - set(final_cells))
        raise InputError(f"{len(extra)} cells of {args.netlist} are not in {args.def_file}, such as {extra[0]}")
    progress(f"{len(final_cells)} components, {len(logic_cells)} of them cells; {len(synth_cells)} synthesized cells")

    final = Netlist(final_cells, final_nets, masters, def_outputs(args.def_file))
    synth = Netlist(synth_cells, synth_nets, masters, verilog_outputs(args.synth))
    progress("assigning cells to units by their fan-out cones")
    final_units, clock_root, gated = assign_units(final)
    synth_units, _, _ = assign_units(synth)
    roots = buffer_roots(final)
    classes = {name: power_class(name, final_cells[name], masters, synth_cells, roots) for name in logic_cells}
    unclassified = Counter(classes.values())["unclassified"]
    progress("classes: " + ", ".join(f"{label} {count}" for label, count in Counter(classes.values()).most_common()))

    # Count edges at the registers
    driven = defaultdict(dict)
    output_nets = {}
    for net, pins in final_nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in masters.get(final_cells.get(inst, ""), {}).get("outputs", ()):
                driven[inst][pin] = net
    for name, master in final_cells.items():
        if is_register(master) and not CLOCK_GATE.match(master):
            output_nets[name] = driven[name].get("Q") or driven[name].get("Q_N")
    wanted = {net for net in output_nets.values() if net}
    wanted |= {final.pin_net(name, "CLK") for name in output_nets}
    wanted |= {root for root in clock_root.values() if root}
    wanted.discard(None)
    toggles, seconds = read_toggles(args.vcd, args.scope, wanted)

    # Wait for the timer
    results = {}
    for corner in corners:
        if corner in timers:
            process, log = timers[corner]
            status = process.wait()
            log.close()
            if status != 0:
                raise InputError(f"{corner}: the timer failed (exit {status}), see {Path(args.out_dir) / corner}/timer.log")
            progress(f"{corner}: timer done")
        out_dir = Path(args.out_dir) / corner
        for name in ("instances.txt", "groups.json", "input_pins.trace", "annotation.txt"):
            if not (out_dir / name).is_file():
                raise InputError(f"{corner}: the timer wrote no {out_dir / name}")
        annotation = read_annotation(out_dir / "annotation.txt")
        share = annotation[0] / max(sum(annotation), 1)
        if share < MIN_ANNOTATED:
            raise InputError(f"{corner}: only {100 * share:.1f}% of pins annotated, under {100 * MIN_ANNOTATED:.0f}%")
        powers = read_instance_power(out_dir / "instances.txt")
        clock_pins, default_share, terms = read_clock_pin_power(out_dir / "input_pins.trace")
        registers = [name for name, label in classes.items() if label == "registers"]
        lacking = [name for name in registers if name not in clock_pins]
        if lacking:
            raise InputError(f"{corner}: the trace gives no clock-pin power for {len(lacking)} registers, "
                             f"such as {lacking[0]}")
        groups = read_groups(out_dir / "groups.json")
        progress(f"{corner}: {len(powers)} instances, {terms} clock-pin terms, {100 * share:.2f}% annotated")
        results[corner] = power_tables(args, corner, powers, clock_pins, default_share, classes, final_units,
                                       groups, annotation)
        totals, by_unit, cells_total, class_sum, unit_sum = results[corner]
        if abs(class_sum - cells_total) > 1e-3 * cells_total or abs(unit_sum - cells_total) > 1e-3 * cells_total:
            raise InputError(f"{corner}: classes ({mw(class_sum)} mW) or units ({mw(unit_sum)} mW) "
                             f"do not sum to the total ({mw(cells_total)} mW)")
        progress(f"{corner}: standard cells {mw(cells_total)} mW, SRAMs {mw(totals['SRAMs'][3])} mW")
        if corner == args.activity_corner:
            activity_table(args, final, final_units, clock_root, gated, output_nets, toggles, seconds, clock_pins)

    area_tables(args, final, final_units, synth, synth_units, masters, roots)
    if unclassified:
        raise InputError(f"{unclassified} cells fit no class")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Break the layout's power and area down by class and unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SPEF LIB",
                        help="corner name, its SPEF and its libraries")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="pfu_tb/dut")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--activity-corner", default="typ", help="corner whose clock-pin power the edge table gives")
    parser.add_argument("--run-label", default="", help="run named in the tables' titles")
    parser.add_argument("--top", type=int, default=15, help="register groups listed")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse-timer", action="store_true", help="read the timer's files already in the output folder")
    args = parser.parse_args()
    args.run_label = args.run_label or Path(args.def_file).parent.name
    try:
        return run(args)
    except InputError as error:
        print(f"FAIL power_breakdown: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
