#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FREE_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
DEFAULT_PORTS = ["cam_a_data[0]", "cam_b_data[0]", "cam_b_valid", "out_valid", "out_data[0]",
                 "reg_wdata[0]", "reg_req", "reg_ack", "reg_rdata[0]", "scan_in[0]", "scan_out[0]"]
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

def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = {"name": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot parse near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match[1]:
            group = {"name": match[1], "args": match[2].strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match[3]:
            stack[-1]["attrs"][match[3]] = match[4].strip('"')
        elif match[5]:
            stack[-1]["attrs"][match[5]] = match[6]
        else:
            stack.pop()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= at) - 1))
    x1, x2 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - x1) / (x2 - x1)


def lookup(table, templates, slew, load):
    template = templates.get(table["args"], {})
    values = numbers(table["attrs"]["values"])
    if table["args"] == "scalar" or not values[1:]:
        return values[0]
    axes = []
    for number in ("1", "2"):
        variable = template.get(f"variable_{number}")
        axis = table["attrs"].get(f"index_{number}", template.get(f"index_{number}"))
        if variable:
            axes.append((variable, numbers(axis)))
    point = [load if "capacitance" in variable or variable == "constrained_pin_transition" else slew
             for variable, _ in axes]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, point[0])
    width = len(axes[1][1])
    rows = [interpolate(axes[1][1], values[row * width:(row + 1) * width], point[1]) for row in range(len(axes[0][1]))]
    return interpolate(axes[0][1], rows, point[0])


def read_model(path):
    library = parse_liberty(path)
    templates = {}
    pins = {}
    cell = next(group for group in library["groups"][0]["groups"] if group["name"] == "cell")
    for group in library["groups"][0]["groups"]:
        if group["name"].endswith("_template"):
            templates[group["args"]] = group["attrs"]
    members = [group for group in cell["groups"] if group["name"] == "pin"]
    members += [pin for bus in cell["groups"] if bus["name"] == "bus" for pin in bus["groups"] if pin["name"] == "pin"]
    for pin in members:
        arcs = []
        for timing in (group for group in pin["groups"] if group["name"] == "timing"):
            arcs.append({"related": timing["attrs"].get("related_pin", pin["args"]),
                         "type": timing["attrs"].get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing["attrs"],
                         "tables": {table["name"]: table for table in timing["groups"]}})
        pins[pin["args"]] = {"direction": pin["attrs"].get("direction"), "clock": pin["attrs"].get("clock") == "true",
                             "capacitance": float(pin["attrs"].get("capacitance", 0)), "arcs": arcs}
    return pins, templates


def read_report(path):
    paths, latencies = {}, {}
    chunks = re.split(r"^@@ ", open(path).read(), flags=re.M)[1:]
    for chunk in chunks:
        head, _, body = chunk.partition("\n")
        words = head.split()
        if words[0] == "latency":
            found = re.search(r"rise -> rise.*?^\s*([-\d.]+)\s+([-\d.]+) latency", body, re.S | re.M)
            if not found:
                raise ValueError(f"cannot parse the latency of {words[1]}")
            latencies[words[1]] = (float(found[1]), float(found[2]))
            continue
        body = "\n".join(line for line in body.splitlines() if not line.startswith("Warning")).strip()
        if body.startswith("error") or (body and not body.startswith("{")):
            raise ValueError(f"cannot parse the report of {words[1]} {words[2]}: {body[:80]}")
        checks = json.loads(body)["checks"] if body else []
        paths[(words[1], words[2])] = checks
    return paths, latencies


def port_figures(checks, port, direction):
    figures = {}
    for check in checks:
        if direction == "input":
            capture, endpoint = check.get("target_clock"), check["endpoint"]
            if check["type"] != "check" or not capture or "/" not in endpoint:
                continue
            start = check["source_path"][0]["arrival"]
            delay = check["data_arrival_time"] - start
            latency = check["target_clock_path"][-1]["arrival"] - check["target_clock_path"][0]["arrival"]
            margin = check["margin"]
            value = delay + margin - latency if check["path_type"] == "max" else latency + margin - delay
            figures.setdefault(capture, []).append(value * 1e9)
        else:
            launch = check.get("source_clock")
            if not launch or not check.get("source_clock_path"):
                continue
            points = check["source_path"]
            load = next((point["capacitance"] for point in reversed(points) if "capacitance" in point), 0.0)
            value = check["data_arrival_time"] - check["source_clock_path"][0]["arrival"]
            figures.setdefault(launch, []).append((value * 1e9, load * 1e12))
    return figures


def check_corner(corner, model_path, report_path, ports, tolerance):
    print(f"check views: {corner} model {model_path} against {report_path}", flush=True)
    pins, templates = read_model(model_path)
    paths, latencies = read_report(report_path)
    names = sorted({name for name, _ in paths})
    for name in names:
        if name not in pins:
            report("FAIL", f"{corner} {name}", "port missing from the model")
    arc_count = 0

    # List each port's arcs and find those that should be there
    for name in names:
        pin = pins.get(name)
        if pin is None:
            continue
        kinds = sorted({f"{arc['type']}/{arc['related']}" for arc in pin["arcs"]})
        arc_count += len(pin["arcs"])
        direction = "input" if pin["direction"] == "input" else "output"
        late = port_figures(paths[(name, "max")], name, direction)
        early = port_figures(paths[(name, "min")], name, direction)
        expected = {f"setup_rising/{clock}" for clock in late} | {f"hold_rising/{clock}" for clock in early}
        if direction == "output":
            expected = {f"rising_edge/{clock}" for clock in late}
        if pin["clock"]:
            expected = {"max_clock_tree_path/", "min_clock_tree_path/"}
            kinds = [kind if "clock_tree" not in kind else kind.split("/")[0] + "/" for kind in kinds]
        missing = sorted(expected - set(kinds))
        listed = ", ".join(kinds) if kinds else "no arcs"
        if missing:
            report("FAIL", f"{corner} {name}", f"{listed}; missing {', '.join(missing)}")
        elif name in ports or pin["clock"]:
            report("INFO", f"{corner} {name}", listed)

        # Compare the chosen ports with the block's own paths
        if name not in ports and not pin["clock"]:
            continue
        for arc in pin["arcs"]:
            tables = arc["tables"]
            if pin["clock"] and "clock_tree" in arc["type"]:
                values = [lookup(tables[key], templates, 0.0, 0.0) for key in ("cell_rise", "cell_fall") if key in tables]
                model = max(values) if arc["type"].startswith("max") else min(values)
                block = latencies.get(name, (None, None))[1 if arc["type"].startswith("max") else 0]
                compare(corner, name, arc["type"], model, block, "slew 0 ns", tolerance)
            elif arc["type"] in ("setup_rising", "hold_rising"):
                figures = (late if arc["type"] == "setup_rising" else early).get(arc["related"])
                values = [lookup(tables[key], templates, 0.0, 0.0) for key in ("rise_constraint", "fall_constraint") if key in tables]
                compare(corner, name, f"{arc['type']} {arc['related']}", max(values),
                        max(figures) if figures else None, "slews 0 ns", tolerance)
            elif arc["type"] == "rising_edge":
                figures = (early if arc["early"] else late).get(arc["related"])
                load = min(figure[1] for figure in figures) if figures else pin["capacitance"]
                values = [lookup(tables[key], templates, 0.0, load) for key in ("cell_rise", "cell_fall") if key in tables]
                pick = min if arc["early"] else max
                block = pick(figure[0] for figure in figures) if figures else None
                compare(corner, name, f"{'min' if arc['early'] else 'max'} {arc['related']}->{name}", pick(values),
                        block, f"slew 0 ns, load {load * 1000:.1f} fF", tolerance)
    print(f"check views: {corner} has {len(pins)} ports and {arc_count} arcs", flush=True)


def compare(corner, port, arc, model, block, point, tolerance):
    item = f"{corner} {port}"
    if block is None:
        report("FAIL", item, f"{arc}: model {model:.3f} ns, no path in the block")
        return
    limit = max(tolerance[0], tolerance[1] * abs(block))
    status = "PASS" if abs(model - block) <= limit else "FAIL"
    report(status, item, f"{arc}: model {model:.3f} ns, block {block:.3f} ns, "
           f"difference {model - block:+.3f} ns (limit {limit:.3f}) at {point}")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the final layout")
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--ports", nargs="+", default=DEFAULT_PORTS)
    parser.add_argument("--tolerance-ps", type=float, default=50.0)
    parser.add_argument("--tolerance-percent", type=float, default=5.0)
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--reuse", action="store_true", help="read the corner reports already in --work-dir")
    args = parser.parse_args()
    started = time.time()
    corners = {entry[0]: entry[1:] for entry in args.libs}
    os.makedirs(args.work_dir, exist_ok=True)

    # Find every input
    inputs = [args.def_path, args.netlist, args.sdc, os.path.join(args.view_dir, "pfu.lef")]
    for corner, libs in corners.items():
        inputs += libs + [os.path.join(args.spef_dir, f"{corner}.spef"), os.path.join(args.view_dir, f"pfu_{corner}.lib")]
    for path in inputs:
        if not os.path.isfile(path):
            report("FAIL", "file", f"missing {path}")
    if failures:
        print(f"check views: FAIL, {len(failures)} inputs missing")
        return 1

    # Time the block at each corner in the background
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    runs = {}
    for corner, libs in corners.items():
        report_path = os.path.join(args.work_dir, f"{corner}.rpt")
        if args.reuse and os.path.isfile(report_path):
            continue
        environment = dict(os.environ, CORNER=corner, LIBS=" ".join(libs), NETLIST=args.netlist, SDC=args.sdc,
                           SPEF=os.path.join(args.spef_dir, f"{corner}.spef"), REPORT=report_path)
        log = open(os.path.join(args.work_dir, f"{corner}.log"), "w")
        runs[corner] = subprocess.Popen([args.sta, "-no_init", "-exit", script], env=environment,
                                        stdout=log, stderr=subprocess.STDOUT)
        print(f"check views: timing {corner} in the background", flush=True)

    check_abstract(os.path.join(args.view_dir, "pfu.lef"), args.def_path)

    tolerance = (args.tolerance_ps / 1000, args.tolerance_percent / 100)
    for corner in corners:
        if corner in runs and runs[corner].wait() != 0:
            report("FAIL", f"{corner} timing", f"sta failed, see {args.work_dir}/{corner}.log")
            continue
        try:
            check_corner(corner, os.path.join(args.view_dir, f"pfu_{corner}.lib"),
                         os.path.join(args.work_dir, f"{corner}.rpt"), args.ports, tolerance)
        except (ValueError, KeyError, StopIteration, json.JSONDecodeError) as error:
            report("FAIL", f"{corner} model", f"cannot read: {error}")

    elapsed = time.time() - started
    status = "FAIL" if failures else "PASS"
    print(f"check views: {status}, {len(failures)} failures, tolerance {args.tolerance_ps:.0f} ps or "
          f"{args.tolerance_percent:.0f}%, {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
