"""Timing model reading and port reports"""

import json
import os
import re


# Liberty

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
    """Value of a table at an input slew and an output load (or second slew)"""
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
    """Pins of a one-cell library, each with its arcs and their tables"""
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


# Port reports

def read_report(folder):
    """Checks by (port, max or min, rise or fall), clock latencies and reference arrivals"""
    paths, latencies, references = {}, {}, {}
    for line in open(os.path.join(folder, "index")):
        words = line.split()
        number, kind = words[0], words[1]
        if kind == "error":
            raise ValueError(f"report {number} failed: {' '.join(words[2:])}")
        if kind == "latency":
            body = open(os.path.join(folder, f"{number}.txt")).read()
            found = re.search(r"rise -> rise.*?^\s*([-\d.]+)\s+([-\d.]+) latency", body, re.S | re.M)
            if not found:
                raise ValueError(f"cannot parse the latency of {words[2]}")
            latencies[words[2]] = (float(found[1]), float(found[2]))
        elif kind == "reference":
            body = open(os.path.join(folder, f"{number}.txt")).read()
            found = re.search(r"\(\S+ \^\) r ([-\d.]+):([-\d.]+)", body)
            if not found:
                raise ValueError(f"cannot parse the reference arrival of {words[2]}")
            references[words[2]] = (words[3], float(found[1]), float(found[2]))
        elif kind == "path":
            body = open(os.path.join(folder, f"{number}.json")).read()
            body = "\n".join(line for line in body.splitlines() if not line.startswith("Warning")).strip()
            if body and not body.startswith("{"):
                raise ValueError(f"cannot parse the report of {' '.join(words[2:])}: {body[:80]}")
            checks = json.loads(body)["checks"] if body else []
            precise = open(os.path.join(folder, f"{number}.slack")).read().split("\n")
            for check, line in zip(checks, precise):
                slack, endpoint = line.split(" ", 1)
                if endpoint != check["endpoint"].rsplit("/", 1)[0] and endpoint != check["endpoint"]:
                    raise ValueError(f"slack list of {' '.join(words[2:])} is out of step at {endpoint}")
                check["slack"] = float(slack) * 1e-9
            paths.setdefault(tuple(words[2:5]), []).extend(checks)
        else:
            raise ValueError(f"unknown index line: {line.strip()}")
    return paths, latencies, references


def input_figures(checks):
    """Setup or hold requirement at an input for each capturing clock, in ns from the clock pin's edge"""
    figures = {}
    for check in checks:
        capture, endpoint = check.get("target_clock"), check["endpoint"]
        if not capture or "/" not in endpoint:
            continue
        delay = check["data_arrival_time"] - check["source_path"][0]["arrival"]
        margin = check["margin"]

        # Count the capture latency that the check used
        # A path delay with -ignore_clock_latency uses none.
        if check["type"] == "path_delay":
            bound = check["path_delay"]
            latency = check["required_time"] - bound + margin if check["path_type"] == "max" \
                else check["required_time"] - bound - margin
        elif check["type"] == "check" and check.get("target_clock_path"):
            latency = check["target_clock_path"][-1]["arrival"] - check["target_clock_path"][0]["arrival"]
        else:
            continue
        value = delay + margin - latency if check["path_type"] == "max" else latency + margin - delay
        figures[capture] = max(figures.get(capture, float("-inf")), value * 1e9)
    return figures


def output_figures(checks):
    """Arrival at an output for each launching clock, in ns from the clock pin's edge, with the port load"""
    figures = {}
    for check in checks:
        launch = check.get("source_clock")
        if not launch or not check.get("source_clock_path"):
            continue
        points = check["source_path"]
        load = next((point["capacitance"] for point in reversed(points) if "capacitance" in point), 0.0)
        value = (check["data_arrival_time"] - check["source_clock_path"][0]["arrival"]) * 1e9
        pick = max if check["path_type"] == "max" else min
        old = figures.get(launch)
        figures[launch] = (pick(old[0], value) if old else value, load * 1e12)
    return figures


def clock_pin(paths, instance, clock):
    """Late and early arrival and slew of a clock at an instance's clock pin, from launching paths"""
    found = {}
    for (_, delay, _), checks in paths.items():
        for check in checks:
            for point in check.get("source_clock_path") or []:
                if point["pin"] == f"{instance}/{clock}":
                    found.setdefault(delay, (point["arrival"] * 1e9, point.get("slew", 0.0) * 1e9))
    return {"late": found.get("max"), "early": found.get("min")}


def arc_slacks(paths, port, direction):
    """Worst slack of each model arc that a port's paths use, by (arc kind, related pin, early, table)"""
    slacks = {}
    for (name, delay, edge), checks in paths.items():
        if name != port:
            continue
        for check in checks:
            if direction == "input":
                clock = check.get("target_clock")
                if not clock or "/" not in check["endpoint"]:
                    continue
                kind = "setup_rising" if delay == "max" else "hold_rising"
                key = (kind, clock, False, f"{edge}_constraint")
            else:
                if check.get("source_clock_path"):
                    key = ("rising_edge", check["source_clock"], delay == "min", f"cell_{edge}")
                else:
                    key = ("combinational", check["startpoint"], delay == "min", f"cell_{edge}")
            slacks[key] = min(slacks.get(key, float("inf")), check["slack"] * 1e9)
    return slacks


def write_harness(netlist, path):
    """A chip top that holds the block as one instance, with ports of the same names"""
    header = open(netlist).read().split(";", 1)[1]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([\w$]+)\s*;", header, re.M)
    if not declarations:
        raise ValueError(f"no ports found in {netlist}")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module pfu_chip ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width or ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  pfu u_pfu (\n    {connections}\n  );\nendmodule\n")


def write_harness_sdc(ports_sdc, late, early, path):
    """The block's port constraints and the chip's derate as the integration notes give them"""
    with open(path, "w") as handle:
        handle.write(f"source {os.path.abspath(ports_sdc)}\n")
        handle.write(f"set_timing_derate -late {late}\nset_timing_derate -early {early}\n")
        for side in ("late", "early"):
            for kind in ("cell_delay", "cell_check"):
                handle.write(f"set_timing_derate -{side} -{kind} 1.0 [get_cells u_pfu]\n")
