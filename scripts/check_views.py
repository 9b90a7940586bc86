#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import os
import re
import subprocess
import sys
import time

from timing_model import clock_pin, lookup, read_model, read_report, write_harness, write_harness_sdc

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FREE_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
failures = []


def report(status, item, text):
    print(f"{status:4} {item:28} {text}", flush=True)
    if status == "FAIL":
        failures.append(item)


# Layout side

def read_lef(path):
    text = re.sub(r"#.*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    macro = {"pins": {}, "obs": []}
    index = 0
    pin = shapes = None
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
            shapes = pin["shapes"]
            index += 1
        elif word == "OBS":
            shapes = macro["obs"]
        elif word in ("DIRECTION", "USE") and pin is not None:
            pin[word.lower()] = tokens[index + 1]
        elif word == "LAYER" and shapes is not None:
            layer = tokens[index + 1]
        elif word == "RECT" and shapes is not None:
            values = tokens[index + 1:tokens.index(";", index)]
            if values[0] == "MASK":
                values = values[2:]
            shapes.append((layer, tuple(round(float(value), 3) for value in values)))
        elif word == "END" and index + 1 < len(tokens) and pin is not None and tokens[index + 1] in macro["pins"]:
            pin = shapes = None
            index += 1
        elif word == "END" and shapes is macro["obs"]:
            shapes = None
        index += 1
    return macro


def orient(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    layout = {"pins": {}, "extent": {}}
    section = None
    pin = None
    number = r"(-?\d+)"
    shape = re.compile(rf"\+ LAYER (\S+)(?: MASK \d+)? \( {number} {number} \) \( {number} {number} \)")
    place = re.compile(rf"\+ (?:FIXED|PLACED|COVER) \( {number} {number} \) (\S+)")
    wire = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(value) / scale for value in re.findall(number, line)]
            layout["die"] = (max(values[0::2]) - min(values[0::2]), max(values[1::2]) - min(values[1::2]))
        elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = {"direction": None, "use": "SIGNAL", "raw": [], "places": []}
                layout["pins"][words[1]] = pin
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            match = shape.search(line)
            if match:
                pin["raw"].append((match[1], tuple(float(value) for value in match.groups()[1:])))
            match = place.search(line)
            if match:
                pin["places"].append(((float(match[1]), float(match[2])), match[3], len(pin["raw"])))
        elif section in ("NETS", "SPECIALNETS"):
            match = wire.search(line)
            if match and match[1] in ROUTING_LAYERS:
                line = re.sub(r"RECT \([^)]*\)", "", line)
                coordinates = [(float(x), float(y)) for x, y in point.findall(line) if x != "*" and y != "*"]
                if coordinates:
                    box = layout["extent"].setdefault(match[1], [float("inf")] * 2 + [float("-inf")] * 2)
                    box[0] = min(box[0], *(x for x, _ in coordinates))
                    box[1] = min(box[1], *(y for _, y in coordinates))
                    box[2] = max(box[2], *(x for x, _ in coordinates))
                    box[3] = max(box[3], *(y for _, y in coordinates))

    # Place each pin's port shapes
    for pin in layout["pins"].values():
        pin["shapes"] = []
        start = 0
        for origin, orientation, end in pin["places"]:
            for layer, rect in pin["raw"][start:end]:
                placed = orient(rect, origin, orientation)
                pin["shapes"].append((layer, tuple(round(value / scale, 3) for value in placed)))
                layout["extent"].setdefault(layer, list(placed))
            start = end
    for layer, box in layout["extent"].items():
        layout["extent"][layer] = tuple(value / scale for value in box)
    return layout


def covered(box, rects):
    xs = sorted({box[0], box[2], *(value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2])})
    ys = sorted({box[1], box[3], *(value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3])})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                return False
    return True


def check_abstract(lef_path, def_path):
    print(f"check views: abstract {lef_path} against {def_path}", flush=True)
    macro = read_lef(lef_path)
    layout = read_def(def_path)

    # Compare the outline
    size, die = macro.get("size"), layout["die"]
    same = size is not None and all(abs(a - b) < 0.001 for a, b in zip(size, die))
    report("PASS" if same else "FAIL", "size", f"LEF {size} um, DEF die {die} um")

    # Compare every port
    matched = 0
    for name, port in sorted(layout["pins"].items()):
        pin = macro["pins"].get(name)
        if pin is None:
            report("FAIL", name, "no LEF pin")
            continue
        problems = []
        for key in ("direction", "use"):
            if pin[key] != port[key]:
                problems.append(f"{key} LEF {pin[key]} DEF {port[key]}")
        if sorted(pin["shapes"]) != sorted(port["shapes"]):
            only_lef = sorted(set(pin["shapes"]) - set(port["shapes"]))[:2]
            only_def = sorted(set(port["shapes"]) - set(pin["shapes"]))[:2]
            problems.append(f"shapes differ, LEF only {only_lef}, DEF only {only_def}")
        if port["use"] in ("POWER", "GROUND") and {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            problems.append(f"supply pin not on {SUPPLY_LAYER} alone")
        if problems:
            report("FAIL", name, "; ".join(problems))
        else:
            matched += 1
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        report("FAIL", name, "LEF pin without a DEF port")
    supplies = [name for name, port in layout["pins"].items() if port["use"] in ("POWER", "GROUND")]
    report("PASS" if matched == len(layout["pins"]) else "FAIL", "pins",
           f"{matched} of {len(layout['pins'])} DEF ports match their LEF pin ({', '.join(sorted(supplies))} on {SUPPLY_LAYER})")

    # Cover every used routing layer and leave TopMetal2 free
    blocked = {}
    for layer, rect in macro["obs"]:
        blocked.setdefault(layer, []).append(rect)
    used = [layer for layer in ROUTING_LAYERS if layer in layout["extent"]]
    for layer in used:
        if layer == FREE_LAYER:
            report("FAIL", f"layout {layer}", f"layout has shapes on {layer}")
            continue
        box = layout["extent"][layer]
        good = covered(box, blocked.get(layer, []))
        report("PASS" if good else "FAIL", f"obstruction {layer}",
               f"layout shapes within ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f}) are "
               + ("covered" if good else "not covered"))
    free = FREE_LAYER not in blocked and not any(layer == FREE_LAYER for pin in macro["pins"].values()
                                                 for layer, _ in pin["shapes"])
    report("PASS" if free else "FAIL", f"obstruction {FREE_LAYER}", "no obstruction or pin" if free else "has shapes")
    extra = sorted(set(blocked) - set(used))
    if extra:
        report("NOTE", "obstruction extra", f"layers the layout does not use: {' '.join(extra)}")
    print(f"check views: layers used by the layout: {' '.join(used)}", flush=True)


# Timing side

INTERFACES = [
    ("clocks", r"^(clk|reg_clk)$"),
    ("resets", r"^(rst_n|reg_rst_n)$"),
    ("camera A", r"^cam_a_"),
    ("camera B", r"^cam_b_"),
    ("fused output", r"^out_"),
    ("register port", r"^reg_"),
    ("scan", r"^scan_(in|out)"),
    ("test", r"^(scan_en|test_mode)$"),
]


def interface(port):
    return next((name for name, pattern in INTERFACES if re.match(pattern, port)), "other")


def view_name(mode, corner, suffix):
    return f"pfu_{corner}{suffix}" if mode == "func" else f"pfu_{mode}_{corner}{suffix}"


def worst_slacks(paths):
    """Worst slack of each port, path delay and edge, in ns

    A bounded path that ends in logic at a pin with no check, where case
    analysis stops it, is no arc of a model and is left out.
    """
    slacks = {}
    for key, checks in paths.items():
        timed = [check["slack"] for check in checks if check.get("target_clock") and "/" in check["endpoint"]
                 or "/" not in check["endpoint"]]
        if timed:
            slacks[key] = min(timed) * 1e9
    return slacks


def check_timing(mode, corner, model_path, block_dir, harness_dir, tolerance):
    """Compare the harness's port slacks and the clock tree arcs with the block"""
    block_paths, latencies, _ = read_report(block_dir)
    harness_paths, _, _ = read_report(harness_dir)
    block, harness = worst_slacks(block_paths), worst_slacks(harness_paths)
    optimistic, pessimistic = tolerance
    rows = []
    groups = {}
    for key in sorted(set(block_paths) | set(harness_paths)):
        port, delay, edge = key
        name = interface(port)
        group = groups.setdefault(name, {"ports": set(), "differences": [], "untimed": 0})
        group["ports"].add(port)
        ours, theirs = block.get(key), harness.get(key)
        if ours is None and theirs is None:
            group["untimed"] += 1
            continue
        if ours is None or theirs is None:
            report("FAIL", f"{mode} {corner} {port}", f"{delay} {edge}: "
                   + ("no path in the view" if theirs is None else "no path in the block"))
            continue
        difference = theirs - ours
        group["differences"].append((difference, port, delay, edge, ours, theirs))
        rows.append(f"{mode},{corner},{port},{delay},{edge},{ours:.4f},{theirs:.4f},{difference:+.4f}")
        if difference > optimistic or difference < -pessimistic:
            kind = "optimistic" if difference > 0 else "pessimistic"
            report("FAIL", f"{mode} {corner} {port}", f"{delay} {edge}: view slack {theirs:.3f} ns, block "
                   f"{ours:.3f} ns, {kind} by {abs(difference):.3f} ns")

    # Summarize each interface
    for name, group in groups.items():
        differences = group["differences"]
        if not differences:
            report("INFO", f"{mode} {corner} {name}", f"{len(group['ports'])} ports, no timed path in block or view")
            continue
        low, high = min(differences), max(differences)
        bad = sum(1 for entry in differences if entry[0] > optimistic or entry[0] < -pessimistic)
        report("FAIL" if bad else "PASS", f"{mode} {corner} {name}",
               f"{len(group['ports'])} ports, {len(differences)} slacks, view minus block "
               f"{low[0]:+.3f} ({low[1]} {low[2]}) to {high[0]:+.3f} ns ({high[1]} {high[2]})"
               + (f", {group['untimed']} untimed in both" if group["untimed"] else ""))

    # Compare the clock tree arcs with the block's latency
    # The arcs start at the clock pin, which the harness's driver reaches first.
    pins, templates = read_model(model_path)
    for clock, (early, late) in sorted(latencies.items()):
        points = clock_pin(harness_paths, "u_pfu", clock)
        for arc in pins[clock]["arcs"]:
            if not arc["type"].endswith("clock_tree_path"):
                continue
            is_max = arc["type"].startswith("max")
            point = points["late" if is_max else "early"]
            if point is None:
                report("FAIL", f"{mode} {corner} {clock}", f"{arc['type']}: no path reaches the clock pin")
                continue
            values = [point[0] + lookup(arc["tables"][key], templates, point[1], 0.0)
                      for key in ("cell_rise", "cell_fall") if key in arc["tables"]]
            model = max(values) if is_max else min(values)
            ours = late if is_max else early
            difference = (ours - model) if is_max else (model - ours)
            good = -pessimistic <= difference <= optimistic
            report("PASS" if good else "FAIL", f"{mode} {corner} {clock}",
                   f"{arc['type']}: pin {point[0]:.3f} ns plus view {model - point[0]:.3f} ns, block {ours:.3f} ns, "
                   f"view {'optimistic' if difference > 0 else 'pessimistic'} by {abs(difference):.3f} ns")
    return rows


def run_sta(script, environment, log, sta):
    return subprocess.Popen([sta, "-no_init", "-exit", script], env=dict(os.environ, **environment),
                            stdout=open(log, "w"), stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the final layout")
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="the signed-off netlist")
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "SPEF"))
    parser.add_argument("--sdc-dir", required=True, help="folder of the mode constraints, pfu_MODE.sdc")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--chip-derate", nargs=2, type=float, default=[1.05, 0.95], metavar=("LATE", "EARLY"),
                        help="the chip's own derate, which the harness sets on all but the block")
    parser.add_argument("--optimistic-ps", type=float, default=10.0)
    parser.add_argument("--pessimistic-ps", type=float, default=30.0)
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--block-reports", help="read the block's reports from this earlier work folder")
    args = parser.parse_args()
    started = time.time()
    corners = {entry[0]: entry[1:] for entry in args.libs}
    spefs = dict(args.spef)
    os.makedirs(args.work_dir, exist_ok=True)

    # Find every input
    inputs = [args.def_path, args.netlist, os.path.join(args.view_dir, "pfu.lef")]
    for corner, libs in corners.items():
        inputs += libs + [spefs.get(corner, f"no parasitics given for {corner}")]
        for mode in args.modes:
            inputs += [os.path.join(args.sdc_dir, f"pfu_{mode}.sdc"),
                       os.path.join(args.view_dir, view_name(mode, corner, ".lib")),
                       os.path.join(args.view_dir, view_name(mode, corner, "_ports.sdc"))]
    for path in inputs:
        if not os.path.isfile(path):
            report("FAIL", "file", f"missing {path}")
    if failures:
        print(f"check views: FAIL, {len(failures)} inputs missing")
        return 1

    # Time the block and the harness at each corner and mode, a few at a time
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")
    harness = os.path.join(args.work_dir, "pfu_chip.v")
    write_harness(args.netlist, harness)
    jobs = []
    for mode in args.modes:
        for corner, libs in corners.items():
            name = f"{mode}_{corner}"
            block_dir = os.path.join(args.block_reports or args.work_dir, f"block_{name}")
            if not args.block_reports:
                jobs.append((f"block {name}", block_dir, dict(
                    LIBS=" ".join(libs), NETLIST=args.netlist, SPEF=spefs[corner], DRIVE="sdc",
                    SDC=os.path.join(args.sdc_dir, f"pfu_{mode}.sdc"), REPORT=block_dir)))
            late, early = args.chip_derate
            harness_sdc = os.path.join(args.work_dir, f"harness_{name}.sdc")
            write_harness_sdc(os.path.join(args.view_dir, view_name(mode, corner, "_ports.sdc")), late, early,
                              harness_sdc)
            jobs.append((f"harness {name}", os.path.join(args.work_dir, f"harness_{name}"), dict(
                LIBS=" ".join([os.path.join(args.view_dir, view_name(mode, corner, ".lib")), libs[0]]),
                NETLIST=harness, TOP="pfu_chip", SPEF="none", DRIVE="sdc", SDC=harness_sdc,
                REPORT=os.path.join(args.work_dir, f"harness_{name}"))))
    running = []
    failed_runs = set()
    while jobs or running:
        while jobs and len(running) < args.jobs:
            label, folder, environment = jobs.pop(0)
            print(f"check views: timing {label} in the background", flush=True)
            running.append((label, run_sta(script, environment, folder + ".log", args.sta)))
        for label, process in list(running):
            if process.poll() is not None:
                running.remove((label, process))
                if process.returncode != 0:
                    report("FAIL", label, f"timing failed, exit {process.returncode}")
                    failed_runs.add(label)
        time.sleep(1)

    check_abstract(os.path.join(args.view_dir, "pfu.lef"), args.def_path)

    # Compare each corner and mode
    tolerance = (args.optimistic_ps / 1000, args.pessimistic_ps / 1000)
    rows = ["mode,corner,port,path,edge,block_slack_ns,view_slack_ns,difference_ns"]
    for mode in args.modes:
        for corner in corners:
            name = f"{mode}_{corner}"
            if {f"block {name}", f"harness {name}"} & failed_runs:
                continue
            print(f"check views: {mode} {corner}", flush=True)
            try:
                rows += check_timing(mode, corner, os.path.join(args.view_dir, view_name(mode, corner, ".lib")),
                                     os.path.join(args.block_reports or args.work_dir, f"block_{name}"),
                                     os.path.join(args.work_dir, f"harness_{name}"), tolerance)
            except (ValueError, KeyError, StopIteration, json.JSONDecodeError, OSError) as error:
                report("FAIL", f"{mode} {corner}", f"cannot compare: {error}")
    with open(os.path.join(args.work_dir, "slacks.csv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    elapsed = time.time() - started
    status = "FAIL" if failures else "PASS"
    print(f"check views: {status}, {len(failures)} failures, a view may read {args.optimistic_ps:.0f} ps optimistic "
          f"or {args.pessimistic_ps:.0f} ps pessimistic, {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
