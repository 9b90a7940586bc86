#!/usr/bin/env python3
"""Layout cell classes"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_[a-z]*lgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")

# Added cells, first match wins
# Spare cells and their ties go by name. Other tie cells go by master, since
# the tie repair names each one after its load.
ADDED_CLASSES = [
    ("spare cells", lambda name, master, kind: name.startswith("spare_")),
    ("tie cells", lambda name, master, kind: bool(TIE.match(master))),
    ("clock tree buffers", lambda name, master, kind: name.startswith(("clkbuf_", "clkload", "clkinv_", "cts_"))),
    ("clock gate buffers", lambda name, master, kind: name.endswith("_gated_buffer")),
    ("SRAM clock taps and repeaters",
     lambda name, master, kind: bool(re.search(r"_clock_(buffer|repeater_\d+)$", name))),
    ("hold buffers", lambda name, master, kind: bool(re.match(r"hold\d+$", name))),
    ("timing and repair buffers",
     lambda name, master, kind: bool(re.match(
         r"(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|gain|clone|buffer)\d+$", name))),
    ("logic rebuilt by timing repair", lambda name, master, kind: bool(re.match(r"remap\d+$", name))),
    ("scan chain buffers", lambda name, master, kind: bool(re.match(r"scan_chain\d+_(in|out)_buffer$", name))),
    ("scan_en and test_mode trees",
     lambda name, master, kind: bool(re.match(r"(scan_en|test_mode)_(tree|inverted)_\d+_\d+$", name))),
    ("input port buffers", lambda name, master, kind: bool(re.match(r"input\d+$", name))),
    ("output port buffers", lambda name, master, kind: bool(re.match(r"output\d+$", name))),
    ("antenna diodes", lambda name, master, kind: name.startswith("ANTENNA") or kind == "ANTENNACELL"),
    ("tap and well cells", lambda name, master, kind: name.startswith("TAP") or kind == "WELLTAP"),
]
APART_CLASSES = [
    ("decap cells", lambda name, master, kind: name.startswith("DECAP") or "decap" in master),
    ("fill cells", lambda name, master, kind: name.startswith("FILLER") or kind == "SPACER"),
]


class InputError(Exception):
    pass


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def open_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no {what} at {path}")
    print(f"reading {what} {path}", file=sys.stderr, flush=True)
    return path.read_text(errors="replace")


def unescape(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        for line in open_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"area": 0.0, "kind": "", "outputs": set()}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["kind"] = words[2] if len(words) > 3 else words[1]
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_verilog(path):
    text = open_text(path, "netlist")
    instances = {}
    nets = defaultdict(list)
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in cell.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = unescape(match.group(2))
        instances[name] = match.group(1)
        for pin_name, net in pin.findall(match.group(3)):
            nets[unescape(net.strip())].append((name, pin_name))
    if not instances:
        raise InputError(f"{path} holds no cell instances")
    return instances, nets


def read_def(path, with_nets):
    text = open_text(path, "DEF")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path} has no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        components[unescape(match.group(1))] = match.group(2)
    nets = defaultdict(list)
    if with_nets:
        start = text.find("\nNETS ", end)
        end = text.find("\nEND NETS", start)
        net = None
        for line in text[start:end].splitlines():
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = unescape(stripped.split()[1])
            elif not stripped.startswith("("):
                if stripped.startswith(("+", "NEW")):
                    net = None
                continue
            if net is None:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                nets[net].append((unescape(inst), pin))
    return components, nets


def classify(name, master, kind, classes):
    for label, test in classes:
        if test(name, master, kind):
            return label
    return None


def pattern(name):
    return re.sub(r"\d+", "N", name)


def tally(rows, label, name, master, masters):
    rows[label][0] += 1
    rows[label][1] += masters.get(master, {}).get("area", 0.0)


def layout_changes(synth, cells, masters):
    """Sort the layout's cells against the synthesized ones."""
    added = defaultdict(lambda: [0, 0.0])
    apart = defaultdict(lambda: [0, 0.0])
    changed = defaultdict(lambda: [0, 0.0])
    unclassified = Counter()
    for name, master in cells.items():
        kind = masters.get(master, {}).get("kind", "")
        label = classify(name, master, kind, APART_CLASSES)
        if label:
            tally(apart, label, name, master, masters)
            continue
        before = synth.get(name)
        if before is None or TIE.match(master):
            label = classify(name, master, kind, ADDED_CLASSES)
            if label is None:
                label = "unclassified"
                unclassified[(pattern(name), master)] += 1
            tally(added, label, name, master, masters)
        elif before != master:
            area = masters.get(master, {}).get("area", 0.0) - masters.get(before, {}).get("area", 0.0)
            label = "scan flops swapped" if PLAIN_FLOP.match(before) and SCAN_FLOP.match(master) else "cells resized"
            changed[label][0] += 1
            changed[label][1] += area
    for name, master in synth.items():
        if name not in cells or TIE.match(master):
            if TIE.match(master):
                label = "synthesis tie cells replaced"
            elif master.startswith("sg13g2_buf_"):
                label = "buffers removed"
            elif master.startswith("sg13g2_inv_"):
                label = "inverters removed"
            elif REGISTER.match(master):
                label = "registers removed"
            else:
                label = "logic removed"
            changed[label][0] -= 1
            changed[label][1] -= masters.get(master, {}).get("area", 0.0)
    return added, apart, changed, unclassified


def synth_kinds(synth, masters):
    kinds = defaultdict(lambda: [0, 0.0])
    for name, master in synth.items():
        if masters.get(master, {}).get("kind") == "BLOCK" or master.startswith("RM_"):
            label = "macros"
        elif CLOCK_GATE.match(master):
            label = "clock gates"
        elif REGISTER.match(master):
            label = "registers"
        else:
            label = "logic"
        tally(kinds, label, name, master, masters)
    return kinds


def drivers_and_loads(nets, cells, masters):
    driver = {}
    loads = {}
    for net, pins in nets.items():
        outputs = [(inst, pin) for inst, pin in pins
                   if inst != "PIN" and pin in masters.get(cells.get(inst, ""), {}).get("outputs", ())]
        inputs = [(inst, pin) for inst, pin in pins if (inst, pin) not in outputs]
        for inst, pin in outputs:
            driver[inst] = net
        loads[net] = inputs
    return driver, loads


def load_kind(inst, pin, cells, masters):
    master = cells.get(inst, "")
    if inst == "PIN":
        return "port"
    if masters.get(master, {}).get("kind") == "BLOCK":
        return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
    if CLOCK_GATE.match(master):
        return "clock gate " + pin
    if REGISTER.match(master):
        return "register " + pin
    return "logic"


def tie_detail(cells, nets, masters):
    """Count the pins each tie cell serves and what they are."""
    driver, loads = drivers_and_loads(nets, cells, masters)
    per_cell = defaultdict(Counter)
    pins = Counter()
    for name, master in cells.items():
        if not TIE.match(master) or name not in driver:
            continue
        served = loads[driver[name]]
        kinds = {load_kind(inst, pin, cells, masters).split()[0] for inst, pin in served}
        per_cell[" and ".join(sorted(kinds)) or "nothing"][len(served)] += 1
        for inst, pin in served:
            pins[(master[7:], load_kind(inst, pin, cells, masters))] += 1
    return per_cell, pins


def hold_detail(cells, nets, masters):
    """Follow each chain of hold buffers to the pins it delays."""
    driver, loads = drivers_and_loads(nets, cells, masters)
    is_hold = lambda inst: bool(re.match(r"hold\d+$", inst))
    fed = {load for name in cells if is_hold(name) and name in driver
           for load, pin in loads[driver[name]] if is_hold(load)}
    chains = Counter()
    buffers = Counter()
    for name in cells:
        if not is_hold(name) or name in fed or name not in driver:
            continue
        front = [name]
        seen = set()
        ends = set()
        while front:
            inst = front.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in loads.get(driver.get(inst), ()):
                if is_hold(load):
                    front.append(load)
                else:
                    ends.add(load_kind(load, pin, cells, masters))
        kind = " and ".join(sorted(ends)) or "nothing"
        chains[kind] += 1
        buffers[kind] += len(seen)
    return chains, buffers


def repair_roots(cells, nets, masters, label="timing and repair buffers"):
    """Trace each repair buffer back through buffers to the net it serves."""
    driver, loads = drivers_and_loads(nets, cells, masters)
    source = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "A":
                source[inst] = net
    driven_by = {net: inst for inst, net in driver.items()}
    roots = Counter()
    for name, master in cells.items():
        kind = masters.get(master, {}).get("kind", "")
        if classify(name, master, kind, ADDED_CLASSES) != label:
            continue
        net = source.get(name)
        for _ in range(64):
            inst = driven_by.get(net)
            if inst is None or not re.match(r"sg13g2_(buf|inv)_", cells.get(inst, "")):
                break
            net = source.get(inst)
        roots[net or "unknown"] += 1
    return roots


def print_table(title, rows, order=None, out=None):
    print(f"\n{title}", file=out)
    print(f"  {'class':<36} {'cells':>8} {'area um2':>12}", file=out)
    total = [0, 0.0]
    for label in order or sorted(rows, key=lambda key: -abs(rows[key][0])):
        if label not in rows:
            continue
        count, area = rows[label]
        total[0] += count
        total[1] += area
        print(f"  {label:<36} {count:>8} {area:>12.1f}", file=out)
    print(f"  {'total':<36} {total[0]:>8} {total[1]:>12.1f}", file=out)
    return total


def report(args, out):
    masters = read_lef(args.lef)
    synth, synth_nets = read_verilog(args.synth)
    placed, _ = read_def(args.placed, with_nets=False)
    final, final_nets = read_def(args.final, with_nets=True)
    missing = sorted({master for cells in (synth, placed, final) for master in cells.values()} - set(masters))
    if missing:
        raise InputError(f"no LEF view of {len(missing)} masters, such as {missing[0]}")
    print("sorting cells", file=sys.stderr, flush=True)

    # Tabulate synthesis by kind
    kinds = synth_kinds(synth, masters)
    print_table(f"After synthesis ({Path(args.synth).name})", kinds,
                ["registers", "clock gates", "logic", "macros"], out)

    # Tabulate what each layout stage added and changed
    order = [label for label, _ in ADDED_CLASSES] + ["unclassified"]
    totals = {}
    unclassified_all = Counter()
    for stage, cells in (("placed", placed), ("final", final)):
        added, apart, changed, unclassified = layout_changes(synth, cells, masters)
        unclassified_all.update(unclassified)
        name = Path(args.placed if stage == "placed" else args.final).name
        totals[stage] = print_table(f"Added in layout, {stage} ({name})", added, order, out)
        print_table(f"Swapped, resized and removed, {stage}", changed, None, out)
        print_table(f"Not logic, {stage}", apart, ["fill cells", "decap cells"], out)
        logic = sum(count for label, (count, _) in kinds.items() if label != "macros")
        net_change = sum(count for count, _ in changed.values() if count < 0)
        print(f"  standard cells {logic} + added {totals[stage][0]} {net_change:+d} removed = "
              f"{logic + totals[stage][0] + net_change}", file=out)

    if unclassified_all:
        print("\nUnclassified cells by name pattern and master", file=out)
        for (name, master), count in unclassified_all.most_common():
            print(f"  {count:>8}  {name}  {master}", file=out)

    # Show what the tie cells and hold buffers serve
    print("analysing tie cells and hold buffers", file=sys.stderr, flush=True)
    synth_ties, synth_pins = tie_detail(synth, synth_nets, masters)
    per_cell, pins = tie_detail(final, final_nets, masters)
    print("\nTie pins, synthesis and final", file=out)
    print(f"  {'tie':<4} {'load':<32} {'synthesis':>10} {'final':>8}", file=out)
    for tie, kind in sorted(set(synth_pins) | set(pins)):
        print(f"  {tie:<4} {kind:<32} {synth_pins[(tie, kind)]:>10} {pins[(tie, kind)]:>8}", file=out)
    for label, ties in (("synthesis", synth_ties), ("final", per_cell)):
        for kind, served in sorted(ties.items()):
            print(f"  {label} tie cells on {kind} pins, cells x pins served: " +
                  ", ".join(f"{count} x {pins_served}" for pins_served, count in sorted(served.items())), file=out)

    chains, buffers = hold_detail(final, final_nets, masters)
    print(f"\nHold buffers, final, by the pins that their chains end on", file=out)
    print(f"  {'end':<36} {'chains':>8} {'buffers':>8}", file=out)
    for kind, count in chains.most_common():
        print(f"  {kind:<36} {count:>8} {buffers[kind]:>8}", file=out)

    print("tracing repair buffers", file=sys.stderr, flush=True)
    roots = repair_roots(final, final_nets, masters)
    print(f"\nTiming and repair buffers, final, by the net they buffer (first {args.top})", file=out)
    for net, count in roots.most_common(args.top):
        print(f"  {count:>8}  {net}", file=out)
    rest = sum(roots.values()) - sum(count for _, count in roots.most_common(args.top))
    print(f"  {rest:>8}  {len(roots) - min(args.top, len(roots))} other nets", file=out)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Break the cells that layout adds down by class.")
    parser.add_argument("--synth", required=True, help="synthesized netlist (1_synth.v)")
    parser.add_argument("--placed", required=True, help="placed DEF (3_place.def)")
    parser.add_argument("--final", required=True, help="final DEF (6_final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", help="also write the tables here")
    parser.add_argument("--top", type=int, default=12, help="nets listed for the repair buffers")
    args = parser.parse_args()

    try:
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            with open(args.out, "w") as copy:
                status = report(args, Tee(sys.stdout, copy))
        else:
            status = report(args, sys.stdout)
    except InputError as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 2
    print("cell_classes: done", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
